Dardanelle-GBT release notes
============================

Dardanelle-GBT is the histogram-based boosted-tree training engine of the
edge-analytics SoC, hardened as one flat ASAP7 block, ``dardanelle_gbt``, at
937.5 ps. It builds the gradient and Hessian histograms of one tree node from one
record per cycle in six lanes, forms the sibling histograms as parent minus child,
and reports the best split of both children to the chip's tree builder over the
register ring. The block holds eight SRAM macros: a ``fakeregfile_128x64`` bank per
lane and two ``fakeram7_256x256`` parent banks.

The repository carries no release tags. Each release is named by the commit from
which its release run was made.

.. list-table::
   :header-rows: 1

   * - Release
     - Sign-off run and commit
     - Database
     - ``ID[15:8]``
   * - 1.0
     - run mend1224c, ``--release`` at 58dc97f
     - variant ``base``, built from rtl/
     - 1
   * - 1.1
     - run mendskip1224, ``--release`` at 58dc97f
     - variant ``skip``, the 1.0 database with the functional ECO of eco/skip
     - 2
   * - 1.2, speed grade 1200
     - run mend1200e, ``--release`` at e52fbdd
     - variant ``speed1200``, base layers of its own from the 1.1 RTL with the speed grade's patches
     - 2

All three databases are built from the RTL that keeps a node's results, totals and
error bits through a core reset until the next node replaces them (runs/reset_race.rst).
They replace the databases signed off at commit c9f4ce9 (1.0 on run canon1223, 1.1 on
run canonskip1223) and 7e4fa08 (the speed grade, run speed1200_full3). On those, a core
reset in the two ring cycles after a node's acknowledge could let the station copy
cleared splits and set ``done`` before ``core_reset`` showed. A tree builder that still
runs one of those databases should read ``STATUS`` again three ring cycles after
``busy`` clears and run the node again if ``core_reset`` is then set.

``signoff run --release`` from a clean worktree of commit 58dc97f, with the lock and the
recorded figures compared, ended ``SIGNOFF PASS dardanelle_gbt: 30 passed; not
applicable: frozen, antenna, levels, faults`` and ``SIGNOFF PASS dardanelle_gbt_skip: 31
passed; not applicable: antenna, levels, faults``. The speed grade's, from a clean
worktree of e52fbdd, is given in its own section. ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8``
from an empty build folder (run clean1225, a clean clone of 754b171 brought to e52fbdd,
whose changes are views and records only, before its first sign-off run) rebuilt 1.0 and
1.1 and signed them off, ``SIGNOFF PASS`` for both with rebuilt, record and own checks
passing; their routed, filled and final databases, DEF, netlist and views came out byte
for byte those of mend1224c and mendskip1224. It was stopped in the speed grade's eco
stage for time. The speed grade's stages through the route gave the same DEF as
mend1200e's, and mend1200e's eco stage gave the same routed database as mend1200d's,
but the speed grade has not been rebuilt from an empty folder to the end.

Speed grade 1200 (release 1.2)
------------------------------

Speed grade 1200 is release 1.1's block at 833.3 ps, on base layers of its own with the
same ports, pins, pin order and outline (variant ``speed1200``, speed1200/ and
signoff/dardanelle_gbt_1200.toml). Its database is that of run ``mend1200e``, built
from the mended RTL by ``make speed-final NUM_CORES=8`` at commit 754b171.
``signoff run signoff/dardanelle_gbt_1200.toml --release`` from a clean worktree of
commit e52fbdd, with the lock and the recorded figures compared, ended ``SIGNOFF PASS
dardanelle_gbt_1200: 31 passed; not applicable: antenna, levels, faults``. The views
below are in handoff/1.2. The closure and the runs before the mend are in
runs/closure_1200.rst, and the rebuilds from the mended RTL in runs/reset_race.rst.

