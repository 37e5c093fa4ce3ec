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
which its sign-off run was made.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Database
     - ``ID[15:8]``
   * - 1.0
     - 77f896e5b93d0609fe30803cc4ff66c435bb63d0
     - variant ``base``, built from rtl/
     - 1
   * - 1.1
     - 1787ec967878b51b390734f563efcd2625028a3f
     - variant ``skip``, the 1.0 database with the functional ECO of eco/skip
     - 2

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

Release 1.1 is the database of run ``skip1223``. The machine of the 1.0 release
run was replaced, so ``make final`` first rebuilt 1.0 from a clean clone of
commit ccf8c45 with an empty build folder (run ``rebuild1223``), and ``make
skip-final`` made the ECO on that database: 156 cells added, 34 register inputs
rewired, no 1.0 cell moved, resized or removed. The flow's inputs are the same
at 1787ec9. ``signoff run signoff/dardanelle_gbt_skip.toml --release`` from
commit 1787ec9, with the lock and the recorded figures compared, ended
``SIGNOFF PASS dardanelle_gbt_skip: 31 passed; not applicable: antenna,
levels, faults``. ``frozen`` passed against rebuild1223's final database with
cells_moved 0 and 401 nets rerouted. runs/eco_skip.rst has the netlist change,
the route, the runtime and the slack of both releases.

Targets and measured figures, 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the 1.1 release run (run skip1223, commit 1787ec9) at SS (0.63 V, 100 C)
with 5% OCV and extracted parasitics unless the row names another corner. The
1.0 column is the sign-off of run rebuild1223, the ECO's start database (``SIGNOFF
PASS dardanelle_gbt: 30 passed``); the 1.0 release run's own figures are in the
next section.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 1.0, run rebuild1223
     - 1.1, run skip1223
   * - Core clock, setup
     - 937.5 ps, 28 ps uncertainty
     - +3.1 ps
     - +3.9 ps
   * - Hold at SS, TT and FF
     - 8 ps uncertainty, no miss
     - +5.1 ps at FF, +5.8 ps at SS
     - +5.1 ps at FF, +5.9 ps at SS
   * - Setup in shift
     - 10 ns
     - +657.8 ps
     - +657.8 ps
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
     - cells_moved 0, removed 0, resized 0; 156 added
   * - Cells
     - about 50,000
     - 53,786 synthesized, 55,262 placed
     - 54,234 synthesized, 55,418 placed
   * - Utilization, routed
     -
     - 55.23%
     - 55.31%
   * - Wire length
     -
     - 350,257 um
     - 352,841 um
   * - Power, workload, TT
     -
     - 72.06 mW
     - 72.09 mW
   * - Clock slew
     - 60 ps at TT
     - 33.3 ps
     - 33.3 ps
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

Release 1.0 is the database that ``make signoff`` built on a clean checkout of
commit 77f896e, from an empty build folder, in 56 minutes on 8 threads on the
machine of that run. The sign-off run ended ``SIGNOFF PASS dardanelle_gbt: 28
passed`` and every own check passed, and ``signoff run --release`` on the same
database, with the lock and the recorded figures compared, ended ``SIGNOFF PASS
dardanelle_gbt: 29 passed`` (runs/release.rst). The RTL is that of the RTL freeze,
commit da430a9, and the outline is the one frozen with it.

A rebuild of the same commit is not identical to the release database. Two
clean rebuilds of 1.0 on machines of the same kind (one in 61 minutes, one in
2 hours 33 minutes) both ended ``SIGNOFF PASS`` with setup +3.1 and +3.3 ps
against the release run's +3.0 ps and wire lengths within 0.03% of it, but
with GDS checksums of their own. The checksums below belong to the release run's
database only.

Targets and measured figures, 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All figures are from the release run (variant ``base``, commit 77f896e), at SS
(0.63 V, 100 C) with 5% OCV and extracted parasitics unless the row names another
corner.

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
each of SS and FF. On the committed views of both releases (runs rebuild1223 and
skip1223) all 180 lie within 2 ps of the block.
``make views-check-bad`` passes only because that check fails on a model with one
arc moved by 50 ps.

