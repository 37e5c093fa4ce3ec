Spare cells in the speed grade's placement (run sparetry)
==========================================================

Run sparetry placed the unchanged 1.1 RTL at 833.3 ps with the speed grade's own
global placement hook, which puts in the spare cells and then stitches the chains as
1.0 does (``make speed STAGE=place SPEED_VARIANT=sparetry SPEED_TRIAL=1``), and went on
through the clock tree. The trial placement trial1200, the same RTL and settings
without spares, is the comparison.

The first attempt stopped in global placement::

  Error: global_place.tcl, 78 can't read "::scan_flops": no such variable

The flow sources the hook inside a procedure, so the script's top-level variables are
not global. The nearest-flop search now takes the flop list as an argument.

The hook found 53,590 cells after global placement and placed 56 clusters on an 11 x 8
grid with a 17.2 um pitch. The other 32 grid points fall on the SRAM macros and their
halos::

  [INFO FLW-1202] Spares: 56 clusters on a 11 x 8 grid (pitch 17.2 um), 504 gates and 56 flops for 53590 cells (1.04%).

``make speed-spares`` on the placed and the tree databases:

.. list-table::
   :header-rows: 1

   * - Database
     - Cells
     - Spares
     - Share
     - Ninths of the core (south row, middle, north, west to east)
   * - 3_place
     - 54,242
     - 504 gates, 56 flops
     - 1.03%
     - 60 30 60, 40 20 40, 100 90 120
   * - 4_cts
     - 56,197
     - 504 gates, 56 flops
     - 1.00%
     - as at placement

Every check passed on both. A dump of every spare's master, dont_touch mark and
connections showed the 560 gates and tie cells unchanged from global placement to the
tree database, through ``repair_design``, the tree stage's ``repair_timing`` and its
canonical re-make, with 54 of them moved by legalization only. Of the flops, one was
sized to ``SDFHx2_ASAP7_75t_R`` by ``repair_design`` (a long scan link before the
tree), five had a buffer put on their scan input, and after the tree all 56 sit on
``clk`` leaves. flow/cts_post.tcl moved two of them to a nearer leaf::

  [INFO FLW-0942] spare_2_1_flop from clknet_leaf_76_clk_regs (60 um) to clknet_leaf_77_clk_regs (16 um).
  [INFO FLW-0942] spare_6_3_flop from clknet_leaf_42_clk_regs (53 um) to clknet_leaf_27_clk_regs (30 um).

``make flow-check`` passed with the spares in, with every scan flop on a chain and
enabled by ``scan_en``::

  pass: 8895 of 8895 scan flops on the chains
  pass: SLVT 22.8% of 54242 cells (at most 35%)
  flow-check: PASS

``scripts/scan_shift.sh`` on the tree database shifted every chain with the spare
flops in::

  trace: 9 chains hold 8895 of 8895 scan flops
  chain 0: 1065 flops, inverting, clock clk, shift pass
  chain 8: 370 flops, non-inverting, clock ring_clk, shift pass
  scan_shift: pass

.. list-table::
   :header-rows: 1

   * - Placement
     - Cells
     - Scan flops
     - Setup WNS, TNS (ps)
     - Hold (ps)
     - SLVT
   * - trial1200, no spares
     - 53,625
     - 8,839
     - 0.0, 0.0
     - -8.4
     - 23.0%
   * - sparetry
     - 54,242
     - 8,895
     - -4.5, -8.1
     - -8.1
     - 22.8%

The setup miss is on ``sequencer/lambda[25]`` into
``scanner/gain/left_denominator_add``, a path that the speed grade re-stages anyway.
It cannot be laid on the spares alone, because the two global placements already
differed before the hook ran (HPWL 262,082,453 and 262,128,246 in the flow's units),
so the two runs are not a controlled pair.

The count was made to fail on bad inputs. On the trial placement, which has no spares,
``make speed-spares-bad`` passes because the count fails::

  FAIL: 0 spares (0 gates, 0 flops) for 53625 cells, 0.00% (at least 0.8%)
  speed-spares-bad: PASS, the count fails without spares

A scratch copy of the sparetry placement had one gate's mark cleared, an inverter
driving a buffer, a flop with D open, its enable on the tie net and a dont_touch mark,
one flop's scan input open and one flop's clock open. The count found each::

  FAIL: every spare gate input and spare flop D tied: 2, such as spare_0_7_buf_0/A spare_10_0_flop
  FAIL: every spare gate output open: 1, such as spare_0_7_inv_0
  FAIL: every spare gate, tie cell and tie net dont_touch: 5, such as spare_0_6_nand_0 spare_0_7_buf_0 spare_0_7_inv_0 spare_0_7_low spare_10_0_low
  FAIL: spare flops free of dont_touch: 1, such as spare_10_0_flop
  FAIL: spare flops enabled by scan_en: 1, such as spare_10_0_flop
  FAIL: spare flops clocked from clk: 1, such as spare_0_6_flop
  FAIL: spare flops on the clk chains: 5, such as spare_10_1_flop spare_1_2_flop spare_2_2_flop spare_6_2_flop spare_9_2_flop

The first version of the tie check looked through buffers and inverters and passed the
buffer fed from the inverter. A tie now has to drive the pin directly.

Not checked by a run: the route stage's repairs, the ECO stages and the final stage
with spares. They act through the same resizer, which skips dont_touch cells, or on
cells of failing paths, which the spare gates are not on. odb itself refuses to rewire
a dont_touch cell (``ODB-0370``, ``ODB-0372``). The route stage's antenna repair
would stop on a tie net if it wanted a diode there, but a tie net spans one cluster.
A few clusters sit where the logic is thin (the west strip beside the lane banks and
the south-east corner), because the grid is regular over the rows.
