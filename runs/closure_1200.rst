Speed grade 1200: closure and sign-off runs
===========================================

The speed grade's first full run (``speed1200_full1``, commit 6dfb19d plus the views
commit) built every stage from its own RTL in about 45 minutes on 8 threads. Global
route repaired 4 setup endpoints to +1.1 ps in the flow's own mode, and detailed routing
ended with 0 violations after 14 minutes (peak 22.5 GB). The ECO stage, on the extracted
route, found func setup +7.6 ps at SS and hold -0.2 ps at FF, took the hold with
threshold-voltage swaps and one delay cell in shift mode, and routed that cell.

Sign-off of that run (``signoff run signoff/dardanelle_gbt_1200.toml``) passed 29 groups
and failed ``clocks`` on one item::

    fail port_skew/func/SS/clk: 0.04252 ns (at most 0.041665), parent_store/bank_read[0]$_DFF_P_/CLK
         at 0.3128, mean 0.3553; 8 of 878 port registers over

The eight were the parent store's two ``bank_read`` flops (new with the scan read change)
and six ``hist_port`` registers on the east edge. Their leaves sat 38 to 42.5 ps ahead
of the mean at SS. The tree stage had estimated every port register within 32.7 ps, so
the estimate missed by about 10 ps here. The fix is the speed grade's first ECO step
(speed1200/eco_port_clocks.tcl): on the extracted route, the leaf buffers of port
registers more than 36 ps ahead of the mean go from LVT to RVT, which has the same
footprint and needs no new wire. It swapped six leaves and took the worst port register
from 42.5 to 34.1 ps in its own session, with setup unchanged. The ECO stage and the
final stage then ran again (``speed1200_full2``). The rebuild from the mended RTL added a second clock
step, on the extraction of the eco stage's own route (step ``ports`` of the same
script, runs/reset_race.rst).

.. list-table:: Sign-off at SS unless named
   :header-rows: 1

   * - Figure
     - ``speed1200_full1``
     - ``speed1200_full2``
     - ``speed1200_full3``
   * - Setup, func
     - +6.9 ps (``rec_tdata[77]`` into ``ingress/record_hessian[5]``)
     - +7.1 ps (same path)
     - +9.4 ps (``rec_tdata[74]`` into ``ingress/record_hessian[2]``)
   * - Hold, worst of SS, TT and FF
     - +2.2 ps
     - +3.0 ps (FF, ``hin_tdata[99]`` into ``hist_port/parent_data[99]``)
     - +3.8 ps (FF, ``hin_tdata[91]`` into ``hist_port/parent_data[91]``)
   * - Port registers from the mean, SS
     - 42.5 ps, fail (limit 41.7)
     - 34.2 ps
     - 32.3 ps
   * - Clock slew, TT
     - 26.9 ps
     - 26.9 ps
     - 27.9 ps
   * - Power, workload, TT
     - 82.63 mW
     - 82.62 mW
     - 82.62 mW
   * - Static IR drop, VDD and VSS
     - 1.40% and 1.80%
     - 1.40% and 1.80%
     - 1.39% and 1.80%
   * - Wire length
     - 353,990 um
     - 353,990 um
     - 354,049 um
   * - Verdict
     - 29 passed, ``clocks`` and ``record`` failed
     - 30 passed, ``record`` failed (no recorded row yet); ``--record`` from the files of ae62312: ``SIGNOFF PASS dardanelle_gbt_1200: 30 passed``
     - 30 passed, ``rebuilt`` failed against full2's views; after the new views, ``--record`` from the files of 0b70e1f: ``SIGNOFF PASS dardanelle_gbt_1200: 30 passed``