The eco stage's route of its three delay cells stopped with DRT-1231 and routed every
signal net afresh, which moved the clock wires too. The first rebuild (run mend1200d)
then failed ``clocks`` alone: 46 of 878 port registers were more than 41.7 ps ahead of
the mean arrival, ``hist_port/hout_valid`` by 49.5 ps at SS, behind leaf buffers that
the stage's first step had already made RVT. The stage now runs a clock step on the
extraction of that route ahead of the routed swaps (speed1200/eco_port_clocks.tcl, step
``ports``). For the port register furthest ahead it gives the slower flavour to the
lowest buffer on its clock path whose subtree drives no macro and no late port register.
In mend1200e it swapped nine buffers (three of the tree's third level, four leaves and two
repeaters) and left 39.0 ps at SS, 37.2 ps at TT and 36.1 ps at FF. The
registers left nearest the limit are the 16 ``hist_port`` registers of
``clkbuf_leaf_39_clk_regs``, whose leaf and parent are RVT and whose next buffer up
also clocks parent bank 1.

.. list-table::
   :header-rows: 1

   * - View (handoff/1.2)
     - SHA-256
   * - ``dardanelle_gbt.lef``
     - c817d11291d277f73bcde4d43917e6fe4cbd83747f7de078bd085443149422e4
   * - ``dardanelle_gbt_func.sdc``
     - 76dc591d62129750b121021ca2a1a40b5801e857a07097f11c7b37872919fdff
   * - ``dardanelle_gbt_func_FF.lib``
     - 5b64649afd5bbba531bab5253ca950ab08ff52f4608d4226fb978603649b0513
   * - ``dardanelle_gbt_func_SS.lib``
     - f43fb23249d9a6c09eef051fe2d7433ac01339c4f397bcabfdca50d664c4c241
   * - ``dardanelle_gbt_shift.sdc``
     - e3f10162873b298260647fce6187fa8a0a61b2d6668b20e1b6342e0f0767e9b9
   * - ``dardanelle_gbt_shift_FF.lib``
     - 43d275a3a64caf0a75a7d35558fa4b2ee358068ffc2a81524d0f4b308cc2cdcd
   * - ``dardanelle_gbt_shift_SS.lib``
     - d361405941957150666700f719b56e166ecb9f46f488969255fe8a0f817c40f7

Targets and measured figures, speed grade 1200
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the release run of commit e52fbdd on run ``mend1200e``, at SS (0.63 V, 100 C)
with 5% OCV and extracted parasitics unless the row names another corner.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
   * - Core clock, setup
     - 833.3 ps, 28 ps uncertainty
     - +8.3 ps (``rec_tdata[3]`` into ``ingress/record_bins[3]``)
   * - Hold at SS, TT and FF
     - 8 ps uncertainty, no miss
     - +3.0 ps at FF, +9.9 ps at SS (shift)
   * - Setup in shift
     - 10 ns
     - +334.5 ps
   * - Port budgets (``rec_`` 542.3 ps, ``hin_`` and ``hout_`` 373.4 ps, ``ring_`` 4 ns)
     - met against the mean register arrival
     - met; port registers at most 39.0 ps from the mean at SS, 37.2 ps at TT and 36.1 ps at FF (limit 41.7)
   * - Clock slew
     - 60 ps at TT
     - 27.8 ps
   * - Records per cycle
     - one, no stall
     - ``record_stalls`` 0 on the workload
   * - Node-pair scan
     - at most 1,600 cycles
     - 1,543 cycles from the last record to the last beat
   * - Back-to-back same-bin records
     - bit-exact at one record per cycle
     - 5,880 records bit-exact (``+test=same_bin``)
   * - Accumulate and forwarding paths
     - setup met with no exception
     - worst +118.9 ps; no exception of either mode reaches them
   * - Cells
     - at most 100,000
     - 53,937 synthesized, 56,449 placed
   * - SLVT share
     - at most 35%
     - 20.4%
   * - Outline, ports, pins and pin order
     - those of 1.1 (``[frozen]``)
     - the same; 54.1% at the floorplan, 55.8% routed
   * - Layers
     - signals M1 to M7, power M8 and M9
     - met
   * - Static IR drop, TT
     - 3% per rail, the 1.0 bump plan
     - 1.80% (12.6 mV) on VSS, 1.54% on VDD
   * - Power, workload, TT
     -
     - 82.49 mW
   * - DRC, LVS, routing
     - clean
     - clean
   * - Coverage and mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 100% and 99.7%; 100% and 95% (control mutant 101 survives)
   * - Spare cells
     - about 1% of the cells
     - 560 (504 gates, 56 scan flops), 0.99%, in 9 of 9 regions