The committed views of both releases were built on the present machine: those of
1.0 from run ``rebuild1223``, those of 1.1 from run ``skip1223``, the 1.1 release
database. Views built from the 1.0 release run's database, and later from run
``rebuild1222``, differed from these by up to 0.6 ps in some Liberty arcs and by
under 2 ps in clock insertion, since each machine's route came out slightly
differently; the abstract LEF is the same. The 1.0 views therefore carry the
timing of run rebuild1223, whose sign-off figures are in the 1.1 table above,
not that of the 1.0 release run. The GDS, netlists and SPEF are not committed,
and their checksums belong to the named run's database. The SPEF files carry a
date line, so their checksums change with every build.

.. list-table:: Views of release 1.1, run skip1223
   :header-rows: 1

   * - View
     - File
     - SHA-256
   * - GDS with fill
     - build/views/skip/dardanelle_gbt.gds
     - ``9865692a4ffab718a523a19c8ec9c331d7cca5315ba4cbf87ac2c5b60c240406``
   * - Abstract LEF
     - handoff/1.1/dardanelle_gbt.lef
     - ``92c58d316385b1d246bb50d934dcaf84c41dded4b6e681417d7f6a0bdf6948e0``
   * - Liberty, func, SS
     - handoff/1.1/dardanelle_gbt_func_SS.lib
     - ``bdede51eda9049b949cd951a4fbb16057cc61437088269647ed6d58f91332bc9``
   * - Liberty, func, FF
     - handoff/1.1/dardanelle_gbt_func_FF.lib
     - ``10a187264d3a7834a02cbd333eed21c41c575349485fe6e3ba7fd5fbe089e76a``
   * - Liberty, shift, SS
     - handoff/1.1/dardanelle_gbt_shift_SS.lib
     - ``f33845e515a4194534555cdc3fdebb0d411fef5ee62625db259b2d842e6fbdb3``
   * - Liberty, shift, FF
     - handoff/1.1/dardanelle_gbt_shift_FF.lib
     - ``043bd99b5f221b36cb587bcb5bbb3b938c3fb8bfb9475d22a41dfa1c10d49522``
   * - SDC for the top, func
     - handoff/1.1/dardanelle_gbt_func.sdc
     - ``f00f4653702fb0069f34cb9512979623856dbacc758f699a9a42909fd88d5b4b``
   * - SDC for the top, shift
     - handoff/1.1/dardanelle_gbt_shift.sdc
     - ``a55d1fba61aa2da93109e55ef87754ed6749cb80b16ef8c458c64f6ec2fb1036``
   * - Netlist
     - build/views/skip/dardanelle_gbt.v
     - ``43e1f2e6dcedf242b77466d623215349b5301c6ec803a776383ccb070d9a8a59``
   * - Netlist with physical cells and supplies
     - build/views/skip/dardanelle_gbt.pg.v
     - ``963ffb6744ef06bdd0339fb043377a1033d109dbb41f0fd25aa921939b2f7be0``

