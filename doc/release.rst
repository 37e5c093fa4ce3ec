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
     - Commit of the release run
     - Database
     - ``ID[15:8]``
   * - 1.0
     - c9f4ce96718ae0611656ff4c25d835ef8c6f10c0 (run canon1223); first release run 77f896e5b93d0609fe30803cc4ff66c435bb63d0
     - variant ``base``, built from rtl/
     - 1
   * - 1.1
     - c9f4ce96718ae0611656ff4c25d835ef8c6f10c0 (run canonskip1223)
     - variant ``skip``, the 1.0 database with the functional ECO of eco/skip
     - 2
   * - 1.2, speed grade 1200
     - 7e4fa08 (run speed1200_full3)
     - variant ``speed1200``, base layers of its own from the 1.1 RTL with the speed grade's patches
     - 2

A clean checkout rebuilds both databases with the same cells, placement and
wiring and the same views (runs/eco_skip.rst, Repeatability), so ``make signoff``
on a clean checkout signs off both releases against the committed views: run
canonclean1223, 4,542 s, ``SIGNOFF PASS dardanelle_gbt: 30 passed`` and ``SIGNOFF PASS dardanelle_gbt_skip: 31 passed``, with the own checks passing for both.
``make signoff`` now covers the speed grade too. On a fresh clone of 725201a with an
empty build folder it ended ``SIGNOFF PASS`` for all three releases, with ``rebuilt``,
``record`` and every own check passing, in 12,417 s (run clean1224,
runs/closure_1200.rst). Before that, a clean checkout of 4350f81 signed off 1.0 and 1.1
from an empty build folder (run clean1200), and the same checkout at 7e4fa08, its stages
up to date, signed off all three (run clean1200b).

Speed grade 1200 (release 1.2)
------------------------------

Speed grade 1200 is release 1.1's block at 833.3 ps, on base layers of its own with the
same ports, pins, pin order and outline (variant ``speed1200``, speed1200/ and
signoff/dardanelle_gbt_1200.toml). Its database is that of run ``speed1200_full3``,
whose every stage a second build at another path repeated byte for byte. ``signoff run
signoff/dardanelle_gbt_1200.toml --release`` from commit 7e4fa08, with the lock and the
recorded figures compared, ended ``SIGNOFF PASS dardanelle_gbt_1200: 31 passed; not
applicable: antenna, levels, faults``. The views below are in handoff/1.2. The closure,
the runs that came before and the clean rebuild are in runs/closure_1200.rst.

.. list-table::
   :header-rows: 1

   * - View (handoff/1.2)
     - SHA-256
   * - ``dardanelle_gbt.lef``
     - c817d11291d277f73bcde4d43917e6fe4cbd83747f7de078bd085443149422e4
   * - ``dardanelle_gbt_func.sdc``
     - 15f544f71afc8febace473a56653930b4fc9c9711a71f38e70cb87e8ce96a759
   * - ``dardanelle_gbt_func_FF.lib``
     - a519ae0aba31a7de0d65a2963eafa03723570e08993042358931e9ed9a8c5766
   * - ``dardanelle_gbt_func_SS.lib``
     - 759c686b3f6d976e5bb26f0747931285a03f07978c16352bf426471d19d43f82
   * - ``dardanelle_gbt_shift.sdc``
     - 5dbbc992f75506b76cc79f22f3aadc0b08c630688d43df72402f70e5cfef6dad
   * - ``dardanelle_gbt_shift_FF.lib``
     - f076bb5db6253a526f43cead5aea735d80cfa81f3adb2a3d63a44e46a56ffa5f
   * - ``dardanelle_gbt_shift_SS.lib``
     - e35df0664b54181af59cd08bef167384b1919b6391161caeb7237e87c8997b26