Release 1.1
-----------

Release 1.1 adds a skip mask for each side of a node pair, so that the tree
builder can sample features per tree, per level or per node. ``CHILD_SKIP``
(0x05) and ``SIBLING_SKIP`` (0x06) each hold one bit per feature in ``[5:0]``,
and a set bit leaves every candidate of that feature out of that side's split
search. Both are zero after a ring reset, so a builder that never writes them
gets the search of 1.0. ``ID[15:8]`` reads 2, which is how software tells the
releases apart. Lane updates, histograms, ``hout`` beats, totals, the scan
schedule and every port are unchanged.

The change is a functional ECO on the routed 1.0 database (runs/eco_skip.rst).
The RTL, testbench, model and document changes are patches in eco/skip that
``make`` applies to a copy under build/skip. The ECO script adds the new cells
in free sites and moves no 1.0 cell. The release has its own sign-off
configuration (signoff/dardanelle_gbt_skip.toml), with the same locked limits
and a ``[frozen]`` table whose start is the 1.0 database.

Release 1.1 is the database of run ``mendskip1224``: the ECO on the final database of
1.0 (run ``mend1224c``) added 156 cells and rewired 34 register inputs, with no 1.0 cell
moved or removed. Its route into the existing wiring stopped with DRT-1231 on a scan
input, so every signal net was routed again on the same placement; the timing ECO stage
then added two delay cells for hold, routed into that wiring, and left no pin over its slew limit. ``signoff run signoff/dardanelle_gbt_skip.toml --record`` on it, from the files of commit 7868bcc, ended ``SIGNOFF PASS dardanelle_gbt_skip: 30 passed; not applicable: antenna, levels, faults, record``; ``frozen`` passed against the 1.0 database of run mend1224c with 157 cells added, none moved or removed, 1 resized and 22,873 nets rerouted. ``--release`` from a clean worktree of 58dc97f ended ``SIGNOFF PASS dardanelle_gbt_skip: 31 passed``. runs/eco_skip.rst has the netlist change and the first
route of the ECO, on the earlier 1.0 database.

Targets and measured figures, 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the sign-off runs of the mended releases at SS (0.63 V, 100 C) with 5% OCV and
extracted parasitics unless the row names another corner: 1.0 on run mend1224c, 1.1
on run mendskip1224. The first 1.0 release run's own figures are in the next section.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 1.0, run mend1224c
     - 1.1, run mendskip1224
   * - Core clock, setup
     - 937.5 ps, 28 ps uncertainty
     - +11.2 ps
     - +9.7 ps
   * - Hold at SS, TT and FF
     - 8 ps uncertainty, no miss
     - +2.0 ps (SS, shift), +2.7 ps at FF
     - +1.7 ps (SS, shift), +3.7 ps at FF
   * - Setup in shift
     - 10 ns
     - +467.4 ps
     - +467.4 ps
   * - Port registers near the mean clock arrival
     - 5% (46.9 ps)
     - 23.5 ps
     - 23.4 ps
   * - Records per cycle
     - one, no stall
     - ``record_stalls`` 0
     - ``record_stalls`` 0
   * - Node-pair scan
     - 2 x 6 x 128 = 1,536 cycles
     - 1,543 cycles
     - 1,543 cycles, with masks set too (``skip_masks``)
   * - Layout kept
     - no 1.0 cell moved
     - (start database)
     - cells_moved 0, removed 0, resized 1; 157 added; 22,873 nets rerouted
   * - Cells
     - about 50,000
     - 53,854 synthesized, 55,388 placed
     - 53,756 synthesized, 55,545 placed
   * - SLVT share
     - at most 35%
     - 23.5%
     - 23.4%
   * - Utilization, routed
     -
     - 55.26%
     - 55.34%
   * - Wire length
     -
     - 350,221 um
     - 353,038 um
   * - Power, workload, TT
     -
     - 72.11 mW
     - 72.14 mW
   * - Clock slew
     - 60 ps at TT
     - 32.0 ps
     - 34.1 ps
   * - Static IR drop, TT
     - 3% per rail
     - 2.66%
     - 2.66%
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
   * - Coverage and mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 100% and 99.7%; 100% and 95%
     - 100% and 99.7%; 100% and 95%

