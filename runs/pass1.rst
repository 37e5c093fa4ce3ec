First full pass to GDS and a whole sign-off run
===============================================

Variant ``pass1``: the RTL of commit da430a9 (LANES = 6, the register-naming
fixes in) and the flow of commit 3ad4cef, built from an empty variant folder
with ``make final FLOW_VARIANT=pass1 NUM_CORES=6`` in 70 minutes (synthesis to
the tree 11 minutes, global route 6, detailed route 45, fill, reports and GDS
8). The whole sign-off run, ``signoff run signoff/dardanelle_gbt.toml -D
variant=pass1`` on 10 cores, took 13.5 minutes and judged both modes at SS,
TT and FF.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 4 ports meet logic with no buffer or pad between:
         scan_in[8], scan_out[2], scan_out[3], scan_out[4]
   FAIL  slack        40 of 42 items passed
         fail hold/func/FF: -0.001159 ns (at least 0), lanes[3].lane_unit/sum_gradient[3]$_DFF_P_/QN
         to lanes[3].lane_unit/bank/macro/wdata_in[3]; 1 of 18639 endpoints miss
   FAIL  clocks       11 of 16 items passed
         fail port_skew/func/SS/clk: 0.058582 ns (at most 0.046875),
         hist_port/in_skid_data[172]$_DFF_P_/CLK at 0.412, mean 0.3534; 1 of 875 port registers over
         fail slew/func/TT: 123.84 ps (at most 60), hist_port/in_skid_data[172]$_DFF_P_/CLK; 16 of 8822 pins over
   PASS  lvs, drc, routing, power, ir, macros, grid, placement, gatesim, rtl,
         equiv, crossings, structure, size, sdc, constrained, exceptions,
         corners, parasitics, bench, coverage, mutants, goals
   SIGNOFF FAIL dardanelle_gbt (not signed off): 25 passed; failed: slack, clocks, electrical, record

``record`` failed only because runs/signoff.csv did not exist yet. The run
was repeated with ``--record`` after the misses were listed in
signoff/pending, and ended ``SIGNOFF OPEN dardanelle_gbt (not signed off): 25
passed; open: slack, clocks, electrical``. It wrote runs/signoff.csv.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route (flow, SS)
     - Sign-off (extracted)
   * - Setup WNS, SS
     - +19 ps
     - +1.2 ps
   * - Hold, FF
     - +7.1 ps (flow's corner set)
     - -1.2 ps, one endpoint
   * - Global-route overflow
     - 0
     -
   * - Router violations
     - 0 after the last iteration
     - 0
   * - DRC markers judged
     -
     - 0 (36,751 in rules that stock blocks break too)
   * - Cells, cell area
     -
     - 56,687 placed, 8,278 um2, utilization 55.7%
   * - SLVT share
     -
     - 22.6% (12,829 of 56,687, counted in 6_final.v)
   * - Power (workload, TT)
     -
     - 72.2 mW, of which 54.6 mW the SRAM estimates
   * - Static IR drop, TT
     -
     - 2.66% (18.6 mV) against 3%, bumps every 50 um
   * - Clock insertion, SS
     -
     - 353 ps mean, skew 91 ps over all registers
   * - Hold cells
     -
     - 2,550 named hold* (2,036 of them HB4xp67 delay cells)

Own checks on the same database: ``scan_shift`` passes on all nine chains
(1,048 to 1,066 flops on ``clk``, 358 on ``ring_clk``, 8,815 in all), and
``port_clocks`` fails on the same register as the clocks rows (58.6 ps from
the mean against 46.9), and the four-state reset check in Icarus passes on
the final netlist (written from ``6_final.odb``, fill and decap cells given
empty models).

Causes and the next fix
-----------------------

The port-skew and slew rows have one cause. ``hist_port/in_skid_data[172]``
sits at x = 168 um, by the east pins, but hangs on the clock leaf
``clknet_leaf_62_clk_regs``, whose BUFx24 and other seven sinks are ingress
registers at x = 3 to 31 um. The 140 um leaf wire gives 124 ps of slew at TT
and clocks the register 59 ps after the mean. Its clock pin goes to the
nearest leaf of the register tree, by an ECO on the routed database.

The hold miss is 1.2 ps on one lane bank's write data at FF, with extracted
parasitics. The flow's own repair saw +7 ps there with estimated wires. One
delay cell on that net, in the same ECO, is enough.

The scan ports ``scan_in[8]`` and ``scan_out[2..4]`` are wired straight to
flops, because the chains are stitched after the flow's port buffering. The
stitch step should put a buffer at each scan port it touches; the ECO can do
the same for this database.

Not run here: the hand-off views (LEF, Liberty at SS and FF, netlist and SPEF
for the chip top).