Targets and measured figures, speed grade 1200
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the release run of commit 7e4fa08 on run ``speed1200_full3``, at SS (0.63 V, 100 C)
with 5% OCV and extracted parasitics unless the row names another corner.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
   * - Core clock, setup
     - 833.3 ps, 28 ps uncertainty
     - +9.4 ps
   * - Hold at SS, TT and FF
     - 8 ps uncertainty, no miss
     - +3.8 ps at FF, +7.4 ps at SS
   * - Setup in shift
     - 10 ns
     - +378.9 ps
   * - Port budgets (``rec_`` 542.3 ps, ``hin_`` and ``hout_`` 373.4 ps, ``ring_`` 4 ns)
     - met against the mean register arrival
     - met; port registers at most 32.3 ps from the mean (limit 41.7)
   * - Clock slew
     - 60 ps at TT
     - 27.9 ps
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
     - worst +120.7 ps; no exception of either mode reaches them
   * - Cells
     - at most 100,000
     - 54,670 synthesized, 57,000 placed
   * - SLVT share
     - at most 35%
     - 21.2%
   * - Outline, ports, pins and pin order
     - those of 1.1 (``[frozen]``)
     - the same; 54.4% at the floorplan, 56.1% routed
   * - Layers
     - signals M1 to M7, power M8 and M9
     - met
   * - Static IR drop, TT
     - 3% per rail, the 1.0 bump plan
     - 1.80% (12.6 mV) on VSS, 1.39% on VDD
   * - Power, workload, TT
     -
     - 82.62 mW
   * - DRC, LVS, routing
     - clean
     - clean
   * - Coverage and mutants
     - 90% lines and branches; 85% and 70% of mutants
     - 100% and 99.7%; 100% and 95% at the release run
   * - Spare cells
     - about 1% of the cells
     - 560 (504 gates, 56 scan flops), 0.98%, in 9 of 9 regions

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

Release 1.1 is the database of run ``canonskip1223``: ``make signoff`` on a clean
clone built 1.0 (run ``canon1223``) and made the ECO on its final database: 156
cells added, 34 register inputs rewired, no 1.0 cell moved or removed, and 7 cells
resized by threshold swaps in the timing ECO stage, which found six ``rec_`` input
paths and one scan input under its margins after the route. ``signoff run
signoff/dardanelle_gbt_skip.toml --release`` from commit c9f4ce9, with the lock
and the recorded figures compared, ended ``SIGNOFF PASS dardanelle_gbt_skip: 31
passed; not applicable: antenna, levels, faults``. ``frozen`` passed against
canon1223's final database with cells_moved 0 and 6,979 nets rerouted.
runs/eco_skip.rst has the netlist change, the route, the runtime and the slack of
both releases.

The first 1.1 release run, from commit 1787ec9 on run ``skip1223`` (made on a 1.0
rebuild that the flow of that time could not repeat), also ended ``SIGNOFF PASS
dardanelle_gbt_skip: 31 passed``. Its views are replaced by those of
canonskip1223.

Targets and measured figures, 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the release runs of commit c9f4ce9 at SS (0.63 V, 100 C) with 5% OCV and
extracted parasitics unless the row names another corner: 1.0 on run canon1223, 1.1
on run canonskip1223. The first 1.0 release run's own figures are in the next
section.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - 1.0, run canon1223
     - 1.1, run canonskip1223
   * - Core clock, setup
     - 937.5 ps, 28 ps uncertainty
     - +3.2 ps
     - +3.0 ps
   * - Hold at SS, TT and FF
     - 8 ps uncertainty, no miss
     - +4.7 ps (SS, shift), +5.0 ps at FF
     - +3.9 ps (SS, shift), +4.8 ps at FF
   * - Setup in shift
     - 10 ns
     - +473.1 ps
     - +470.4 ps
   * - Port registers near the mean clock arrival
     - 5% (46.9 ps)
     - 24.9 ps
     - 23.1 ps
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
     - cells_moved 0, removed 0, resized 7; 156 added
   * - Cells
     - about 50,000
     - 53,786 synthesized, 55,262 placed
     - 54,234 synthesized, 55,418 placed
   * - SLVT share
     - at most 35%
     - 23.2%
     - 23.1%
   * - Utilization, routed
     -
     - 55.23%
     - 55.31%
   * - Wire length
     -
     - 350,064 um
     - 352,529 um
   * - Power, workload, TT
     -
     - 72.07 mW
     - 72.10 mW
   * - Clock slew
     - 60 ps at TT
     - 33.1 ps
     - 36.7 ps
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

That database could not be rebuilt. Two clean rebuilds of 1.0 on machines of the
same kind (one in 61 minutes, one in 2 hours 33 minutes) both ended ``SIGNOFF
PASS`` with setup +3.1 and +3.3 ps against the release run's +3.0 ps, but each
routed differently, and so did later rebuilds on one machine: OpenROAD's repairs
numbered the cells that they add in an order that follows heap addresses. Since
commit 0f2cae3 the flow makes those cells again in order of place
(flow/canonical.tcl), and two clean builds at different paths give databases
with the same wiring and views (runs/eco_skip.rst, Repeatability). The
1.0 database of the hand-off is the rebuild with that flow, run canon1223, whose
figures are in the 1.1 table above; its RTL, constraints, floorplan and flow
settings are those of 77f896e. ``signoff run signoff/dardanelle_gbt.toml
--release`` from commit c9f4ce9 on it ended ``SIGNOFF PASS dardanelle_gbt: 30
passed; not applicable: frozen, antenna, levels, faults``.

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
each of SS and FF. On the committed views of both releases all 180 lie within 2 ps
of the block (``make views-check`` for each variant on the databases of runs
canon1223 and canonskip1223, 160 s and 157 s).
``make views-check-bad`` passes only because that check fails on a model with one
arc moved by 50 ps.

