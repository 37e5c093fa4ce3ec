ECO delay cells on the routed database
======================================

The ECO stage ended with threshold-voltage swaps alone, because the first attempt at delay
cells on the routed database had failed (runs/closure.rst). This record covers the
attempts that followed, on copies of the release database (variant ``base``, commit
77f896e), and the stage steps that came of them: flow/eco_cells.tcl and
flow/eco_route.tcl. Each trial inserted ``HB1xp67_ASAP7_75t_R`` delay cells at the worst
hold endpoints of ``func`` at FF, placed them with ``insert_buffer -location`` at the
endpoint pin and ``detailed_placement``, and ran ``detailed_route`` with 8 threads.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Trial
     - Set-up of the detailed route
     - Result
   * - 1, earlier
     - reloaded database, every net's guides and wires kept
     - 621,725 markers halfway through the first iteration; stopped
   * - 2
     - 40 cells; ``global_route -start_incremental`` before the edits and
       ``-end_incremental`` after; every net's guides kept; other cells free to move
     - 163 markers after iteration 0, 88 after iteration 1, then
       ``[ERROR DRT-1231] Pin scanner/gain/left_square/exponent_q\[1\]$_DFF_P_/SI does
       not have access point``
   * - 3
     - as 2, every other cell ``LOCKED`` for the legalization, and guides kept only on
       the 80 changed nets
     - 157 markers after iteration 0, the same DRT-1231 in iteration 2
   * - 4
     - as 3, and the tree's non-default rules taken off the 32 clock nets
     - 74 markers after iteration 0, 2 from iteration 5 to 32, 38 at the end of
       iteration 64; not clean
   * - 5
     - as 4, and guides kept also on the 9,905 nets whose guides pass within 5 um of a
       new cell
     - 69, 5, 9, then 0 markers after four iterations; 891 s

Causes, read from the router's marker file after iteration 1 of trial 3 (88 markers): 83
were ``Metal Spacing`` on clock nets with the tree's double-spacing rule (``CTS_NDR_0``),
74 of them against the M1 and M2 power rails and 9 against neighbouring cells and nets,
on wires that the flow's own route had left; the router ripped up those regions and with them the untouched neighbours, such
as the SI pin above, which had no guide left to route with (trial 3) or no access point
beside the clock buffer ``clkbuf_2_1_0_scanner/scan_clk`` (trial 2). With the rules
taken off, the markers that stayed (trial 4: 21 ``Lef58EolKeepOut``, 8 shorts, 5
spacing, 4 end-of-line) lay between new wires and untouched nets in the ring unit,
where 20 of the 40 cells stood, and the untouched nets could not move without guides.
Trial 5 gave them their guides back.

Trial 5 changed the geometry of 43 nets: the 40 nets that the cells split and three
neighbours in the ring unit. The wiring of the other 56,130 nets was the same as in the
release database, as a comparison of the two DEF files' routing statements showed (the
``TAPER`` keyword, which goes with the removed rules, aside). Extracted again
(flow/eco_extract.tcl) and timed one mode and corner a session (flow/eco.tcl survey):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Release database
     - Trial 5
   * - func, SS
     - setup +3.0 ps, hold +5.8 ps
     - setup +3.0 ps, hold +7.3 ps
   * - func, FF
     - hold +5.1 ps
     - hold +8.7 ps
   * - shift, SS
     - setup +474.5 ps, hold +5.8 ps
     - setup +474.5 ps, hold +7.3 ps
   * - shift, FF
     - hold +5.1 ps
     - hold +8.7 ps

The stage steps
---------------

``make eco`` now runs, after the six swap sessions, one flow/eco_cells.tcl session for
each mode and corner and then flow/eco_route.tcl:

- flow/eco_cells.tcl puts one ``HB1xp67`` ahead of each endpoint whose hold is under
  ``ECO_HOLD_TARGET`` (by default the swaps' margin of 3 ps), where the mode's slow
  session found at least 100 ps of setup (the cell adds about 25 to 35 ps at SS); the
  rest are reported and left to sign-off. Every other cell is locked while the new ones
  are legalized.
- flow/eco_route.tcl removes the old wires of the changed nets, routes the block
  globally again (the incremental mode does not see cells that an earlier session
  inserted: their nets got no guide), clears the guides of every net that is neither
  changed nor within 5 um of a new cell, takes the non-default rules off, and runs the
  detailed route. It fails when the router leaves a marker or a net unrouted.
- Without a cell, both steps copy their input. On the release's routed database
  (variant ``ecov``, the stage's sessions run one by one with the commands of
  flow/flow.mk) the stage then wrote a 6_1_fill.odb identical to the release's, byte for byte (MD5
  262668bc2fad80398c038b004a06af12), so the release database is what the stage
  builds today.

Run ecov8: the steps with a hold target of 8 ps
-----------------------------------------------

On the release's routed database (variant ``ecov8``, the stage's sessions run one by one
with ``ECO_HOLD_TARGET=8``), the swaps did as in the release, and the cell sessions put
12 cells in ``func`` at FF, 2 in ``func`` at SS and 1 in ``shift`` at FF, none left
without one for lack of setup. The route session reported
``15 delay cells, 30 changed nets, 4085 nets with guides, 32 non-default rules taken
off``; the router ended with 20 markers after iteration 0 and none after iteration 1,
in 11 minutes 19 seconds (peak 21.4 GB). The routing of 15 nets changed, 15 nets are
new, and the other 56,158 nets are as in the release database.

Extracted again and timed one mode and corner a session (flow/eco.tcl survey), ecov8 had
hold +8.1 ps at FF and +8.2 ps at SS in both modes and setup +3.0 ps at SS, as before.
The whole sign-off run on it (``signoff run signoff/dardanelle_gbt.toml -D variant=ecov8
--out build/signoff/ecov8 -j 8``, 12.5 minutes) ended::

   PASS  slack        42 of 42 items passed, 122 s
   PASS  lvs          7 of 7 items passed, 187 s
   PASS  routing      6 of 6 items passed, 444 s
   PASS  drc          3 of 3 items passed, 695 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS dardanelle_gbt: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release database
     - ecov8
   * - Setup, func, SS
     - +3.0 ps
     - +3.0 ps (``rec_tdata[10]`` to ``ingress/record_bins[10]``)
   * - Hold, FF / TT / SS
     - +5.1 / +8.3 / +5.8 ps
     - +8.1 / +9.1 / +8.2 ps
   * - Cells placed
     - 55,262
     - 55,277
   * - Power, workload, TT
     - 72.1 mW
     - 72.1 mW
   * - Static IR drop
     - 2.66%
     - 2.66%
   * - Port registers from the mean, clock slew
     - 24.9 ps, 33.6 ps
     - 24.9 ps, 33.6 ps

The project's own checks on ecov8's final database passed: ``make own-checks
FLOW_VARIANT=ecov8 SIGNOFF_OUT=build/signoff/ecov8`` gave ``scan_shift: pass``,
``port_clocks: pass`` and ``xcheck: pass``, and its ``flow-check`` stopped with ``no
database``, since ecov8 has no floorplan database of its own; run again with the release's
(``CHECK_FLOORPLAN_DB``), it gave ``flow-check: PASS`` with SLVT at 23.2% of 55,277 cells.

ecov8 is not the release: release 1.0 stays the database that ``make signoff`` built with
the stage's default target, and no views were written from ecov8. A later release that
wants 8 ps of hold margin, for a top that times the block flat, builds with
``FLOW_EXTRA_VARS=ECO_HOLD_TARGET=8``.
