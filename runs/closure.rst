Closure of the first pass's misses
==================================

The first full pass (runs/pass1.rst) ended with four classes of miss: one port register
clocked 59 ps late with 124 ps of clock slew around it, four unbuffered scan ports, one
hold miss of 1.2 ps at FF, and setup at +1.2 ps. Each was traced to the step that made
it and fixed there. The fixes were judged at the tree stage or on the pass1 and pass2
databases, and the release run (runs/release.rst) carries all of them.

Port register on a far leaf, and clock slew
-------------------------------------------

The register ``hist_port/in_skid_data[172]`` did not move after placement. The tree
builder's sink clustering put it on ``clknet_leaf_62_clk_regs`` with seven ingress
registers 136 um to the west, although the run's clustering was set to a 50 um diameter.
pass2 repeated the same cluster from the same placement, so the cause is the tree
builder, not a later repair or legalization. The tree stage (flow/cts_post.tcl) now
moves any register more than 45 um from its leaf buffer to the nearest leaf of the same
tree, when that leaf is at least 20 um closer. In pass2 this moved that register (6 um
from its new leaf) and one scanner register (66 to 45 um).

Every clock pin over the slew limit sat on a leaf that also clocked an SRAM, whose clock
pins have 25 fF each. The SRAMs now get a clock buffer of their own beside their pins.
Sign-off on pass2:

.. list-table::
   :header-rows: 1

   * - Figure
     - pass1
     - pass2
   * - Port register farthest from the mean, SS
     - 58.6 ps (limit 46.9)
     - 24.9 ps
   * - Clock slew, worst register pin, TT
     - 124 ps, 16 pins over 60
     - 30.4 ps

A tree built with ``CTS_BUF_DISTANCE`` = 50 (run ``tree50``, on the pass2 placement)
put the port registers 63.5 ps from the mean at SS against 53.3 ps without it
(estimated from placement), so it was not kept.

Scan ports
----------

The flow buffers the ports before global placement, when the scan ports have no load.
The stitch after global placement (flow/scan_stitch.tcl) now puts a buffer at each scan
port that it touches, placed at the pin. In pass2 sign-off's ``port_buffers`` item passed.

Hold at FF
----------

The flow repairs hold with wires estimated from placement at the tree stage and from
the global route after it. ``make hold-correlation`` compared the placement estimate
with the extraction at FF on every SRAM input of pass1. Extracted slack minus estimated
slack, in ps:

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Median
     - 5th percentile
     - Worst
   * - Lane banks, read address
     - 42
     - -11.3
     - -21.0
     - -22.4
   * - Lane banks, read enable
     - 6
     - -4.7
     - -14.4
     - -14.4
   * - Lane banks, write address
     - 42
     - -7.3
     - -15.6
     - -16.5
   * - Lane banks, write data
     - 384
     - -6.7
     - -16.3
     - -18.4
   * - Lane banks, write enable
     - 6
     - -8.5
     - -16.0
     - -16.0
   * - Parent banks, address
     - 16
     - -1.1
     - -8.3
     - -8.3
   * - Parent banks, chip enable
     - 2
     - -0.2
     - -0.7
     - -0.7
   * - Parent banks, write data
     - 512
     - +0.2
     - -11.0
     - -17.8
   * - Parent banks, write enable
     - 2
     - -1.0
     - -1.1
     - -1.1
   * - All
     - 1,012
     - -4.4
     - -15.8
     - -22.4

The 384 write-mask inputs of the lane banks are tied and have no hold path.

A margin of 10 ps covers the median shift with room to spare, and in pass1 it left one
miss of 1.2 ps in 18,639 endpoints. pass2 tried 16 ps, near the 5th percentile: hold
passed at +8.8 ps, but it took 4,817 hold cells against 2,550 and cost the ingress edge
its setup (-8.6 ps on 10 endpoints, runs/pass2.rst). The margin stays at 10 ps
(flow/config.mk), and the ECO stage takes the tail.

The ECO stage (flow/eco.tcl, ``make eco``) reads the routed database, extracts it with
the kit's rules and the platform's via resistances, and times it one sign-off mode per
session, with the constraints read after the parasitics as sign-off reads them. A hold
miss at FF gets a slower threshold-voltage flavour on its worst path, nearest the
endpoint first, and a setup miss at SS a faster one. The three flavours of a cell share
one layout but for the implant layers, so no cell moves and no wire changes. A swap is
undone when it takes the other check, or the same check at the cell's own inputs, below
the 3 ps margin. On pass1's routed database (run ``pass1eco``) the func session mended
hold from -1.2 to +3.0 ps with 22 swaps and setup from +1.1 to +3.3 ps with one, and the
shift session found hold at +4.6 ps with nothing to mend.

Delay cells were tried as the stage's second step and first dropped. From a reloaded
routed database the detailed router routes every net that has a guide again, and with
the existing wires in place it reported 621,725 markers halfway through its first
iteration, while only two nets had changed. Later trials found the cause and a way
through (runs/eco_cells.rst): with the guides cleared on every net that is neither
changed nor near a new cell, and the tree's non-default rules taken off, the router
changes only the nets around the cells. The stage now takes the hold that the swaps
leave with delay cells (flow/eco_cells.tcl, flow/eco_route.tcl). The release database
needed none.

Hold cells and the tree
-----------------------