Release 1.0
-----------

Release 1.0 was first the database that ``make signoff`` built on a clean checkout of
commit 77f896e, from an empty build folder, in 56 minutes on 8 threads on the
machine of that run. The sign-off run ended ``SIGNOFF PASS dardanelle_gbt: 28
passed`` and every own check passed, and ``signoff run --release`` on the same
database, with the lock and the recorded figures compared, ended ``SIGNOFF PASS
dardanelle_gbt: 29 passed`` (runs/release.rst). The RTL is that of the RTL freeze,
commit da430a9, and the outline is the one frozen with it.

That database could not be rebuilt. Two clean rebuilds of 1.0 on machines of the
same kind (one in 61 minutes, one in 2 hours 33 minutes) both ended ``SIGNOFF
PASS`` with setup +3.1 and +3.3 ps against the release run's +3.0 ps, but each
routed differently, and so did later rebuilds on one machine: OpenROAD's repairs
numbered the cells that they add in an order that follows heap addresses. Since
commit 0f2cae3 the flow makes those cells again in order of place
(flow/canonical.tcl), and two clean builds at different paths give databases
with the same wiring and views (runs/eco_skip.rst, Repeatability). Run canon1223 was
the 1.0 database of the hand-off until the RTL mend above; the 1.0 database now is that
of run mend1224c, whose figures are in the 1.1 table above. ``signoff run
signoff/dardanelle_gbt.toml --record`` on it, from the files of commit 60ee0a5, ended
``SIGNOFF PASS dardanelle_gbt: 29 passed; not applicable: frozen, antenna, levels,
faults, record``. ``--release`` from a clean worktree of 58dc97f ended ``SIGNOFF PASS
dardanelle_gbt: 30 passed``.

Targets and measured figures, 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All figures in this section are from the first release run (variant ``base``,
commit 77f896e), at SS (0.63 V, 100 C) with 5% OCV and extracted parasitics unless
the row names another corner.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
   * - Core clock, setup
     - 937.5 ps, 28 ps uncertainty
     - +3.0 ps
   * - Hold at SS, TT and FF
     - 8 ps uncertainty, no miss
     - +5.1 ps at FF, +5.8 ps at SS
   * - Ring clock and scan shift
     - 10 ns
     - +474.5 ps in shift
   * - Port budgets (``rec_`` 610 ps, ``hin_`` and ``hout_`` 420 ps, ``ring_`` 4 ns)
     - met against the mean register arrival
     - met; port registers at most 24.9 ps from the mean (limit 46.9)
   * - Clock slew
     - 60 ps at TT
     - 33.6 ps
   * - Records per cycle
     - one, no stall
     - ``record_stalls`` 0 on the workload
   * - Node-pair scan
     - 2 x 6 x 128 = 1,536 cycles
     - 1,543 cycles from the last record to the last beat
   * - Back-to-back same-bin records
     - bit-exact at one record per cycle
     - 5,880 records bit-exact (``+test=same_bin``)
   * - Accumulate and forwarding paths
     - setup met with no exception
     - worst +163.6 ps; no exception of either mode reaches them
   * - Cells
     - about 50,000
     - 53,786 synthesized, 55,262 placed
   * - SLVT share
     - at most 35%
     - 23.2%
   * - Outline
     - 1.4:1, 54% at the start
     - die 200.664 x 143.91 um, 54.0% at the floorplan, 55.2% routed
   * - Layers
     - signals M1 to M7, power M8 and M9
     - met
   * - Static IR drop, TT
     - 3% per rail
     - 2.66% (18.6 mV), bumps every 50 um
   * - Power, workload, TT
     -
     - 72.1 mW, 54.6 mW of it the SRAMs
   * - DRC, LVS, routing
     - clean
     - clean
   * - Coverage and mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 100% and 99.7%; 100% and 95%

