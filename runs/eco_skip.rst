Release 1.1: the skip-mask ECO on the 1.0 layout
================================================

Release 1.1 adds ``CHILD_SKIP`` and ``SIBLING_SKIP`` to the ring station, a copy of
both in the sequencer, and the skip term at the gain pipeline's input tag. It is made
by eco/skip/functional.tcl on the routed and signed-off 1.0 database (variant
``base``, ``6_final.odb``), then routed by flow/eco_route.tcl with the cell list that
the ECO writes, and finished by the ECO and final stages of the 1.0 flow
(``make skip-final``, variant ``skip``). The patched RTL is synthesised on its own
(``make skip-synth``), and ``equiv`` compares the ECO's netlist with that synthesis.

The databases of this record come from the repeatable flow (see Repeatability):
``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` on a clean clone with an empty build
folder built 1.0 (run ``canon1223``, the tree-stage and global-route repairs made
canonical, commit 0f2cae3) and then, with the ECO route's fix of commit 49349e5, the
ECO on its final database (run ``canonskip1223``). A second clean clone at another
path (run ``canon1223b``) built byte-identical databases at every stage of both
releases. Two earlier ECOs, on runs ``rebuild1223`` and ``rebuild1222``, are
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
5 um of a new cell, takes the wires off those near nets as well, takes the tree's
non-default rules off, and runs ``detailed_route``::

    [INFO FLW-0971] 156 new cells, 253 changed nets, 9066 nets with guides (8813 of them near nets whose wires were taken off), 32 non-default rules taken off.

.. list-table:: Router markers after each iteration of the ECO's detailed route, run canonskip1223
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - Markers
     - 6,726
     - 385
     - 201
     - 7
     - 0

The route ended with no marker and every net routed, which the script checks before
it places the fill again. The total wire length went from 350,064 um (1.0, run
canon1223, sign-off) to 352,529 um (+0.70%) at the end of the route; sign-off reads
352,529 um on the final database. The count after iteration 0 is high because the
9,066 guided nets are routed from their guides alone in that pass.

Until commit 49349e5 the near nets kept their 1.0 wires and only their guides. On
run canon1223's database that route stopped in its second iteration::

    [ERROR DRT-1231] Pin scanner/left_sum\[0\]\[23\]$_DFFE_PP_/SI does not have access point

The router raises DRT-1231 when a pin that one of its routing windows takes in has
no access point inside that window. The pin access of that run had found access
points for every pin (``#stdCellPinNoAp = 0``), so the pin was taken in by what
reached it inside the window, which on a net that keeps its wires is the old 1.0
wire; that is the most likely cause, and it was not traced further. Routing the near
nets from their guides alone removed the stop; the same cells and nets ended with 0
markers after five iterations. The hold-cell trials of the design review (finding
E3) had met the same error.

The ECO stage that follows (flow/eco.tcl and flow/eco_cells.tcl, as for 1.0) found
six ``rec_`` input paths under the 3 ps setup margin at SS (worst +1.4 ps) and one
scan input under the hold margin in shift at SS, and mended all seven with threshold
swaps of existing cells, which sign-off's ``frozen`` counts as resized::

    [INFO FLW-0951] func slow repair, routed, extracted: setup 1.4 ps, hold 7.1 ps
    [INFO FLW-0954] setup 1.4 ps at ingress/record_bins[33]$_DFF_P_/D: hold5220 to HB4xp67_ASAP7_75t_L
    [INFO FLW-0951] func slow repair, after the swaps: setup 3.0 ps, hold 7.1 ps
    [INFO FLW-0954] hold 2.5 ps at scanner/gain/left_divide/stage[2].plus_digits_q[0]$_DFF_P_/SI: scan_in_5_buffer to BUFx2_ASAP7_75t_R
    [INFO FLW-0951] shift slow repair, after the swaps: setup 470.4 ps, hold 3.9 ps
    [INFO FLW-0966] No delay cell in func.
    [INFO FLW-0966] No delay cell in shift.
    [INFO FLW-0970] No new cell to route.

Runtime
-------

On 8 threads, with the second clone's runs beside it: the ECO's route 11 min 8 s
(pin access 1 min 11 s, detailed route 9 min 21 s), the ECO and final stages
5 min 12 s. The full 1.0 flow of run canon1223, from synthesis to GDS, took
about 32 minutes on the same machine (26 min to the routed and filled database,
17 min 34 s of it in the detailed route, then 6 min for the ECO and final stages).

Sign-off
--------

Runs of signoff/dardanelle_gbt_skip.toml on the 1.1 final database of run
canonskip1223:

- inside ``make signoff`` on the clean clone, against the views then committed
  (those of skip1223): ``SIGNOFF FAIL dardanelle_gbt_skip: 29 passed; failed:
  rebuilt``. The views of both releases were then committed from this clone
  (3736a9e), after the second clone had built the same ones.
- ``--record`` from commit 3736a9e, with the lock compared: ``SIGNOFF PASS
  dardanelle_gbt_skip: 30 passed; not applicable: antenna, levels, faults,
  record``, 424 s. It wrote the figures of dardanelle_gbt_skip to runs/signoff.csv
  (c9f4ce9).
- ``--release`` from commit c9f4ce9, with the lock and the recorded figures
  compared: ``SIGNOFF PASS dardanelle_gbt_skip: 31 passed; not applicable:
  antenna, levels, faults``. This is the release run of 1.1.
- The run inside ``make signoff`` on a clean checkout of c9f4ce9 (run
  ``canonclean1223``, see Repeatability): ``SIGNOFF PASS dardanelle_gbt_skip: 31
  passed; not applicable: antenna, levels, faults``, ``rebuilt`` 7 of 7.

``frozen`` passed 5 of 5 items (ports, placement, pins, pin order and outline
against the 1.0 final database of run canon1223), with cells_added 156,
cells_removed 0, cells_resized 7, cells_moved 0 and nets_rerouted 6,979. ``equiv``
compared the ECO's netlist with the patched RTL's own synthesis.

.. list-table:: Worst slack in ps, sign-off, 1.0 (run canon1223) and 1.1 (run canonskip1223)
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
     - 3.2
     - 3.0
     - 110.5
     - 111.2
     - 162.3
     - 164.0
   * - hold
     - func
     - 6.2
     - 7.1
     - 9.8
     - 10.3
     - 5.0
     - 4.8
   * - setup
     - shift
     - 473.1
     - 470.4
     - 586.6
     - 586.3
     - 641.5
     - 640.2
   * - hold
     - shift
     - 4.7
     - 3.9
     - 7.2
     - 8.1
     - 5.0
     - 4.8

The 1.0 column is the sign-off of run canon1223 (``--release`` from c9f4ce9:
``SIGNOFF PASS dardanelle_gbt: 30 passed; not applicable: frozen, antenna,
levels, faults``). Other figures, 1.0 against 1.1: synthesized cells 53,786 and
54,234, placed cells 55,262 and 55,418, registers 8,823 and 8,847, cell area
8,141.4 and 8,163.2 um2, utilization 55.23% and 55.31%, wire length 350,064 and
352,529 um, power 72.07 and 72.10 mW, clock slew at TT 33.1 and 36.7 ps (limit
60). The worst clock pin moved from ``scanner/left_sum[7][6]`` to
``scanner/left_sum[1][8]``. The clock nets near new
cells were routed again with the other near nets, without the tree's non-default
rule, which is the likely cause of the rise; it was not traced further.

Own checks
----------

The project's own checks on the 1.1 final database of run canonskip1223 (``make
own-checks FLOW_VARIANT=skip`` inside ``make signoff``, with that run's SS
extraction and the 1.0 floorplan) all pass: scan shift through all nine chains
(8,839 flops, 24 more than 1.0); port-register clocks, ``clk`` port registers at
most 23.1 ps from the mean arrival against 46.9 ps and ``ring_clk`` 5.5 ps against
500 ps; the floorplan, layer, utilization and SLVT checks (``make flow-check``
against the 1.0 floorplan, SLVT 23.1% of 55,418 cells); and the four-state reset
check on its netlist. On 1.0 (run canon1223) they pass too: 8,815 flops on nine
chains, ``clk`` port registers 24.9 ps from the mean, SLVT 23.2% of 55,262 cells.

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

runs/eco_skip.png (``make eco-image ECO_IMAGE_RUN=canonskip1223``) shows the 97 x 53 um
window that holds the 156 new cells of run canonskip1223, coloured by unit. The 1.0
logic cells and the wires are hidden, since at this scale they cover the new cells;
tap cells and macro outlines stay as landmarks. The ring station's cells gather at
the upper left, the sequencer's just below them, and the scanner's 18 are spread
over the middle and lower part of the window.

Repeatability
-------------

Up to commit 0f2cae3 a rebuild of one commit did not give the same database, so a
clean ``make signoff`` failed ``rebuilt`` against the committed views of both
releases (run ``clean1223``: 1.0 29 passed, 1.1 30 passed, own checks pass, views up
to 5 ps or 1.1% from the committed ones, in the clock-to-output of ``hin_tready``).

Cause. Two clean clones gave identical databases through placement and different
ones after the tree stage. Comparing the two tree databases object by object showed
the same hold cells at the same places under other names and object numbers: the
resizer numbers the cells and nets that it adds in the order in which it visits
endpoints, and among endpoints of equal slack that order follows heap addresses. The
router visits nets in object order, so the routes and the extracted timing then
differed.

What was tried:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - Address randomisation off (``setarch -R``), with a fixed-length link for the
       checkout and a cleared environment
     - Two runs in one folder repeat; two checkouts at different paths, or one more
       environment variable, or another thread count, do not. Reverted (7dd77a6)
   * - The cells and nets that the tree-stage repair adds made again in order of
       place once they are legal (flow/canonical.tcl, commit 0f2cae3): the same
       masters, places, modules and connections, the same names and object numbers,
       each given by place; the global route stage's two repairs the same way
     - Tree stage from one placed database: two stock runs in one folder differ; two
       runs with the change, in checkouts at different paths, write byte-identical
       databases
   * - The whole of ``make signoff`` in two clean clones at different paths
       (runs canon1223 and canon1223b)
     - Byte-identical databases at every stage of 1.0, from synthesis to
       6_final.odb, and identical LEF, SDC, Liberty and netlist views. The SPEF
       views differ in their date line, the GDS views in 952 bytes from the
       library header's date stamp on
   * - The same, with the ECO route's fix (commit 49349e5), for 1.1
     - Byte-identical 1.1 databases at every stage, identical views

Each repair reports what it made again::

    [INFO FLW-0979] tree stage repair: 952 added cells and 952 added nets made again in order of place, 939 cells renamed, 0 ties.
    [INFO FLW-0979] global route stage repair: 23 added cells and 23 added nets made again in order of place, 18 cells renamed, 0 ties.
    [INFO FLW-0979] global route stage repair: 163 added cells and 163 added nets made again in order of place, 157 cells renamed, 0 ties.

A tie of place (two added cells at one place) would leave the order open and is
reported as a warning (FLW-0976); none occurred. The global route stage's pin access
writes its access points in an order that follows its threads. In some pairs of
runs this shows as a few hundred differing bytes of 5_1_grt.odb, a few dozen of
which stay in the later databases; the detailed route computes access points of its
own, and its wires, the DEF and the views came out identical in every pair. Every
repeat was made at 8 threads. In the earlier trials a 4-thread tree stage gave
another database than an 8-thread one, and no repeat at another thread count was
made, so ``NUM_CORES`` stays at its default of 8 for a rebuild to match the views.

The proof is a third clean checkout, of commit c9f4ce9 (the release runs' commit,
with the views and recorded figures committed), at another path and with an empty
build folder: ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` (run ``canonclean1223``,
4,542 s, with CI and a release run beside it) ended:

.. list-table:: Run canonclean1223
   :header-rows: 1

   * - Release
     - Sign-off
     - Own checks
   * - 1.0
     - ``SIGNOFF PASS dardanelle_gbt: 30 passed; not applicable: frozen, antenna,
       levels, faults``, ``rebuilt`` 7 of 7
     - pass
   * - 1.1
     - ``SIGNOFF PASS dardanelle_gbt_skip: 31 passed; not applicable: antenna,
       levels, faults``, ``rebuilt`` 7 of 7
     - pass

Its databases match those of canon1223: byte-identical through the tree stage,
and from the global route stage on they differ in a few bytes (280 of
5_1_grt.odb, 44 of 5_route.odb, 50 of the 1.1 6_final.odb), which by their place
in the file belong to the pin-access data that the global route stage writes in
thread order. The DEF written from each 5_route.odb is identical, and so are the
views, which is what ``rebuilt`` compares.

Earlier ECOs
------------

On run rebuild1223's database, made with the flow before commit 0f2cae3, the same
script gave the same netlist change (run ``skip1223``). Its route kept the near
nets' wires, needed five iterations (markers 1,165, 254, 249, 61, 0) and 10 min 15 s,
and rerouted 401 nets; its timing ECO found nothing to mend (setup +3.9 ps, hold
+5.1 ps at sign-off). ``signoff run signoff/dardanelle_gbt_skip.toml --release``
from commit 1787ec9 ended ``SIGNOFF PASS dardanelle_gbt_skip: 31 passed`` on it, and
1787ec9 held its views. That database cannot be rebuilt from a clean checkout, so
its views are replaced by those of run canonskip1223.

On the machine before this one, the script on run rebuild1222's database (from
commit 2787ca2) gave the same netlist change too. Its route needed seven iterations
(markers 1,351, 251, 226, 66, 1, 1, 0) and 34 minutes beside a sign-off run, wire
length 352,738 um. Its sign-off passed every check of the design; no release run was
made on it.
