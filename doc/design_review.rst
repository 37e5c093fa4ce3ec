Dardanelle-GBT design review
============================

The plan was reviewed before design work by reading concrete cases through
it, and a second reading of the plan and the requirements added cases S1 to
S5. Each row gives the failing case, its severity, the fix now in the
specification or the reason for none, and the testbench run (``+test=NAME``
of tb/dardanelle_gbt_tb.sv) or flow run that covers it. The result column
names the run record that shows the outcome.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The parent slot was picked from the node that was running, so a
       parent arriving during the previous scan landed in the slot in use,
       a one-record node scanned before its parent arrived, and two parents
       in a row overwrote each other
     - Serious
     - Slots are empty, filling or full. ``hin`` fills the oldest empty slot
       from the first beat to ``hin_tlast``, and a node scans the oldest full
       slot once it is full
     - ``node_pairs``: parent during the previous scan, two parents back to
       back, a short node whose parent stalls halfway
   * - R2
     - Sibling totals summed from the parent as it was written could belong
       to the next parent (parent H 50,000, child 30,000, next parent 12,000
       gives -18,000)
     - Serious
     - The ingress sums the records that do not match the build side as the
       sibling totals
     - ``node_pairs``: a next parent with other totals streams in during
       the accumulate
   * - R3
     - ``rec_tready`` had two readings, one of which took node k+1's records
       with node k's configuration
     - Serious
     - ``rec_tready`` is high only from a sampled start to the last record
       of the count
     - ``stream_errors``: the DMA offers the next node's records right after
       the last one, with an assertion that none is taken before the start
   * - R4
     - A ring reset during a node let a new start complete with the old
       node's acknowledge, and the core then waited forever
     - Serious
     - Station busy includes the synchronized core busy level, which a ring
       reset cannot clear. The core drops its results if the request fell
     - ``ring_reset``: reset in mid-stream, start in the first ring cycle
       after it, then a normal node
   * - R5
     - An edge-triggered start during the 128-cycle lane clear was lost
     - Serious
     - The start is a level taken when the core is idle and ready. A ready
       level crosses to the station, which refuses starts while it is low
       and keeps a sticky ``core_reset`` bit
     - ``core_reset``: reset in mid-traffic, start in the first ring cycle
       after it
   * - R6
     - After a core reset the rest of a stream became a new node and a
       shifted parent
     - Serious
     - The start carries the record count. Misplaced ``rec_tlast`` or
       ``hin_tlast`` sets an error bit, a wrong-length parent is dropped, a
       count of zero skips accumulation, and the integration notes require
       both streams to be flushed
     - ``stream_errors``: short, long and tlast-less parents, a count that
       disagrees with ``rec_tlast``, a zero-record node
   * - R7
     - The first floorplan put parent bank 1 on the east edge, leaving 57 um
       for 520 pins and about 5,100 um2 of cells in 5,700 um2
     - Serious
     - Parent banks in the south middle, a full-height east strip for the
       histogram port, the gain pipeline above the parent banks
     - Flow through global placement: congestion map and
       scripts/check_floorplan.tcl
   * - R8
     - Point feeds at bump pitch gave about 3.8% IR drop in the lane strip
     - Serious
     - Feeds are bump-sized patches, the M8 and M9 mesh is finest over the
       lane strip, and the integration notes state the bump pitch
     - Sign-off ``ir`` on the routed database
   * - R9
     - A fixed eight-cycle step per bin missed 2 x 6 x 128 at six lanes
     - Minor
     - Two cycles per feature of the group
     - ``workload``: ``FIGURE scan_cycles`` against 2 x ``LANES`` x 128
   * - R10
     - Keep-the-first on equal gains reported feature 1 before feature 0,
       because candidates arrive bin by bin
     - Minor
     - On equal gains compare feature, then bin
     - ``splits``: directed ties
   * - R11
     - The bypass could add a record to a stale sum across a node boundary
     - Minor
     - A valid bit in each stage, clear for bubbles and at a node start
     - ``node_pairs``: node k's last and node k+1's first record on one bin
   * - R12
     - With a minimum child Hessian of 0, a split that sends every record to
       one side can win
     - Minor
     - Withdrawn. The fix excluded sides with zero Hessian, which also
       excludes valid splits (S4). The minimum child Hessian is the
       specification's guard, and the interface document tells the tree
       builder to set it to 1 or more to forbid empty sides
     - ``splits``: minimum 0 with lambda 0 and above 0
   * - R13
     - The lane columns fit the core's height only when abutted
     - Minor
     - The banks in a column abut
     - Flow floorplan and scripts/check_floorplan.tcl
   * - R14
     - Hold buffers on the macro inputs were missing from the cell budget
     - Minor
     - A hold-buffer line in the estimate, and the macro clock pins hung on
       the register tree after the tree is built
     - Hold-buffer count after clock tree repair, in runs/
   * - R15
     - The first scan read can meet the last record's write of the same bin
     - Minor
     - The scan reads the banks from five cycles after the last record
     - ``node_pairs``: a node whose last record hits bin 0 of group 0
   * - R16
     - The plan said neither macro had a usable model, but the 256x256
       bank's model has the LEF's ports
     - Minor
     - Only the register file needs a model of its own. The project still
       writes a plain-write model of the 256x256 bank, because the kit's
       model ORs each write into the old word
     - None needed

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a core-only reset the station's request was still high, so the
       abandoned node restarted by itself with its old configuration
     - Serious
     - The station lowers its request when the synchronized ready level
       falls, and the core ignores the request until it has seen it low
     - ``core_reset``: no start is taken after the reset until a new one is
       written
   * - S2
     - Busy came only from the synchronized core level, so for two ring
       cycles after a start a status read showed idle and a second start was
       accepted and lost
     - Serious
     - Station busy is its own request or the synchronized acknowledge or
       the synchronized core busy level
     - ``ring_protocol``: status read and second start in the ring cycles
       right after a start
   * - S3
     - Parent prefetch and scan reads met on the single-port parent bank
       with no priority stated
     - Serious
     - Scan reads win. The ``hin`` beat waits in a two-beat buffer and
       ``hin_tready`` falls when it is full
     - ``prefetch``: a full-rate parent during a scan of the other slot
   * - S4
     - Sides with zero Hessian were excluded, which drops valid splits
       (G = 1000, H = 0 beside G = -1000, H = 9 gains 1,100,000)
     - Serious
     - Only the minimum child Hessian and NaN exclude a candidate
     - ``splits``: the worked case
   * - S5
     - A root node left out records by a child-select bit that has no
       meaning yet
     - Serious
     - With the root flag set, every record matches the build side
     - ``root_mixed``: a root whose records carry mixed child-select bits

