Release 1.1: the skip-mask ECO on the 1.0 layout
================================================

Release 1.1 adds ``CHILD_SKIP`` and ``SIBLING_SKIP`` to the ring station, a copy of
both in the sequencer, and the skip term at the gain pipeline's input tag. It is made
by eco/skip/functional.tcl on the routed and signed-off 1.0 database (variant
``base``, ``6_final.odb``), then routed by flow/eco_route.tcl with the cell list that
the ECO writes, and finished by the ECO and final stages of the 1.0 flow
(``make skip-final``, variant ``skip``). The patched RTL is synthesised on its own
(``make skip-synth``), and ``equiv`` compares the ECO's netlist with that synthesis.

The 1.0 database of these runs is not the release database. The machine of the
release run was replaced, so ``make final`` rebuilt 1.0 from commit 2787ca2 with an
empty build folder (run ``rebuild1222``). Its sign-off is recorded in runs/table.csv.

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

The router's own counts are in the results below.

.. list-table:: Router markers after each iteration of the ECO's detailed route
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - Markers
     - 1,351
     - 251
     - 226
     - 66
     - 1
     - 1
     - 0

The route ended with no marker and every net routed, which the script checks before
it places the fill again (the DRC report 5_3_functional_route_drc.rpt holds no
violation). The total wire length went from 350,150 um to 352,738 um (+0.7%).
Each iteration rips up the regions around its markers, so the count after
iteration 0 (1,351) is the first pass of the 9,067 guided nets through the changed
regions, not a count of faults left in the 1.0 wiring.

Runtime
-------

The functional script took about a minute, the global route 5 minutes 21 seconds and
the detailed route 34 minutes on 8 threads, beside a sign-off run of 1.0 on 6
threads. The full 1.0 flow of run ``rebuild1222`` took 1 hour 58 minutes from
synthesis to the final report, 70 minutes of it in the detailed route, with other
jobs on the machine.

Sign-off
--------

``signoff run signoff/dardanelle_gbt_skip.toml`` on the 1.1 final database ended
``SIGNOFF FAIL dardanelle_gbt_skip: 29 passed; failed: rebuilt, record``. Every
check of the design passed, ``frozen`` among them (5 of 5, ports, placement, pins,
pin order and outline against the 1.0 final database), with these figures:
cells_added 156, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted
385. ``equiv`` compared the ECO's netlist with the patched RTL's own synthesis.
The two failures are not faults of the layout. ``rebuilt`` ran before
handoff/1.1 existed, and passed 7 of 7 once the 1.1 views were committed
(``--only lock,rebuilt``). ``record`` needs a row of dardanelle_gbt_skip in
runs/signoff.csv, which only a run with ``--record`` writes, and that run, the
``--release`` run and the port-register clock check on this database were not
made. The own checks made on it pass: scan shift through all nine chains (8,839
flops, 24 more than 1.0), the floorplan, layer, utilization and SLVT checks
(``make flow-check`` against the 1.0 floorplan), and the four-state reset check on
its netlist.

.. list-table:: Worst slack in ps, sign-off, 1.0 (run rebuild1222) and 1.1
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
     - 3.0
     - 3.1
     - 111.0
     - 109.5
     - 162.9
     - 163.1
   * - hold
     - func
     - 5.8
     - 5.9
     - 8.3
     - 8.4
     - 5.1
     - 5.1
   * - setup
     - shift
     - 658.6
     - 658.5
     - 747.5
     - 747.5
     - 797.0
     - 796.9
   * - hold
     - shift
     - 5.8
     - 5.9
     - 8.3
     - 8.4
     - 5.1
     - 5.1

Other figures, 1.0 against 1.1: synthesized cells 53,786 and 54,234, cell area
8,141.5 and 8,163.2 um2, wire length 350,150 and 352,740 um, power 72.05 and
72.08 mW. The ECO stage after the route found nothing to mend (no swap, no delay
cell).

The picture runs/eco_skip.png (``make eco-image``) shows the 97 x 53 um window
that holds the new cells, but the wires on M2 to M4 cover the cell colours at
that scale, so it does not yet show the cells clearly.
