Speed grade 1200: trial of the 1.1 RTL at 833.3 ps
==================================================

Before any RTL change, the release 1.1 RTL went through synthesis, floorplan, placement and
the tree stage at 833.3 ps with the speed grade's budgets (``rec_`` 542.3 ps, ``hin_`` and
``hout_`` 373.4 ps), scan flops, clock gates, 5% OCV and 28/8 ps uncertainty, but with
release 1.0's flow and none of the speed grade's own hooks (run ``trial1200n``:
``make speed SPEED_VARIANT=trial1200n SPEED_TRIAL=1 STAGE=cts`` with ``CTS_EDGE_TCL``,
``CTS_REPAIRED_TCL``, ``POST_GLOBAL_PLACE_TCL`` and ``PDN_TCL`` set back to 1.0's). The
only change to 1.0's constraints apart from the numbers is that the flow's own variant
of the functional SDC no longer times setup from ``scan_en``. In the first trial run
(``trial1200``) the tree-stage repair spent its passes on 263 ``SE`` pins of ``ring_clk``
flops, which ``scan_en`` reaches through the crossings' 833.3 ps bound from the port
budgets' reference register. Both sign-off modes hold ``scan_en`` constant in ``func``,
and shift mode times it at 10 ns, so nothing that sign-off reads changed.

Worst setup path of each class at SS, func mode (``make speed-paths``). The placement
figures use ideal clocks. The tree-stage figures use propagated clocks, with wires
estimated from placement (clock wires on M5) before the constraints are read, as sign-off
reads its SPEF first.

.. list-table::
   :header-rows: 1

   * - Class
     - Release run at 937.5 ps
     - Plan at 833.3 ps
     - Trial, placement
     - Trial, tree stage
     - Worst path at the tree stage
   * - ``rec_`` inputs into the edge registers
     - +3.0 ps
     - about -33 ps
     - +80.6 ps
     - -6.9 ps (5 endpoints)
     - ``rec_tdata[57]`` to ``ingress/record_gradient[1]``, through an HB4xp67 hold cell
   * - scan read issue into the parent store
     - +37.8 and +64.1 ps
     - about -66 and -40 ps
     - +19.9 ps
     - +9.0 ps
     - ``sequencer/root`` to lane 0 bank ``ren_in`` (13 cells); ``hist_port/parent_data`` at +19.9 ps at placement
   * - lane clock gates (scan read issue into ``ENA``)
     - not listed
     - not listed
     - (in the row above)
     - +8.3 ps
     - ``sequencer/root`` to ``lanes[3].lane_unit/gate`` ``ENA``
   * - gain pipeline
     - +39.1 ps
     - about -65 ps
     - +41.0 ps
     - +9.1 ps
     - ``sequencer/lambda[23]`` to ``left_denominator_add/sticky_q`` (16 cells)
   * - scanner
     - (with the gain pipeline)
     - 
     - +57.8 ps
     - +21.5 ps
     - ``scanner/result_bin[1]`` to ``scanner/child_gain[18]``
   * - ``hin_`` and ``hout_`` ports
     - not among the worst
     - 57.6 ps less than at 1.0
     - +131.6 ps
     - -0.0 ps (1 endpoint)
     - ``hin_tlast`` to ``hist_port/hin_ready`` (10 cells)
   * - lane sums (bypass select and accumulate)
     - +163.6 ps
     - about +59 ps
     - +133.8 ps
     - +125.6 ps
     - ``lanes[4].lane_unit/hit_one_ahead`` to ``sum_gradient[24]``
   * - SRAM inputs, parent read, crossings
     - +64.1, +507.0, +658.6 ps
     - over +250 ps
     - +385.4, +389.3, +509.5 ps
     - +364.6, (none listed), +520.9 ps
     - 

At the tree stage the trial had 910 hold cells, every one an RVT HB4xp67, and the port
registers sat 36.5 ps from the mean clock arrival at SS against a limit of 41.7 ps
(``scripts/port_clocks.tcl``).

What the paths ask for
----------------------

- The scan read issue is the worst class at placement. Its paths start at the scanner's
  window registers or at ``sequencer/root`` and end at ``hist_port/parent_data``
  (through ``beat_pop``), at the parent banks' ``ce_in`` and at the lane banks' ``ren_in``.
  This is design review S1, and it asks for the read decision one cycle earlier with the
  bank's enables, address and the ``hin`` pop driven from registers
  (``speed1200/rtl_1_scan_read.patch``).
- The gain pipeline's worst paths end in the first stage of its FP32 adders, from
  ``sequencer/lambda`` (the left and right denominators) and from the right quotient (the
  final add). They ask for an added adder stage and ``lambda`` registered beside the
  adders (``speed1200/rtl_2_gain_stages.patch``).
- ``hin_tlast`` and ``hin_tvalid`` reach ``hist_port/hin_ready`` through the parent store's
  slot state in ten cells. That asks for the ready decision to be worked out ahead for both
  outcomes of the beat on the pins (``speed1200/rtl_3_hin_ready.patch``).
- The ``rec_`` inputs miss at the tree stage through their hold cells. That is the ingress
  edge, recorded in runs/ingress_1200.rst.

Not run
-------

The trial was not routed, so the plan's figures at 833.3 ps, which come from the routed
release database, are not reproduced here. The trial's own figures are estimates from
placement.