Release 1.1 review
------------------

Release 1.1 adds skip masks to the split search as a functional ECO on the
routed 1.0 database. The change was read against the requirements' rule for
ECOs, the released documents, RTL and scripts, and the sign-off command's help
on ``frozen`` and ``equiv``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - One mask for both sides cannot serve sampling per node. With the child
       drawing features 0, 2 and 4 (skip 0x2A) and the sibling 1, 3 and 5,
       either side can report a feature that was never drawn for it
     - Serious
     - ``CHILD_SKIP`` at 0x05 and ``SIBLING_SKIP`` at 0x06, indexed by side
       and feature at the gain pipeline's input tag (24 flops)
     - ``skip_masks`` on the 1.1 copy: child 0x2A and sibling 0x15 in one
       node pair
   * - E2
     - A start database built from release files that carry the change is
       not the 1.0 layout. The synthesis stamp changes, ``make`` places a new
       layout, and the 1.0 bench (revision 1, 0x05 refused) fails
     - Serious
     - The 1.0 files stay as they are. The change is a set of patches in
       eco/skip applied to a copy under build/skip, synthesised as variant
       ``skip``, with its own sign-off configuration, design description and
       make targets
     - ``make signoff``, which signs off both configurations
   * - E3
     - Routing only the new and touched nets failed in the ring unit in the
       hold-cell trials (DRT-1231, or 38 markers against untouched ring nets)
     - Serious
     - flow/eco_route.tcl routes a listed cell set as well as the hold cells,
       keeps guides on every net within 5 um of a new cell, and routes those
       nets from their guides with their old wires taken off
     - The ECO's routing and DRC checks, with their marker counts

Speed grade 1200 review
-----------------------

