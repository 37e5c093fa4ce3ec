Speed grade 1200: RTL changes and their paths
=============================================

Each change is a patch on the release 1.1 RTL in speed1200/, applied in order by
``make speed-rtl``. The trial (runs/trial_1200.rst) named the paths that ask for each
one. The figures below are worst setup slack at SS, func mode, at the tree stage with
propagated clocks and wires estimated from placement, on the trial database
(``trial1200n``, the 1.1 RTL) and on the speed grade's own (``speed1200``, all three
patches). The table was read by one script on both databases.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Trial
     - Speed grade
     - Worst start point now
   * - ``hist_port/parent_data`` (256 D pins)
     - +1.1 ps
     - +133.7 ps
     - ``hin_tdata[252]``
   * - parent bank 1 ``ce_in``
     - +21.2 ps (from ``sequencer/root``)
     - +368.4 ps
     - ``parent_store/bank_read[1]``
   * - parent bank 0 ``ce_in``
     - +27.7 ps
     - +443.4 ps
     - ``hist_port/parent_valid``
   * - lane banks ``ren_in``
     - +9.0 ps
     - +116.2 ps
     - ``scanner/read_issue``
   * - lane clock gates ``ENA``
     - +8.3 ps
     - +27.8 ps
     - ``sequencer/root``
   * - ``hist_port/hin_ready``
     - -0.0 ps (from ``hin_tlast``, 10 cells)
     - +16.6 ps
     - ``hin_tlast``
   * - left denominator adder
     - +9.1 ps (from ``sequencer/lambda[23]``)
     - +136.4 ps
     - ``scanner/gain/lambda_q[27]``
   * - final gain adder
     - +22.5 ps
     - +138.7 ps
     - ``scanner/gain/left_divide/quotient[25]``

Scan read decided a cycle ahead (design review S1)
--------------------------------------------------

``rtl_1_scan_read.patch``. The scanner's ``read_issue`` was a function of the bin
window's state and of ``beat_ready``, and it drove the parent banks' enables and address,
the write block and the ``hin`` skid buffer's pop, which enables the 256 ``parent_data``
flops. The scanner now works out the read issue of the next cycle from the next state
of its window registers and the hist port's next ``beat_ready``, and holds it in a flop.
The parent store registers its bank reads and read address beside the banks from the
same decision. The read data arrive in the same cycle as before, so the scan schedule
does not change (``scan_cycles`` 1,543 on the locked bench, as in 1.1).

The change moves one path: ``hout_tready`` now reaches the parent store's ``bank_read``
flops through the next ``beat_ready`` (12 cells). It is the worst path of the speed
grade at the tree stage, +4.2 ps. ``make speed-lockstep`` compares this RTL with 1.1's
cycle by cycle (speed1200/lockstep/README.rst).

Gain adders in three stages and ``lambda`` registered
-----------------------------------------------------

``rtl_2_gain_stages.patch``. Every gain path under +60 ps at the trial's placement ended
in the first (align) stage of an FP32 adder: from ``sequencer/lambda`` into the two
denominator adders and from the right quotient into the final add. Each adder now has
an order stage (exponent compare, swap, shift amount) ahead of the align stage, and
``lambda`` is registered beside the denominator adders. It is written only while the
block is idle, and the first candidate reaches the adders at least eight edges after a
start. The gain latency rises from 21 to 23 cycles and the divider keeps 15. The results
are bit-exact with 1.1 (``make speed-unit``: 218,620 gain and 202,051 divider vectors),
and the scanner's gain cells rose by 0.6% (27,115 to 27,287 after synthesis).

``hin`` ready for both outcomes of the beat
-------------------------------------------

``rtl_3_hin_ready.patch``. ``hist_port/hin_ready`` took ``hin_tvalid`` and ``hin_tlast``
through the parent store's next slot state. The parent store now gives two answers from
flops, whether ``hin`` may go on if this cycle's beat is not taken and if it is taken,
the second with only ``hin_tlast`` left in it. The hist port picks one with ``hin_tvalid``
and ``hin_tready``. It is covered by the same lockstep, with a mutant that reads the slot
being filled after a parent's last beat, which fails at core cycle 654.

Record path and accumulate, unchanged
-------------------------------------

No patch touches the ingress or the lanes (design review S2). ``make
speed-accumulate-paths`` times the lane accumulate and forwarding paths at SS on the
final database of ``speed1200_full3`` with sign-off's parasitics and the speed grade's
constraints, and lists every exception of both modes::

    protected: 780 D pins (sum, written and hit registers), cone of 20294 pins on 5853 cells
    unannotated drivers in the cone: none
    exceptions in func: 10; ... lane accumulate and forwarding logic: not reached
    worst slack of the lane paths: 120.7 ps
    accumulate_paths: pass

The accumulate stays single-cycle at 833.3 ps with +120.7 ps (+125.0 ps on
``speed1200_full2``), against +157.9 ps at 937.5 ps on 1.0's database of run canon1223. The only lane pin under an exception is the scan input of
``lanes[0].lane_unit/written_gradient[21]``, the first flop of a chain, whose path from
``scan_in`` is bounded by a max delay in func.

Not run
-------

Coverage and mutants of the speed grade's RTL come from ``make speed-ci-function``. The
bounded formal miter covers the scan read change only, to 16 cycles. Equivalence of the
speed grade's synthesis with its final netlist is sign-off's ``equiv``.