.. list-table:: Views of release 1.0, run rebuild1223
   :header-rows: 1

   * - View
     - File
     - SHA-256
   * - GDS with fill
     - build/views/base/dardanelle_gbt.gds
     - ``6b07befcc5c2744932b3a30503f46431ea73a86dd3b6d7d6a83696bed2295c9d``
   * - Abstract LEF
     - handoff/1.0/dardanelle_gbt.lef
     - ``829aee9a66d3a829f6f9e4c4969390e486936d69aad3c0f4881a5362f9320444``
   * - Liberty, func, SS
     - handoff/1.0/dardanelle_gbt_func_SS.lib
     - ``aa558bb8f3a52ae812b3a97485553c474a14152c6e3f4272fb37bf059d781359``
   * - Liberty, func, FF
     - handoff/1.0/dardanelle_gbt_func_FF.lib
     - ``441983c8c16963edc8b058d0eafdb97087e0cc617c90ec32834b9c7df855c960``
   * - Liberty, shift, SS
     - handoff/1.0/dardanelle_gbt_shift_SS.lib
     - ``24da40fbc394ae74ca11bea01a2c3decacd643700a8510d6acc2ad5a5e18343b``
   * - Liberty, shift, FF
     - handoff/1.0/dardanelle_gbt_shift_FF.lib
     - ``9b6b2132bcb57a1ab2445c4a6a0600d995db943bc625694cf40b1874e1a57925``
   * - SDC for the top, func
     - handoff/1.0/dardanelle_gbt_func.sdc
     - ``9f9de52727f1a4ad351b03af84775578edb67b35f9a7da54898fef5902daee32``
   * - SDC for the top, shift
     - handoff/1.0/dardanelle_gbt_shift.sdc
     - ``e5991b9ac15f2f2aa9f47d73fff87e877bf77b85fceabb58f0a02e6a3087e8b8``
   * - Netlist
     - build/views/base/dardanelle_gbt.v
     - ``faed765c3dc4c4dd8d5e09e430c275ad3b622a44dc333c0213f8eab62d289fc5``
   * - Netlist with physical cells and supplies
     - build/views/base/dardanelle_gbt.pg.v
     - ``3db9ca22552dc1b111324c437eb133ef834e491968e277356e80d98d16c8b47b``

The 1.0 release run's own GDS had SHA-256
``5cf987c094c6f991984eecd12d09890b36cf60cb36f0ec9c2bdb45d348c124a9``.

The Liberty views carry each arc late and early, set for a 5% cell derate on the
instance at the top, and must be timed with propagated clocks. Without a driver on
the clock pins, the mean insertion in both releases' views is 322 ps at SS and 210 ps
at FF for ``clk``, and 105 ps and 71 ps for ``ring_clk`` (the SDC views' headers give
each release's figures to 0.1 ps).

Open items and limits
---------------------

Nothing is left in signoff/pending. These limits stay:

- A rebuild is not repeatable. OpenROAD's tree stage writes a database whose
  object order follows the process's heap layout, so two clean builds of one
  commit route differently (runs/eco_skip.rst, Repeatability). ``make signoff``
  on a clean checkout therefore builds views that differ from the committed ones
  by up to 5 ps (1.1%) in some arcs, and its ``rebuilt`` check fails for both
  releases. The committed views are those of the named runs, rebuild1223 (1.0)
  and skip1223 (1.1), on which ``rebuilt`` passes.

- The SRAMs have abstract, typical-only views. Their delays carry a 10% derate, and
  their power and the IR drop rest on the specification's estimates of 2 mW and
  6 mW a macro, so every SRAM figure is an estimate.
- The FF library of the RVT SIMPLE cells is a later release than the SS one, and
  OpenSTA warns of 14 arcs that differ (STA-1111) when both are loaded.
- The ECO stage mends setup only by threshold-voltage swaps. Hold that the swaps leave
  under their 3 ps margin gets delay cells and an incremental route (runs/eco_cells.rst);
  the release database needed none, and the stage, as it stands after the release,
  rebuilds that database byte for byte.
- The ingress input paths are the closest to their limit (+3.0 ps). Their hold at
  FF needs delay cells that cost about three times their FF delay at SS.
- Mutant survivor 103 (the core reset term of the scanner's clock-gate enable) is
  left; its only visible outcome is an allowed one.
- The coverage point at gbt_hist_port.sv line 82 cannot be reached and is not
  excluded, because its text repeats in that file.
- ``scan_en`` is held constant in both modes, so no path from it is timed. It must
  change only while the clocks are stopped.
- The seven reset synchronizer flops are not on the scan chains. They and the cells
  that drive only them hold 114 of the 398,432 stuck-at fault sites, 0.029%
  (``make scan-faults``); no ATPG run has been made.

Tools
-----

The project needs the installed ``signoff`` command, which is its sign-off,
OpenROAD-flow-scripts with OpenROAD and Yosys (platform asap7), Verilator, Icarus
Verilog, KLayout, and Python 3 with NumPy and pytest.