The plan for speed grade 1200 was read against the requirements, the release
run's worst paths, the closure and tree-trial records, the constraints, the
bench and the unit benches, and the sign-off command's help on timing and
scan. The ids S1 to S5 in this section are its own and are not those of the
second reading.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Two of the planned path classes were one scan-read path, which no
       planned fix reached. ``scanner/bin_group`` to
       ``hist_port/parent_data`` (+37.8 ps at 937.5 ps) and
       ``scanner/bin_valid`` to parent bank 1 ``ce_in`` (+64.1 ps) run
       between registers, so at 833.3 ps they come to about -66 and -40 ps.
       A later bank clock broke ``ce_in`` hold by 55 ps in the tree trials
     - Serious
     - The scan's parent read and the bank arbitration are decided one cycle
       earlier and held in a flop, and the parent banks' enables and address
       and the ``hin`` pop are driven from registers beside the banks. The
       read data arrive in the same cycle as in 1.1
       (speed1200/rtl_1_scan_read.patch)
     - Both paths' slack at placement and at the tree stage (``make
       speed-paths``, runs/trial_1200.rst). ``make speed-lockstep``, 8 seeds
       of 2,000,000 cycles against 1.1, with its three mutants caught, and
       ``make speed-formal``, bounded to 16 cycles. ``bench_scan_cycles``
       1543 on the locked bench, as in 1.1
   * - S2
     - A lane write-back stage would break the scan's first read. The last
       record would be written at edge 5, while the sequencer starts the
       scan's reads on edge 5 (R15), so bin 0 would be read without the last
       record and the locked ``node_pairs`` test fails at beat 0. No lane
       write path is near failing
     - Serious
     - The record path and the accumulate stay as in 1.1. No patch of the
       speed grade touches the ingress or the lanes
     - The locked bench's ``node_pairs`` passes on the speed grade's RTL
       (``make speed-bench``). ``make speed-accumulate-paths`` on run
       mend1200e gives the lane paths +118.9 ps at SS with no
       exception on them
   * - S3
     - The DMA sits across the die, and its route does not get faster with
       the clock, so the chip's part of the ingress budget shrinks on a
       route that stays as long
     - Serious
     - The block keeps its 35% of each cycle, and the chip meets 542.3 ps on
       its side, with a register slice on the DMA route where it needs one.
       The integration notes state this as a requirement on the top
     - The budget table in the integration notes (Speed grade 1200, Clocks
       and budgets)
   * - S4
     - The speed grade's changes would land in files that 1.0 and 1.1 build
       from. The unit benches check latencies of 21 and 15 against rtl/, the
       constraints hold 610, 420 and 937.5 ps, and the tree, grid and
       placement hooks serve the 1.0 rebuild that 1.1's ECO starts from
     - Serious
     - The speed grade's RTL patches, constraints, flow settings, hooks and
       make targets are its own files under speed1200/, beside its own
       sign-off configuration. The files that every release builds from take
       settings whose 1.0 values leave 1.0 and 1.1 unchanged:
       ``FLOW_CONFIG``, ``FLOW_SDC_DIR`` and the ``*_EXTRA`` inputs in
       flow/flow.mk,
       ``SDC_DIR`` in the analysis scripts, and the ``CTS_EDGE_TCL`` and
       ``CTS_REPAIRED_TCL`` hooks in flow/cts_post.tcl, which do nothing when
       unset
     - Each release's unit benches on its own RTL (``make unit``, ``make
       speed-unit``) in CI. For 1.0 and 1.1 unchanged, ``rebuilt`` and
       ``record`` in a clean ``make signoff``, which was not yet run when
       this row was written
   * - S5
     - Spare scan flops with tied inputs fail full scan. The floorplan check
       requires every scan flop on a chain with its enable on ``scan_en``,
       and a ``dont_touch`` flop stops the tree builder
     - Serious
     - The spare flops sit on the ``clk`` chains with their clock from the
       nearest leaf, their enable on ``scan_en`` and their data tied, and are
       free of ``dont_touch``. Only the spare gates, tie cells and tie nets
       are kept from repair (speed1200/spares.tcl)
     - ``make scan-shift`` on the tree database of run sparetry, the floorplan
       check (``make flow-check``), ``make speed-spares`` and ``make
       speed-spares-bad``

