Release 1.1: the skip-mask ECO on the 1.0 layout
================================================

Release 1.1 adds ``CHILD_SKIP`` and ``SIBLING_SKIP`` to the ring station, a copy of
both in the sequencer, and the skip term at the gain pipeline's input tag. It is made
by eco/skip/functional.tcl on the routed and signed-off 1.0 database (variant
``base``, ``6_final.odb``), then routed by flow/eco_route.tcl with the cell list that
the ECO writes, and finished by the ECO and final stages of the 1.0 flow
(``make skip-final``, variant ``skip``). The patched RTL is synthesised on its own
(``make skip-synth``), and ``equiv`` compares the ECO's netlist with that synthesis.

The 1.0 database of these runs is not the release database, since the machine of
the release run was replaced. ``make final`` rebuilt 1.0 on the present machine from
a clean clone of commit ccf8c45 with an empty build folder (run ``rebuild1223``), and
``make skip-final`` then made the ECO on its final database (run ``skip1223``). The
flow's inputs are the same at 1787ec9, the commit from which the 1.1 release run was
made. An earlier ECO on run ``rebuild1222``, made on the machine before this one, is
summarised at the end.

Netlist change
--------------

The script finds its anchors by the synthesis names of registers and ports, which the
1.0 flow keeps: the ring's ``request`` register and its decode inputs
(``ring_in_data``, ``ring_in_valid`` past their port buffers), the response
register's data inputs, the sequencer's ``lambda[0]`` load enable, and the scanner's
``left_feature``, ``left_side`` and ``gain_in_tag[11]``. It checks the logic that it
taps (for example, that the ``lambda`` enable is the inverted start taken) and stops
if the structure differs.

Cells added, from build/flow/reports/asap7/dardanelle_gbt/skip/5_3_functional.rpt and
the ECO's cell list:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Contents
   * - ring station
     - 112
     - 12 mask flops (``SDFHx1_ASAP7_75t_L``) with hold and ring-reset clear
       (``NAND2``, ``OA211``), the decode of addresses 0x05 and 0x06 and of the idle
       state that a write needs, and the response patch: ``accepted`` for the two
       addresses, the mask bits on a read, revision 2 on a read of ``ID``
   * - sequencer
     - 26
     - 12 mask flops loaded at the start taken (``AOI22``), and a local copy of the
       start enable (``BUFx2``, ``INVx2``)
   * - scanner
     - 18
     - the mask bit of the candidate's side and feature, ORed into the exclusion
       bit of ``gain_in_tag``
   * - total
     - 156
     - by kind: 24 ``SDFHx1``, 30 ``AO21x1``, 21 ``INVx1/x2``, 16 ``NAND2x1``,
       13 ``AOI22x1``, 12 ``OA211x2``, 9 ``AND2x2``, 9 ``AO22x1``, 8 ``AO221x1``,
       5 ``AND3x1``, 3 ``OR2x2``, 2 ``OR5x1``, 2 ``NOR3x1``, 1 ``AO211x2``,
       1 ``BUFx2``

The functional script resizes and removes no logic cell, and rewires 34 register
inputs of 1.0: 33 of the ring's response word (kind bit 46 and data bits 0 to 31)
and the exclusion bit of the gain tag. The new flops are
scan flops. The ring's twelve are spliced into the ring chain after
``ring/request``, and the sequencer's into a core chain after
``sequencer/lambda[0]``, each group on the host's own clock and scan-enable nets, so
the rest of each chain keeps its order::

    [INFO FLW-0988] 12 registers spliced into the scan chain after ring/request$_SDFFE_PP0P_.
    [INFO FLW-0988] 12 registers spliced into the scan chain after sequencer/lambda\[0\]$_DFFE_PP_.
    [INFO FLW-0990] 156 cells added, 34 register inputs rewired.

Placement: each new cell starts at the centroid of the pins it serves, fill cells are
removed, every 1.0 cell is set ``LOCKED`` around ``detailed_placement``, and the fill
is placed again after the route. No 1.0 cell moves.

Route
-----

flow/eco_route.tcl removes the wires of the changed nets, runs the global route
again, keeps guides only on the changed nets and on the nets whose guides pass within
5 um of a new cell, takes the tree's non-default rules off, and runs
``detailed_route``::

    [INFO FLW-0971] 156 new cells, 253 changed nets, 9067 nets with guides, 32 non-default rules taken off.

.. list-table:: Router markers after each iteration of the ECO's detailed route, run skip1223
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Markers
     - 1,165
     - 254
     - 249
     - 61
     - 0