``make timing-record`` on pass1 gave each hold cell to the endpoint with the least hold
slack among those it feeds:

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - Hold cells
     - Cause
   * - Scan inputs (SI)
     - 1,269
     - the clocks: consecutive chain flops on different leaves, 4.7 ps of mean skew,
       12.4 ps of OCV spread after CRPR and 8 ps of uncertainty at FF, against 32 ps of
       the flop's own delay
   * - Lane bank write data, address and enables
     - 601
     - the SRAM's 50 ps hold at every corner, with the SRAM clock 22 ps behind the lane
       registers at FF
   * - Histogram port registers
     - 336
     - the clocks, and the port's zero minimum input delay
   * - Ingress registers
     - 260
     - the clocks, and the port's zero minimum input delay
   * - Others
     - 84
     -

Two fixes followed, both in the tree stage. Each SRAM's own clock buffer is driven from
one tree level above its nearest leaf buffer, so the SRAM is clocked about a buffer delay
ahead of its registers. Its write setup had 85 ps to spare and its read paths gain. And
the scan chains are ordered again once the tree is built (flow/scan_restitch.tcl), leaf
by leaf, so that consecutive flops share their clock path but for the last wire. Hold
cells after the tree stage's repair, same placement:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - Hold cells
   * - pass1 (SRAMs on shared leaves)
     - 2,090
   * - pass2 (hold margin 16 ps)
     - 4,313
   * - SRAMs one level ahead, margin 10 ps
     - 1,449
   * - and chains ordered by leaf (run ``restitch``)
     - 952

``make scan-shift`` passed on all nine chains of the restitched tree database.

The clock was also routed on M5 to M7 (flow/route_pre.tcl), as the tree stage estimates
it. pass1 had 1,953 um of clock wire on M2 and 1,392 um on M3, against 2,096 um on M5.
With it, the placement estimate of hold tracks the extraction much more closely on the
lane banks: in the release database the write data moved by -0.4 ps at the median and
-2.6 ps at the 5th percentile (pass1: -6.7 and -16.3), and all 1,012 SRAM inputs by
-0.8 and -12.2 ps, the tail now on the parent banks' write data.

.. list-table:: The release run against pass1
   :header-rows: 1

   * - Figure
     - pass1
     - Release
   * - Hold cells
     - 2,550
     - 1,104
   * - of which on scan inputs
     - 1,269
     - 477
   * - of which on SRAM inputs
     - 601
     - 96
   * - Clock skew over all ``clk`` registers, SS
     - 91.2 ps
     - 57.9 ps
   * - SRAM clock pins against the lane registers, SS
     - 23 ps later
     - 24 ps earlier
   * - Port registers, farthest from the mean, SS
     - 58.6 ps
     - 24.9 ps
   * - Clock slew, TT
     - 124 ps
     - 33.6 ps

The histogram port and ingress groups were kept as they are: their registers sit on the
ungated tree, whose long branches scale with the corner differently from the gated
trees that dominate the mean, and the port budgets count from that mean. A tree built
with buffers every 50 um did not bring them closer (run ``tree50``).

Setup
-----

The ten worst setup endpoints of pass1 at SS were all ``rec_tdata`` bits into ingress
registers (+1.2 to +8.4 ps). Their limit is the port budget: 610 ps of the 937.5 ps
period are outside the block, and of the 248 ps left the hold cells took 214 ps at SS.
The worst of the other classes: histogram port +33.7 ps, scanner and gain +34.7 ps
(logic depth), SRAM write +85.7 ps, lane bypass select into the sums +135.8 ps,
accumulate loop +377 ps, parent read +451.8 ps (SRAM clock-to-output), crossings
+642.9 ps. In the release run the ECO stage took the ingress edge from -7.3 to
+3.0 ps with 34 swaps to faster flavours, 33 of them on its delay cells, and
the other classes gained from the smaller tree: histogram port +37.8 ps,
scanner and gain +39.1 ps, SRAM write +64.1 ps (the SRAMs are now clocked
ahead of their registers), lane bypass select +163.6 ps, accumulate loop
+375.8 ps, parent read +507.0 ps, crossings +658.6 ps.

Function checks
---------------

Mutant survivor 108 (the core reset term stuck at 0 in ``reset | scan_start`` for the
scanner's sibling result) showed only when a core reset met the station's copy of the
results, while the acknowledge crossed to ``ring_clk``: the station then copied the
abandoned node's sibling split beside a cleared child split. The bench test
``result_reset`` resets the core 0 to 90 cycles after a node's last beat, in steps of 3,
and accepts only done clear with the results kept, or done set with the node's totals and
both splits or neither. It fails on the mutant and passes on the RTL, and the mutant
check rose to 100% of all mutants and 95% of control mutants. The interface document
gained the ordering row for a node end meeting a core reset. Survivor 103 (the core
reset term of the scanner's clock-gate enable) remains: with it the results are not
cleared by a reset while the scanner idles, and the crossing window then copies the
node's full results, which is an allowed outcome.

The coverage point at gbt_hist_port.sv line 82 stays unreached and is not excluded. The
false arm of ``if (in_free)`` with the skid buffer full needs ``parent_pop`` low in two
cycles in a row; the parent store withholds it only in a cycle where the scan reads that
bank, and ``read_issue`` waits for ``read_pending`` to fall, so that never happens twice
running. An exclusion cannot name the arm, because its text repeats on lines 87 and 92.
