Own checks seen to fail
=======================

Each project script was run once on a deliberately bad input, in a scratch
copy under build/, and failed there. The bad copies are not kept.

Four-state reset check
----------------------

``scripts/xcheck.sh rtl`` on a copy of the RTL whose ``hout`` valid register
in ``gbt_hist_port`` had lost its synchronous reset:

.. code-block:: text

   XCHECK FAIL cycle 18: rec_tready=0 hin_tready=0 hout_tvalid=x ring_out_valid=0
   XCHECK FAIL cycle 19: rec_tready=0 hin_tready=0 hout_tvalid=x ring_out_valid=0

The first version of the bench held ``hout_tready`` high, and the unknown
valid then cleared itself through the ready term, so the bad copy passed. The
bench now holds ``hout_tready`` low, as a cache that is not yet ready would,
and the same copy fails while the real RTL passes.

FP32 arithmetic unit bench
--------------------------

``make unit-gain`` on a copy of ``gbt_fp_div`` without its round increment:
103,645 of 218,620 vectors mismatched and the bench exited with status 2.
Copies with the sticky bits, the exponent carry on rounding, the remainder
correction, the NaN and infinity flags or the valid reset broken were caught
as well.
