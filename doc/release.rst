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
     - see Release 1.1 below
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

Hand-off views, 1.0
~~~~~~~~~~~~~~~~~~~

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
each of SS and FF, all within 2 ps of the block. ``make views-check-bad`` passes
only because that check fails on a model with one arc moved by 50 ps.

The committed 1.0 views were rebuilt from the 1.0 database of run
``rebuild1222``. They differ from the views of the release run only in their
header lines, so every timing figure in them is the release run's. The GDS,
netlists and SPEF are not committed, and their checksums belong to that run's
database. The SPEF files carry a date line, so their checksums change with every
build.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - SHA-256 (run rebuild1222)
   * - GDS with fill
     - build/views/base/dardanelle_gbt.gds
     - ``76f9d72800313f375e993fdad1b3dd3c10c9d973d8a346e9d64c86d81252d34b``
   * - Abstract LEF
     - handoff/1.0/dardanelle_gbt.lef
     - ``829aee9a66d3a829f6f9e4c4969390e486936d69aad3c0f4881a5362f9320444``
   * - Liberty, func, SS
     - handoff/1.0/dardanelle_gbt_func_SS.lib
     - ``cb51a4195d31899957a83902fe72033e87f623c18f63b9a5debd5c264d24b075``
   * - Liberty, func, FF
     - handoff/1.0/dardanelle_gbt_func_FF.lib
     - ``64791c81f83242d7828d6b59c28c5b529c7310a902c1b6d24330d6c46fe60fd4``
   * - Liberty, shift, SS
     - handoff/1.0/dardanelle_gbt_shift_SS.lib
     - ``17302365763902164ce44ce3a8dfd6df745dce9c4cf5fa17c4ff2ea468ff7eb0``
   * - Liberty, shift, FF
     - handoff/1.0/dardanelle_gbt_shift_FF.lib
     - ``fe3da6c02d3e1e24c117e284391dff24c1dfa8ba5175572ce542593d9d339c50``
   * - SDC for the top, func
     - handoff/1.0/dardanelle_gbt_func.sdc
     - ``c4a2357c0e4207b39fded814cb2681acf424184bda154fc050c9ebefecec7282``
   * - SDC for the top, shift
     - handoff/1.0/dardanelle_gbt_shift.sdc
     - ``9524182e59ea09ec6f04e162a5e0bf95017cf574c98e7a8acdda9b8a63bc05d2``
   * - Netlist
     - build/views/base/dardanelle_gbt.v
     - ``bbc24d3bdbce22d90dfdee1eb974f7ae125cebcdb7761434723e2d3595a0e191``
   * - Netlist with physical cells and supplies
     - build/views/base/dardanelle_gbt.pg.v
     - ``7e03dfe8881076a21c90ca7c000f889901d834289c4dce0e80f30b7c77304030``

The release run's own GDS had SHA-256 ``5cf987c094c6f991984eecd12d09890b36cf60cb36f0ec9c2bdb45d348c124a9``.

The Liberty views carry each arc late and early, set for a 5% cell derate on the
instance at the top, and must be timed with propagated clocks. Without a driver on
the clock pins, the mean insertion is 322 ps at SS and 210 ps at FF for ``clk``, and
105 ps and 71 ps for ``ring_clk``.

Open items and limits
---------------------

Nothing is left in signoff/pending. These limits stay:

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