The committed views of both releases are those of runs canon1223 (1.0) and
canonskip1223 (1.1). A second clean clone at another path (run canon1223b) built
the same LEF, SDC, Liberty and netlist views, byte for byte, for both releases, and
so did the clean checkout of run canonclean1223, where ``rebuilt`` passed 7 of 7
for each release. The GDS and SPEF views are
not committed: the SPEF files carry a date line, and the two clones' GDS files,
of the same size, differ in 952 bytes from the library header's date stamp on, so
the GDS checksums below belong to run canon1223's clone. Views built from the
first 1.0 release run's database and from the earlier runs rebuild1222,
rebuild1223 and skip1223 differed from these by up to a few ps; the abstract LEF
is the same throughout.

.. list-table:: Views of release 1.1, run canonskip1223
   :header-rows: 1

   * - View
     - File
     - SHA-256
   * - GDS with fill
     - build/views/skip/dardanelle_gbt.gds
     - ``ad0c1946c210df098b0c0d1a1b2cf520dbb948a2b1e25db4d8bcf1469e119e7e``
   * - Abstract LEF
     - handoff/1.1/dardanelle_gbt.lef
     - ``92c58d316385b1d246bb50d934dcaf84c41dded4b6e681417d7f6a0bdf6948e0``
   * - Liberty, func, SS
     - handoff/1.1/dardanelle_gbt_func_SS.lib
     - ``036d8d503756632aa45e341b4d1ea726b54c159b96f4e2558c28b01ef72d3388``
   * - Liberty, func, FF
     - handoff/1.1/dardanelle_gbt_func_FF.lib
     - ``aaa0531f2295f8192ecc3d9ec7da3e9a959f1735162f6b96b1ef3f38592d769d``
   * - Liberty, shift, SS
     - handoff/1.1/dardanelle_gbt_shift_SS.lib
     - ``de9eeda27e0480317fc61ae92c95770db0151aeea73ea4e663213b6ac08ad2d3``
   * - Liberty, shift, FF
     - handoff/1.1/dardanelle_gbt_shift_FF.lib
     - ``493e2d8165e90a958a5c9389d70dbe4cd64a3f1609629dd0e17e026abb990466``
   * - SDC for the top, func
     - handoff/1.1/dardanelle_gbt_func.sdc
     - ``a6ffc2f4d57141c30fe7f75bca29c1a673ae67a04fc80ccf9d7e06dbb9441ccc``
   * - SDC for the top, shift
     - handoff/1.1/dardanelle_gbt_shift.sdc
     - ``0d93c173ee081a2c764fcc6f3ad809d5ff99de5bffbbd8eedfce25e8d570ab0a``
   * - Netlist
     - build/views/skip/dardanelle_gbt.v
     - ``d05dfa110810f6a88690a5823c09396346a3f8e07b7d1cc372edc359ef605776``
   * - Netlist with physical cells and supplies
     - build/views/skip/dardanelle_gbt.pg.v
     - ``a922a20a9b0cd093560779dc68a3f932ba52156d5b3b47c75081161f26b082e2``