The route ended with no marker and every net routed, which the script checks before
it places the fill again. The total wire length went from 350,256 um (run
rebuild1223, its detailed route) to 352,846 um (+0.74%); sign-off reads 352,841 um
on the final database. Each iteration rips up the regions around its markers, so the
count after iteration 0 is the first pass of the 9,067 guided nets through the
changed regions, not a count of faults left in the 1.0 wiring.

The ECO stage that follows (flow/eco.tcl and flow/eco_cells.tcl, as for 1.0) found
nothing to mend in either mode at either corner::

    [INFO FLW-0951] func slow repair, routed, extracted: setup 3.9 ps, hold 5.9 ps
    [INFO FLW-0956] 0 endpoints under their margin for setup.
    [INFO FLW-0966] No delay cell in func.
    [INFO FLW-0966] No delay cell in shift.
    [INFO FLW-0970] No new cell to route.

Runtime
-------

On 8 threads, with the synthesis of the patched RTL beside it: the functional script
2 s, the ECO's route 10 min 15 s (pin access 1 min 22 s, detailed route 8 min 14 s),
the ECO and final stages 5 min 44 s. The full 1.0 flow of run rebuild1223, from
synthesis to GDS, took 30 minutes on the same machine, 16 min 22 s of it in the
detailed route.

Sign-off
--------

Three runs of signoff/dardanelle_gbt_skip.toml were made on the 1.1 final database of
run skip1223:

- ``--record`` from the clone: ``SIGNOFF FAIL dardanelle_gbt_skip: 28 passed;
  failed: rebuilt``. It wrote the 17 figures of dardanelle_gbt_skip to
  runs/signoff.csv. ``rebuilt`` failed because handoff/1.1 held the views of
  run rebuild1222's ECO, which differ by up to 0.6 ps in some Liberty arcs and by
  under 2 ps in clock insertion. Both releases' views were then rebuilt from the
  present databases and committed (1787ec9).
- ``--release`` from commit 1787ec9, with the lock compared:
  ``SIGNOFF PASS dardanelle_gbt_skip: 31 passed; not applicable: antenna,
  levels, faults``. This is the release run of 1.1.
- The run inside ``make signoff`` on a clean clone, which rebuilt both
  databases (run ``clean1223``, see Repeatability below).

``frozen`` passed 5 of 5 items (ports, placement, pins, pin order and outline
against the 1.0 final database of run rebuild1223), with cells_added 156,
cells_removed 0, cells_resized 0, cells_moved 0 and nets_rerouted 401. ``equiv``
compared the ECO's netlist with the patched RTL's own synthesis (6 of 6).

.. list-table:: Worst slack in ps, sign-off, 1.0 (run rebuild1223) and 1.1 (run skip1223, release run)
   :header-rows: 1

   * - Check
     - Mode
     - SS 1.0
     - SS 1.1
     - TT 1.0
     - TT 1.1
     - FF 1.0
     - FF 1.1
   * - setup
     - func
     - 3.1
     - 3.9
     - 109.3
     - 110.5
     - 164.3
     - 164.3
   * - hold
     - func
     - 5.8
     - 5.9
     - 6.9
     - 7.0
     - 5.1
     - 5.1
   * - setup
     - shift
     - 657.8
     - 657.8
     - 746.9
     - 746.9
     - 796.5
     - 796.5
   * - hold
     - shift
     - 5.8
     - 5.9
     - 6.9
     - 7.0
     - 5.1
     - 5.1

The 1.0 column is ``signoff run signoff/dardanelle_gbt.toml`` on run rebuild1223's
final database: ``SIGNOFF PASS dardanelle_gbt: 30 passed``. Other figures, 1.0
against 1.1: synthesized cells 53,786 and 54,234, placed cells 55,262 and 55,418,
registers 8,823 and 8,847, cell area 8,141.5 and 8,163.2 um2, utilization 55.23%
and 55.31%, wire length 350,257 and 352,841 um, power 72.06 and 72.09 mW.

The project's own checks on the 1.1 final database of run skip1223 (``make
own-checks FLOW_VARIANT=skip``, with the release run's SS extraction and the 1.0
floorplan) all pass: scan shift through all nine chains (8,839 flops, 24 more than
1.0); port-register clocks, ``clk`` port registers at most 24.0 ps from the mean
arrival against 46.9 ps and ``ring_clk`` 7.3 ps against 500 ps; the floorplan, layer,
utilization and SLVT checks (``make flow-check`` against the 1.0 floorplan, SLVT 23.1%
of 55,418 cells); and the four-state reset check on its netlist.

The test on a wrong design
--------------------------

``skip_masks`` was run on two wrong copies of the 1.1 RTL under build/skip/rtl
(``signoff run signoff/dardanelle_gbt_skip.toml --only lock,design,bench``):

- the sibling's mask bit taken from ``CHILD_SKIP``: bench 15 of 16, and only
  ``skip_masks`` failed (``node 0 SIBLING_SPLIT reads 8000023f, expected
  8000013f``);
