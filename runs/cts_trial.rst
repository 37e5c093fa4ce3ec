First clock tree
================

The clock tree hooks (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``) were tried on the
six-lane placement with ``make -f flow/flow.mk cts``, to see that the stage can follow.
The pre-tree hook sets the clock wires to M5 and takes the 14 SRAM clock pins off the
tree; the post-tree hook hangs each on the register tree, reads the SDC again with
``::clock_tree_built`` set (port budgets then count from the mean register arrival) and
repairs setup and hold. Five runs were needed; each fixed the cause that the previous one
showed.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - What it showed
     - Fix
   * - 1
     - Hold repair found 7,988 endpoints (worst -114 ps, on scan inputs in the dividers)
       and stopped at the buffer limit after 11,735 buffers (``RSZ-0060``). The chains,
       ordered by location only, hopped at almost every flop between the branches behind
       different clock gates, which the tree builder balances only coarsely.
     - ``flow/scan_stitch.tcl`` orders each chain branch by branch of the clock tree.
   * - 2
     - 2,476 hold buffers, but the parent banks' clock pins landed on the root net
       ``clk``: the walk to the leaves stopped at the tree's delay buffers. Their read data
       then missed hold at the scanner by up to 184 ps.
     - The walk goes through every buffer and inverter of the tree and takes as leaves
       the nets that clock scan flops.
   * - 3
     - With the banks on register leaves, 8,034 SRAM inputs missed hold (worst -147 ps,
       bank 1 ``we_in``), and plain buffers ran into the buffer limit again. The
       platform's bar on ``*xp*`` cells also bars the kit's delay cells (HB).
     - The post-tree hook frees the HB cells for hold repair; ``HOLD_SLACK_MARGIN`` is
       10 ps.
   * - 4
     - 16 hold buffers, but -55 ps of hold left at bank 1 ``ce_in``: the bank was clocked
       at 522 ps against 200 to 404 ps at the flops, because the leaf was chosen by the
       bank's origin, 84 um from its clock pin.
     - The leaf nearest the clock pin is taken.
   * - 5
     - Both banks on one leaf of the register tree; clock latency 200 to 441 ps at the
       lanes' banks. Hold repair placed 1,398 hold cells (area +1.4%).
     - Open, see below.

After run 5, with propagated clocks and placement parasitics (not yet routed):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS / TNS
     - -25.3 ps / -1,129 ps, at the ingress edge registers (``record_hessian[3]``)
   * - hold WNS
     - -10.4 ps, at the same registers (``record_bins[14]``)
   * - scan_en to the ring station
     - -8.6 ps (flow variant only, a crossing bound of one core period)
   * - cells / cell area
     - 56,472 / 8,261 um2

What is left is a window problem at the ingress: the ``rec_*`` inputs arrive 610 ps after
the mean register clock, and the edge registers must meet setup at the slow corner and
hold at the fast one inside what remains. The edge registers' own clock arrival decides
that window, so they need to sit near the mean arrival (sign-off holds port registers
within 30 ps of it on ASAP7). That is clock tree work for the next stage: balance the
ingress and histogram port registers to the mean, then repeat timing repair. Global
routing has not been run.