Hand-off views
--------------

``make views`` builds the views of a final database into build/views/VARIANT, from
an extraction of its own (scripts/views/extract.tcl, the same rules and via
resistances as the sign-off extraction), and ``make views-handoff`` copies the
text views to handoff/1.0 (variant ``base``) or handoff/1.1 (variant ``skip``).
Each Liberty view is written in a session with only its own corner loaded.
``make signoff`` builds the views ahead of each sign-off run, whose ``rebuilt``
check compares every committed view with the one just built (Liberty within 1% or
0.5 ps). ``make views-check`` compares the Liberty views with the block's own
timing on the same extracted database: 180 arcs of ``rec_``, ``hin_``, ``hout_``,
``ring_`` and scan ports and both clocks, 35 in ``func`` and 55 in ``shift`` at
each of SS and FF. On the committed views of 1.0 and 1.1 all 180 lie within 2 ps of the
block (``make views-check`` for each variant on the databases of runs mend1224c and
mendskip1224, 326 s and 302 s), and all 180 of the speed grade's (run mend1200e, 371 s).
``make views-check-bad`` passes only because that check fails on a model with one
arc moved by 50 ps.

The committed views are those of runs mend1224c (1.0), mendskip1224 (1.1) and
mend1200e (1.2). The GDS and SPEF views are not committed: the SPEF files carry a date line, and
GDS files of the same database differ from the library header's date stamp on, so the
GDS checksums below belong to the build of those runs. The views of the databases
signed off before the RTL mend (canon1223, canonskip1223) differ from these by about
15 ps in ``clk`` insertion at SS and in the arcs that follow it; the abstract LEF is the
same throughout.

.. list-table:: Views of release 1.1, run mendskip1224
   :header-rows: 1

   * - View
     - File
     - SHA-256
   * - GDS with fill
     - build/views/skip/dardanelle_gbt.gds
     - ``0754fdc03bcec41c6cbedabe7a3177e505d507fcb52a9e7bdaa956b45a093d63``
   * - Abstract LEF
     - handoff/1.1/dardanelle_gbt.lef
     - ``92c58d316385b1d246bb50d934dcaf84c41dded4b6e681417d7f6a0bdf6948e0``
   * - Liberty, func, SS
     - handoff/1.1/dardanelle_gbt_func_SS.lib
     - ``4cbbdc78a9031c1288d3b96cdbd55a879e769207d2fe2a8fdd0f6b05934fb303``
   * - Liberty, func, FF
     - handoff/1.1/dardanelle_gbt_func_FF.lib
     - ``e73d3a04f32d2f9fe74a99973e31978955c9e4be5a7418617bc9248008d80aa8``
   * - Liberty, shift, SS
     - handoff/1.1/dardanelle_gbt_shift_SS.lib
     - ``9907d3c1f8f70951ef5d5385e8a14c3d3a04b46b1ebeac45d3d924f57facdc75``
   * - Liberty, shift, FF
     - handoff/1.1/dardanelle_gbt_shift_FF.lib
     - ``4eaca9075e95d40a120aab7eea5857f59bdebe499a9ee4eeb344baf63a9ecaa6``
   * - SDC for the top, func
     - handoff/1.1/dardanelle_gbt_func.sdc
     - ``4c972c69d403a06866d7a88c6bc63371ad69d3aa846d19617064950dff42b345``
   * - SDC for the top, shift
     - handoff/1.1/dardanelle_gbt_shift.sdc
     - ``ca6c989c27d6a5c5f9f3ae086cbb1ea4fd3963f8055ca1e60fafc1b85cb4d2f8``
   * - Netlist
     - build/views/skip/dardanelle_gbt.v
     - ``1af7cf00e63e2236de48cc1a7dd7de8be898a64492569c2e6b255ae7a7e2800f``
   * - Netlist with physical cells and supplies
     - build/views/skip/dardanelle_gbt.pg.v
     - ``6f03204b9d1dbb547b93b02312bc3dfd1fb880e7d6f71fb6f89ff681a3fff96f``