Results
-------

Every bench run named above passes on the RTL of LANES = 6, together with
coverage and mutants (runs/bench_mutants.rst). The locked bench also passes on
the speed grade's RTL (``make speed-bench``, 16 of 16 items, ``node_pairs``
among them, with ``bench_scan_cycles=1543``). The rows covered by flow runs
and by the speed grade's own checks stand as follows. Rows of the speed grade
1200 review carry "1200" after their id.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Id
     - Result
     - Run record
   * - R7, R13
     - Banks in two abutted columns of three with facing pins, parent banks in
       the south, pins on their edges; global placement overflow 0.099 and no
       global-route overflow
     - runs/place_first.rst, scripts/check_floorplan.tcl in CI
   * - R14
     - 2,550 hold cells in the first pass's routed database (2,036 of them
       delay cells), with the SRAM clock pins hung on register-tree leaves;
       1,104 in the release database, with each SRAM clocked one tree level
       ahead of its registers and the scan chains ordered by clock leaf
     - runs/cts_trial.rst, runs/pass1.rst, runs/closure.rst, runs/release.rst
   * - R8
     - Feed points are bump-sized pads at a 50 um pitch
       (signoff/power_sources.toml). Static drop 2.66% at 72.2 mW on the
       first pass's routed database and 2.66% at 72.1 mW on the release
       database, against 3%
     - runs/pass1.rst, runs/release.rst
   * - E1
     - ``skip_masks`` passes on the 1.1 copy (bench 16 of 16). On a copy whose
       sibling takes its mask bit from ``CHILD_SKIP`` it fails alone
       (``SIBLING_SPLIT`` reads 8000023f, expected 8000013f)
     - runs/eco_skip.rst (The test on a wrong design)
   * - E2
     - 1.1 is variant ``skip``, built from the 1.0 database by the patches in
       eco/skip; the 1.0 files and bench are unchanged, and ``frozen`` passes
       with no 1.0 cell moved or removed (7 resized by the timing ECO). With
       the repairs' cells made again in order of place, a clean checkout
       rebuilds both databases with the same wiring and views, and ``make
       signoff`` on a clean checkout of c9f4ce9 (run canonclean1223) gave
       SIGNOFF PASS for both (30 and 31 passed) with the
       own checks passing. Before that change ``rebuilt`` failed there for both
       releases (run clean1223)
     - runs/eco_skip.rst (Sign-off, Repeatability), runs/table.csv
   * - E3
     - With the near nets keeping their 1.0 wires, the ECO's route on run
       canon1223's database stopped with DRT-1231 on a scan input; with their
       wires taken off, the route of run canonskip1223 ended with no marker
       after five iterations (6,726, 385, 201, 7, 0), and sign-off's ``drc``
       and ``routing`` pass on it
     - runs/eco_skip.rst (Route)
   * - S1 (1200)
     - In the trial of the 1.1 RTL at 833.3 ps, with placement estimates, the
       scan read class stood at +19.9 ps at placement and +9.0 ps at the tree
       stage. No run record gives these paths on the speed grade's own RTL
       yet. ``make speed-lockstep`` passes 8 seeds of 2,000,000 core cycles
       (about 1,000 scans each, with root nodes, ``hout`` stalls and core
       resets), and ``make speed-lockstep-mutants`` catches all three mutants
       (first mismatch at core cycles 547, 1,575 and 654 with seed 1). ``make speed-formal``
       passes to 16 cycles, and the miter fails on its mutant at cycle 9
     - runs/trial_1200.rst, speed1200/lockstep/README.rst
   * - S4 (1200)
     - Not yet run. No clean ``make signoff`` has been made since the speed
       grade's files went in, so ``rebuilt`` and ``record`` for 1.0 and 1.1
       have not been seen. ``make unit`` and ``make speed-unit`` run in CI
     - None yet
   * - S5 (1200)
     - On the tree database of run sparetry all nine chains shift, holding
       8,895 of 8,895 scan flops with the 56 spare flops among them, and
       ``make flow-check`` passes. The count passes at 1.03% after placement
       and 1.00% after the tree, fails on a database without spares, and
       reports every fault put into a scratch copy
     - runs/spares_1200.rst