.. list-table:: Views of release 1.0, run canon1223
   :header-rows: 1

   * - View
     - File
     - SHA-256
   * - GDS with fill
     - build/views/base/dardanelle_gbt.gds
     - ``b8923d44962c4d0af44baf64ae14c8758c84d8af658a48d778ad2307bf1df29f``
   * - Abstract LEF
     - handoff/1.0/dardanelle_gbt.lef
     - ``829aee9a66d3a829f6f9e4c4969390e486936d69aad3c0f4881a5362f9320444``
   * - Liberty, func, SS
     - handoff/1.0/dardanelle_gbt_func_SS.lib
     - ``d7bf400a0ea6417c1ceb1c11fd178af6c16b1f73be5c060fb149fab566de355d``
   * - Liberty, func, FF
     - handoff/1.0/dardanelle_gbt_func_FF.lib
     - ``04f4a955b4ab85f70df3b39710d224418572d5ef61355c130b2b6b6415f8e169``
   * - Liberty, shift, SS
     - handoff/1.0/dardanelle_gbt_shift_SS.lib
     - ``9409da5aba0d09979dca968ab11d931ea8c1cb71dbdd536ec690eacfa446542b``
   * - Liberty, shift, FF
     - handoff/1.0/dardanelle_gbt_shift_FF.lib
     - ``12570e2ffddf41ee061969a3317d025f3d9251e62f259af5797658c2291dc79b``
   * - SDC for the top, func
     - handoff/1.0/dardanelle_gbt_func.sdc
     - ``785e18de2de7bc417ad72b8d9c0997f8d94e1bf8bf2d59d1143fbba40d57a14a``
   * - SDC for the top, shift
     - handoff/1.0/dardanelle_gbt_shift.sdc
     - ``02eaa1dc5c848f1b84166019dcdee527b3c1d47070a9ea4f7d7b7c59b473d98e``
   * - Netlist
     - build/views/base/dardanelle_gbt.v
     - ``70d792899b4a6b02d75e95f89ea461377dc60a86f9a8c42e4af28436e6fdee92``
   * - Netlist with physical cells and supplies
     - build/views/base/dardanelle_gbt.pg.v
     - ``694baaccf9c7db4b82d5aa4ce753579c5c7d036abcf1121572870699751a4019``

The first 1.0 release run's own GDS had SHA-256
``5cf987c094c6f991984eecd12d09890b36cf60cb36f0ec9c2bdb45d348c124a9``.

The Liberty views carry each arc late and early, set for a 5% cell derate on the
instance at the top, and must be timed with propagated clocks. Without a driver on
the clock pins, the mean insertion for ``clk`` is 321.7 ps at SS and 209.9 ps at FF
in the 1.0 views and 323.7 ps and 211.3 ps in the 1.1 views, and for ``ring_clk``
105.0 ps and 70.6 ps, and 105.4 ps and 70.8 ps (the SDC views' headers).

Open items and limits
---------------------

Nothing is left in signoff/pending. These limits stay:

- Rebuilds were shown to repeat at 8 threads only; a 4-thread tree stage gave
  another database in the earlier trials. ``NUM_CORES`` must stay at its default
  of 8 for a rebuild to match the committed views. The global route stage's pin
  access writes its access points in a thread-dependent order, which leaves a few
  differing bytes in the databases but not in their wires, DEF or views
  (runs/eco_skip.rst, Repeatability).
- The 1.1 ECO route takes the wires off every net within 5 um of a new cell
  (9,066 nets) and routes them again from their guides, since keeping the old
  wires stopped the router (DRT-1231). 6,979 nets came out rerouted, against 401
  in the earlier ECO that kept them, and the timing ECO then resized 7 cells.
- The SRAMs have abstract, typical-only views. Their delays carry a 10% derate, and
  their power and the IR drop rest on the specification's estimates of 2 mW and
  6 mW a macro, so every SRAM figure is an estimate.
- The FF library of the RVT SIMPLE cells is a later release than the SS one, and
  OpenSTA warns of 14 arcs that differ (STA-1111) when both are loaded.
- The ECO stage mends setup only by threshold-voltage swaps. Hold that the swaps leave
  under their 3 ps margin gets delay cells and an incremental route (runs/eco_cells.rst);
  the first release database needed none, and the stage, as it stood after that
  release, rebuilt that database byte for byte. In 1.1 the swaps resized 7 cells.
- The ingress input paths are the closest to their limit (+3.0 ps in 1.1, +3.2 ps
  in 1.0, at SS). Their hold at
  FF needs delay cells that cost about three times their FF delay at SS.
- The releases above clear the best splits and ``record_error`` on a core reset. A
  core reset in the two ring cycles after a node's acknowledge can then let the
  station copy cleared splits and set ``done``, before ``core_reset`` shows. The RTL
  after these releases keeps the results through a core reset until the next node
  replaces them, and ``reset_race_tb`` fails on the released RTL (runs/reset_race.rst).
  No layout of the mended RTL has been signed off. Until one is, a tree builder on
  these releases should read ``STATUS`` again three ring cycles after ``busy``
  clears and run the node again if ``core_reset`` is then set.
- Mutant 103 (the core reset term of the scanner's clock-gate enable, 101 in the
  speed grade) survives in the RTL after these releases. Without that term a core
  reset while the scanner idles leaves some of its state in place until the next
  scan starts. The mutants check neither proved it harmless nor found a run that
  catches it once the splits are kept, and it is within the bars.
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