- the 1.0 RTL: every test failed at its first read of ``ID``, which reads
  revision 1.

Picture
-------

runs/eco_skip.png (``make eco-image ECO_IMAGE_RUN=skip1223``) shows the 97 x 53 um
window that holds the 156 new cells of run skip1223, coloured by unit. The 1.0 logic
cells and the wires are hidden, since at this scale they cover the new cells; tap
cells and macro outlines stay as landmarks. The ring station's cells gather at the
upper left, the sequencer's just below them, and the scanner's 18 are spread over the
middle and lower part of the window.

Repeatability
-------------

A rebuild of the same commit does not give the same database, so a clean
``make signoff`` fails ``rebuilt`` against the committed views of both releases.
Two clean clones of one commit on this machine (run rebuild1223, and a clean
``make signoff`` that was stopped in its 1.0 sign-off run once ``rebuilt`` had
failed) gave identical databases through placement (same SHA-1 of 1_synth.odb,
2_floorplan.odb and 3_place.odb) and different ones after the tree stage. Their
tree-stage logs match line for line apart from paths, and the DEF written from
each tree database matched too, so the databases differed only in what DEF leaves
out, such as the order in which the power nets list their pins. In two repeats of
the tree stage in one folder, the hold buffers that ``repair_timing`` inserts also
took their names in another order. The global route of the two clones gave the
same guides, but the detailed route's track assignment already differed (20,581
against 20,584 vertical wires), and the routes diverged. The views of the second clone differed
from the committed ones by up to 0.8 ps in some setup and hold arcs of ``hin_``
and ``ring_in_`` pins and by about 2% in the pin capacitance of ``hin_tready``,
over the ``rebuilt`` tolerance of 0.5 ps and 1%.

A complete ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` on a clean clone of 7dd77a6
with an empty build folder (run ``clean1223``, 4,583 s) built both releases, their
views, both sign-off runs and the own checks:

.. list-table:: Run clean1223
   :header-rows: 1

   * - Release
     - Sign-off
     - Own checks
     - Figures
   * - 1.0
     - ``SIGNOFF FAIL dardanelle_gbt: 29 passed; failed: rebuilt``
     - pass
     - setup +3.1 ps, hold +5.1 ps, wire length 350,157 um, 72.06 mW
   * - 1.1
     - ``SIGNOFF FAIL dardanelle_gbt_skip: 30 passed; failed: rebuilt``
     - pass
     - setup +3.2 ps, hold +5.1 ps, wire length 352,738 um, 72.09 mW;
       frozen passes (cells_moved 0, added 156, nets rerouted 390)

Every check but ``rebuilt`` passed, ``record`` included, so the figures lie within
2% of the recorded ones. ``rebuilt`` failed on every Liberty view and both SDC views
of each release. The largest differences are in clock-to-output arcs: the
``hin_tready`` rise at SS read 449.9 ps in the committed 1.0 view and 444.9 ps in the
rebuilt one (1.1%), and the SDC views' clock insertion and port budgets move by
similar amounts.

The tree stage was run again and again from one placed database:

.. list-table:: Tree-stage repeats from one placed database (SHA-1 of 4_1_cts.odb)
   :header-rows: 1

   * - Set-up
     - Result
   * - stock, twice, same folder
     - two different databases
   * - address randomisation off (``setarch -R``), twice, same folder, 4 threads
     - identical
   * - the same, twice, 8 threads
     - identical, but not equal to the 4-thread result
   * - the same, 8 threads, one more environment variable of 3,000 characters
     - different
   * - address randomisation off, a fixed-length link for the checkout and a cleared
       environment, in two checkouts at different paths, 8 threads
     - different
   * - address randomisation off, 1 thread, two checkouts at different paths
     - different

So the tree stage's result follows the process's heap layout, which the
environment, the paths and the threads' timing all move. No setting of the flow
made two checkouts agree, and the wrapper that was tried is reverted (commit
7dd77a6). The views of each release are therefore the views of its named run
(rebuild1223 and skip1223), and ``rebuilt`` passes only on those databases.

The earlier ECO on run rebuild1222
----------------------------------

On the machine before this one, the same script on run rebuild1222's database (from
commit 2787ca2) gave the same netlist change (156 cells, 34 rewired inputs, no cell
moved). Its route needed seven iterations (markers 1,351, 251, 226, 66, 1, 1, 0) and
34 minutes beside a sign-off run, wire length 352,738 um. Its sign-off passed every
check of the design (frozen with 385 nets rerouted); it failed ``rebuilt`` and
``record``, because the views and the recorded figures were not yet committed, and
no release run was made on it. Its views are replaced by those of run skip1223.