.. list-table:: Views of release 1.0, run mend1224c
   :header-rows: 1

   * - View
     - File
     - SHA-256
   * - GDS with fill
     - build/views/base/dardanelle_gbt.gds
     - ``9d791138615508bddd89f448f13675d2cc1e156270169edefccf3c6ef5a67f6d``
   * - Abstract LEF
     - handoff/1.0/dardanelle_gbt.lef
     - ``829aee9a66d3a829f6f9e4c4969390e486936d69aad3c0f4881a5362f9320444``
   * - Liberty, func, SS
     - handoff/1.0/dardanelle_gbt_func_SS.lib
     - ``49892186498d31de1ab2f532d626339c75b0227123654fc6592e137886b3cfdc``
   * - Liberty, func, FF
     - handoff/1.0/dardanelle_gbt_func_FF.lib
     - ``cfeb8617220bc7d27a9bb6812b407d16b9bc712c4f3330044fe0b6a4184c7cc7``
   * - Liberty, shift, SS
     - handoff/1.0/dardanelle_gbt_shift_SS.lib
     - ``8c1ffd14e86fc1dc11d4f952c931032cb574bebd1b284f7ad9a3295d4b8e9d84``
   * - Liberty, shift, FF
     - handoff/1.0/dardanelle_gbt_shift_FF.lib
     - ``9a96366b5637373c4abb461f6da9ed5ea7361f518345cf9c39392c2e6b3882ba``
   * - SDC for the top, func
     - handoff/1.0/dardanelle_gbt_func.sdc
     - ``a7c1850537cc0e3f813ae7756439c7c6f2efd436e1b766215a9f128c20dad0c5``
   * - SDC for the top, shift
     - handoff/1.0/dardanelle_gbt_shift.sdc
     - ``bd718c1a7fdef015bdfe85b2d717f0be9d164500b64ecd151abde1c845dc47f5``
   * - Netlist
     - build/views/base/dardanelle_gbt.v
     - ``e708fd9a1524444017099d00433f4330aed64890de224e13bd95e628f3bae582``
   * - Netlist with physical cells and supplies
     - build/views/base/dardanelle_gbt.pg.v
     - ``c0bb7a482df068c75bf52607b3330359ddfe52081f6dae756b725594ff2fb383``

The first 1.0 release run's own GDS had SHA-256
``5cf987c094c6f991984eecd12d09890b36cf60cb36f0ec9c2bdb45d348c124a9``.