Rebuild from a clean checkout
-----------------------------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` on a clean checkout of commit 4350f81, from an
empty build folder (run ``clean1200``), signed off 1.0 and 1.1 with their views, records
and own checks, and then stopped in the speed grade's ECO route after 6,493 s::

    SIGNOFF PASS dardanelle_gbt: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS dardanelle_gbt_skip: 31 passed; not applicable: antenna, levels, faults
    [ERROR DRT-1231] Pin scanner/result_gain\[21\]$_DFF_P_/SE does not have access point
    signoff: 1.0 pass, 1.1 pass, speed grade 1200 FAIL

The speed grade had not rebuilt the database of ``speed1200_full2``. Its floorplan and
placement were byte-identical to full2's and its tree database gave the same DEF, but the
tree databases differed in two things that DEF does not show. The tree hook
(speed1200/cts_edge.tcl) adds 67 leaf repeaters and then called ``global_connect``, which
joined them to VDD and VSS master by master in an order that changed between runs. The
repeaters also took object numbers freed earlier in the stage, in an order that changed
too. Detailed routing then took a different path in each build, and in this one the ECO
route's scan-enable net found no access point at one pin.

The fix (commits 1f1a4c0 and 8f889e5) connects each repeater's supplies as it is made and
then makes the repeaters again in order of place with flow/canonical.tcl, as the repairs
already are. Two builds from the tree stage at different paths (``speed1200_full3`` in
the working build, and the same stages in the clean checkout's build) then gave
byte-identical databases at every stage::

    4_cts.odb        d4e2dd9ed29d  d4e2dd9ed29d
    5_2_route.odb    c6f9f5ae4787  c6f9f5ae4787
    5_4_eco_8.odb    8a4de4d170ef  8a4de4d170ef
    6_final.odb      8a1ba886fd04  8a1ba886fd04

``speed1200_full3`` is the speed grade's database from here on. The ECO stage found
func setup +9.3 ps and port registers 41.7 ps from the mean before its leaf swaps (32.3
after), and the same single delay cell in shift mode as full2. Sign-off on it passed
every group but ``rebuilt``, whose committed views were still full2's. The views of
full3 are now in handoff/1.2.

The classes that set the margins: the ``rec_`` inputs (+7.1 ps, the port budget with a
hold cell), the new ``hout_tready`` path into the parent store's ``bank_read`` flops
(+4.2 ps at the tree stage) and the scanner's margin registers from the ingress totals
(+6.5 ps at the tree stage). The scan read issue, the gain pipeline and the lane sums
all had over 100 ps at the tree stage (runs/rtl_1200.rst).

Release runs
------------

``signoff run signoff/dardanelle_gbt_1200.toml --release`` compares the lock and the
recorded figures. On ``speed1200_full2``, from the files of commit 0112f01, it ended
``SIGNOFF PASS dardanelle_gbt_1200: 31 passed``. That database is replaced. On
``speed1200_full3``, from the files of commit 7e4fa08, it ended::

    PASS  rebuilt      7 of 7 items passed, 1 s
    PASS  frozen       4 of 4 items passed, 72 s
    PASS  mutants      2 of 2 items passed, 489 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS dardanelle_gbt_1200: 31 passed; not applicable: antenna, levels, faults

At the release the mutant check counts only the locked bench, so the scanner gate's
reset term (mutant 101) survives there, with 19 of 20 control mutants caught (runs/bench_mutants.rst).

ECO route
---------

A later metal-only ECO on the spares must keep the base layers and almost all of the
wiring, so every ECO route on the speed grade is counted here beside its cells. The ECO
stage of ``speed1200_full3`` changed 12 cells and rerouted 148 of 57,371 nets
(``speed1200_full2``: 34 cells, the same 148 nets). Release
1.1's functional ECO rerouted 6,979 nets for 156 cells (runs/eco_skip.rst).

.. list-table:: ECO stage of ``speed1200_full3`` (logs 5_4_eco_*)
   :header-rows: 1

   * - Step
     - Cells
     - Nets rerouted
   * - Port-register leaves, LVT to RVT (``FLW-0991``)
     - 6 swapped
     - 0
   * - Hold at FF in func, threshold-voltage swaps (``FLW-0954``)
     - 4 swapped
     - 0
   * - Hold at FF in shift, one delay cell and one swap (``FLW-0965``, ``FLW-0954``)
     - 1 added, 1 swapped
     - 148
   * - Total
     - 1 added, 11 swapped, 0 moved
     - 148 (0.26%)

Swaps keep the footprint and need no new wire. The one delay cell, on the scan input of
``lanes[0].lane_unit/written_gradient[21]``, changed 2 nets. The router took the wires
off every net whose guide passes within 5 um of the cell (146 more) and routed all 148
from their guides (``FLW-0971``). The step also took the tree's non-default spacing off
31 clock nets, whose wires stayed as they were. A spare ECO should keep that 5 um reach
or narrow it.

Own checks
----------

``make speed-own-checks`` on the final database of ``speed1200_full3`` (from the files
of commit 7e4fa08) passed every check. On ``speed1200_full2`` it had passed with the same
lines and 56,996 cells::

    trace: 9 chains hold 9210 of 9210 scan flops
    scan_shift: pass
    port_clocks: pass
    pass: utilization at the floorplan 54.4% (target 54% +- 2)
    pass: SLVT 21.2% of 57000 cells (at most 35%)
    pass: spare flops on the clk chains
    flow-check: PASS
    xcheck: pass
    pass: 560 spares (504 gates, 56 flops) for 57000 cells, 0.98% (at least 0.8%)
    pass: spares in 9 of 9 regions of the core
    FAIL: 0 spares (0 gates, 0 flops) for 55418 cells, 0.00% (at least 0.8%)
    speed-spares-bad: PASS, the count fails without spares
    speed-own-checks: pass

Sign-off of all three releases
------------------------------

The checkout of run ``clean1200`` was then brought to commit 7e4fa08 and ``make signoff
NUM_CORES=8 SIGNOFF_JOBS=8`` ran again in it (run ``clean1200b``). Its build folder held
what the clean run had built from empty at 4350f81 and the speed grade's stages from the
tree on, built there at 8f889e5. Every stage was up to date by content, so the run built
the views of all three releases and made the three sign-off runs and their own checks:

::

    SIGNOFF PASS dardanelle_gbt: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: 1.0 views pass, sign-off run exit 0, own checks pass
    SIGNOFF PASS dardanelle_gbt_skip: 31 passed; not applicable: antenna, levels, faults
    skip-signoff: views pass, sign-off run exit 0, own checks pass
    SIGNOFF PASS dardanelle_gbt_1200: 31 passed; not applicable: antenna, levels, faults
    speed-own-checks: pass
    speed-signoff: views pass, sign-off run exit 0, own checks pass
    signoff: 1.0 pass, 1.1 pass, speed grade 1200 pass
    clean1200b: make signoff exit 0 after 2113 s

``rebuilt`` and ``record`` passed for all three, so the views and figures of 1.0 and 1.1
did not move and those of the speed grade were rebuilt. With the extra bench counted, the
mutant check caught 30 of 30 and 20 of 20 in each.

Sign-off of all three releases from an empty build folder
----------------------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` then ran on a fresh clone of commit 725201a
with an empty build folder and an empty HOME, on a machine whose cache held no earlier
build (run ``clean1224``). It built every stage of all three releases, their views, the
three sign-off runs and their own checks::

    SIGNOFF PASS dardanelle_gbt: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff: 1.0 views pass, sign-off run exit 0, own checks pass
    SIGNOFF PASS dardanelle_gbt_skip: 31 passed; not applicable: antenna, levels, faults
    skip-signoff: views pass, sign-off run exit 0, own checks pass
    SIGNOFF PASS dardanelle_gbt_1200: 31 passed; not applicable: antenna, levels, faults
    speed-own-checks: pass
    speed-signoff: views pass, sign-off run exit 0, own checks pass
    signoff: 1.0 pass, 1.1 pass, speed grade 1200 pass
    clean1224: make signoff exit 0 after 12417 s

The one ``FAIL`` that it printed, make's echoed commands aside, is the spare count's
bad-input case (``speed-spares-bad``), which must fail and did. ``rebuilt`` passed 7 of 7 for each
release, so the views of all three equal the committed ones, and ``record`` passed 19 of
19 for each. The speed grade's databases are byte for byte those of
``speed1200_full3`` (SHA-1, first 12 digits)::

    4_cts.odb        d4e2dd9ed29d
    5_2_route.odb    c6f9f5ae4787
    5_4_eco_8.odb    8a4de4d170ef
    6_final.odb      8a1ba886fd04

Its sign-off figures equal those of the release runs: setup +3.2, +3.0 and +9.4 ps;
hold +4.7, +3.9 and +3.8 ps; port registers 24.9, 23.1 and 32.3 ps from the mean; IR
2.66%, 2.66% and 1.80%, for 1.0, 1.1 and the speed grade.
