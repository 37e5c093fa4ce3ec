Bench, coverage and mutants on the RTL
======================================

Run: ``signoff run signoff/dardanelle_gbt.toml --only design,bench,coverage,mutants``
at commit b15f925 (RTL of a5908c5), default draw and ``--seed 2``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - First run (default draw, before the new cases)
     - 99.3%
     - 98.7%
     - 27/30
     - 18/20
   * - Default draw
     - 99.7%
     - 99.3%
     - 30/30
     - 18/20
   * - ``--seed 2``
     - 99.7%
     - 99.3%
     - 29/30
     - 20/20

Survivors and the tests that answer them
----------------------------------------

Squarer partial product (left square, significand bits 2 and 11). The product
is 2^14 short, which shows only when the bits below the rounding point are
nearly all zero. A root node with 65 records on bin 0, Hessian 0, lambda 1 and
minimum 0 makes every gain exactly GL^2 with GL = 2,098,039, where the mutant
reads 0x54801BB9 for 0x54801BBA. Caught in ``splits``.

Divider digit estimates (right divider stage 8, left divider stage 8 at seed
2). About 0.25% of operand pairs differ. G = 4256 with lambda 0x3FFBDD29 and
G = 328 with lambda 0x3FFD8040 each change a quotient in its last bits. Caught
in ``splits``.

Leading-zero count of the right Hessian conversion (seed 2). It changes only
sums of 1 to 3, which random cases never put into a best split. A normal node
whose best splits have right Hessian sums of 1 and 3 catches it.

``hout_tvalid`` without its reset gate (seed 2). The bench checked the ports
from one cycle after ``rst_n`` fell. It now checks from the cycle in which the
reset falls, and a node is reset while a beat waits for ``hout_tready``.

Survivors that cannot change an output
--------------------------------------

These stay as survivors. No test was added, and the design was not changed.

- ``~candidates_done`` stuck in the candidate step (control 107). The extra
  step writes back the same state, and the tags of invalid pipeline entries are
  never read.
- The adder's zero test inverted on exponent bit 6 (seed 2). It matters only
  for exponent 0 or 64 of an integer Hessian sum, and the result is the same
  in both cases.
- ``scan_start`` in the reset of ``left_valid`` (default draw). The tool
  later proved it equivalent: ``operand_valid`` is always low when a scan
  starts.

Reset race at the results copy
------------------------------

The scanner's clock-gate enable without the core reset term (control 104 in this
first draw, 103 at six lanes in 1.0 and 1.1, 101 in the speed grade) was first listed
here as unable to change an output. That was wrong. With the mutant a core reset while
the scanner idles does not clear its splits. If the reset lands while the node's
acknowledge crosses to ``ring_clk``, the station copies both splits where the design
copies neither. Both outcomes are allowed by the interface's ordering rules, so the
locked bench cannot tell them apart.

The extra bench ``reset_race_tb`` (tests/reset_race_tb.sv, ``[[extra_bench]]`` in the
common sign-off configuration) runs one normal node, learns the ring edge that copies
its results, and then repeats the node with ``rst_n`` pulled low at every ``clk`` period
from 30 ns before to 10 ns after that edge. The outcomes must come in order (done clear,
then neither split, then both splits) and each must be seen.

.. list-table:: Outcomes over the sweep
   :header-rows: 1

   * - RTL
     - Resets
     - Done clear
     - Neither
     - Both
     - Verdict
   * - 1.0 and 1.1, 937.5 ps
     - 44
     - 11
     - 21
     - 12
     - BENCH PASS
   * - Speed grade, 833.3 ps
     - 51
     - 13
     - 24
     - 14
     - BENCH PASS
   * - 1.0 with the mutant
     - 44
     - 11
     - 0
     - 33
     - BENCH FAIL neither split never seen

With the bench in, sign-off's mutant check reads ``103,control,caught,reset_race_tb.default``
for 1.0 and 1.1 and ``101,control,caught`` for the speed grade (``signoff run --only
bench,mutants``). Each of the bench's other checks was seen to fail once on a scratch copy:
the sweep reversed, a window that misses the early or late outcomes, and the RTL without
the reset of the sibling result. Extra benches count for coverage and mutants but not at
``--release`` and not in gate-level simulation, so at a release the mutant is still a
survivor, within the bars. The bench stops ``ring_clk`` while both resets are low between
trials so that every trial starts from the same clock phase.

Once the core kept its splits through a core reset, the bench was rewritten to judge
the first ``STATUS`` read with ``busy`` clear, and the mutant survives again
(runs/reset_race.rst).

Coverage points not reached
---------------------------

``gbt_hist_port.sv`` line 82, the else arm of ``if (in_free)`` for a beat
waiting in the skid buffer, cannot be reached: the scan never reads in two
consecutive cycles, so a waiting beat always leaves in the next cycle. It is
not excluded, because the same text stands on line 92, whose arm is reached.
The sequencer's default state arm is excluded with its reason.

Six lanes
---------

At LANES = 6 (commit 5b362c3 and later, and in the first full pass) the
default draw leaves survivor 108 (control): the core reset term stuck at 0 in
``reset | scan_start`` in the logic of ``scanner.sibling_bin``. It has not
been analysed yet and has no new test; it stays listed here as open. The
mutants check passes with it (96.7% and 90%).