The Liberty views carry each arc late and early, set for a 5% cell derate on the
instance at the top, and must be timed with propagated clocks. Without a driver on
the clock pins, the mean insertion for ``clk`` is 336.9 ps at SS and 221.8 ps at FF
in the 1.0 views and 337.0 ps and 221.8 ps in the 1.1 views, and for ``ring_clk``
104.0 ps and 70.0 ps, and 104.5 ps and 70.4 ps (the SDC views' headers). The views of
canon1223 and canonskip1223 read about 15 ps less for ``clk`` at SS.

Open items and limits
---------------------

Nothing is left in signoff/pending. These limits stay:

- Rebuilds were shown to repeat at 8 threads only; a 4-thread tree stage gave
  another database in the earlier trials. ``NUM_CORES`` must stay at its default
  of 8 for a rebuild to match the committed views. The global route stage's pin
  access writes its access points in a thread-dependent order, which leaves a few
  differing bytes in the databases but not in their wires, DEF or views
  (runs/eco_skip.rst, Repeatability).
- The eco stage's route of new cells into the existing wiring stopped with DRT-1231
  (a pin without access point, 55 to 80 um from any new cell) in every rebuild of the
  mended RTL: 1.0's delay cell, 1.1's functional ECO and the speed grade's delay
  cells. The stage then routes every signal net afresh on the same placement
  (flow/eco_route.tcl, scope all), which moves slack by a few ps and can lengthen
  wires: in 1.0 two hold cells then broke the slew limit, which the slew step mends by
  swaps (flow/eco_slew.tcl), and in the speed grade the swaps run again after that
  route (speed1200/eco_routed.tcl). In 1.1 every signal net is thus routed again
  by the ECO, while no 1.0 cell moves.
- The SRAMs have abstract, typical-only views. Their delays carry a 10% derate, and
  their power and the IR drop rest on the specification's estimates of 2 mW and
  6 mW a macro, so every SRAM figure is an estimate.
- The FF library of the RVT SIMPLE cells is a later release than the SS one, and
  OpenSTA warns of 14 arcs that differ (STA-1111) when both are loaded.
- The ECO stage mends setup only by threshold-voltage swaps. Hold that the swaps leave
  under their 3 ps margin gets delay cells and a route (runs/eco_cells.rst); a hold
  miss that appears only after a whole reroute gets no further delay cell, only swaps
  (in the speed grade). The hold left at sign-off is small: +2.0 ps in 1.0,
  +1.7 ps in 1.1 and +3.0 ps at FF in the speed grade (run mend1200e).
- The ingress input paths are among the closest to their limit at SS. Their hold at
  FF needs delay cells that cost about three times their FF delay at SS.
- The databases signed off before the RTL mend (commits c9f4ce9 and 7e4fa08) clear
  the best splits and ``record_error`` on a core reset, so a core reset in the two
  ring cycles after a node's acknowledge can let the station copy cleared splits and
  set ``done`` before ``core_reset`` shows (runs/reset_race.rst). A tree builder that
  still runs one of them should read ``STATUS`` again three ring cycles after
  ``busy`` clears and run the node again if ``core_reset`` is then set.
- The speed grade's port registers are the closest of its clock figures to their limit:
  39.0 ps from the mean arrival at SS against 41.7 ps (run mend1200e). Its eco stage's
  whole reroute moves clock wires, and its clock step can only give buffers the slower
  flavour. The 16 ``hist_port`` registers nearest the limit have RVT buffers up to the
  one that also clocks parent bank 1, which the step leaves alone.
- Mutant 103 (the core reset term of the scanner's clock-gate enable, 101 in the
  speed grade) survives in the mended RTL. Without that term a core
  reset while the scanner idles leaves some of its state in place until the next
  scan starts. The mutants check neither proved it harmless nor found a run that
  catches it once the splits are kept, and it is within the bars.
- The coverage point at gbt_hist_port.sv line 82 cannot be reached and is not
  excluded, because its text repeats in that file.
- ``scan_en`` is held constant in both modes, so no path from it is timed. It must
  change only while the clocks are stopped.
- The seven reset synchronizer flops are not on the scan chains. They and the cells
  that drive only them hold 114 of the 399,416 stuck-at fault sites, 0.029%
  (``make scan-faults`` on run mend1224c); no ATPG run has been made.

Tools
-----

The project needs the installed ``signoff`` command, which is its sign-off,
OpenROAD-flow-scripts with OpenROAD and Yosys (platform asap7), Verilator, Icarus
Verilog, KLayout, and Python 3 with NumPy and pytest.
