Power grid of speed grade 1200
==============================

Speed grade 1200 keeps release 1.0's grid and adds metal on the two layers that carry
nothing else. M8 gets a second pair of straps halfway between each two of 1.0's, so its
pitch drops from 14.4 to 7.2 um. M9 keeps all 24 straps of 1.0, so every bump of the
chip's 50 um plan lands where it did, and gets five more over the lane strip, one in the
6 um gap after each lane pair. The two gaps over the lane columns take ``VDD`` and lie
under the columns' ``VDD`` bumps, and the three over the lane channel take ``VSS``. New
straps are 1.6 um wide, like 1.0's, and sit 2.2 um from their neighbours on M9 and
2.4 um on M8. Everything from M1 to M7 is exactly as in 1.0. The grid is
``speed1200/pdn.tcl``, which sources ``flow/pdn.tcl`` and adds the straps, and the flow
reads it through ``PDN_TCL`` in ``speed1200/config.mk``.

Release 1.0's grid at 833.3 ps
------------------------------

We judged release 1.1's final database (the speed grade's function on 1.0's grid) with
the speed grade's configuration, which runs the workload at 833.3 ps and takes the SRAM
estimates of 2.25 and 6.75 mW::

    signoff run signoff/dardanelle_gbt_1200.toml --only power,ir --out build/signoff/ir-before -D variant=skip -j 4

    PASS  power        4 of 4 items passed, 86 s
    PASS  ir           2 of 2 items passed, 158 s
            note: static, with ideal supplies: VDD at the 120 points of power.sources; VSS at the 120 points of power.sources
    drop/VDD  2.1429 % (at most 3), 15 mV at lanes[1].lane_unit/bank/macro (16.276, 51.648)
    drop/VSS  2.978 % (at most 3), 20.8 mV at lanes[1].lane_unit/bank/macro (16.276, 51.264)

Total power is 80.79 mW, up from 72.1 mW at 937.5 ps, and ``VSS`` passes with 0.02% to
spare, as the plan expected. Both rails are worst at the middle bank of the left lane
column, halfway between two bump rows. The map (``grid_1200_before.png``, ``VDD`` left,
``VSS`` right) shows a ``VSS`` band along the whole west side, from the die edge through
the left lane column into the lane channel. The nearest ``VSS`` bumps are at x = 37.5 um,
21 um east of the worst pin, while the ``VDD`` bumps at x = 12.5 um sit right over the
column, which is why ``VSS`` is the worse rail.

The map points at the horizontal path from the bump columns out to the west side, which
M8 carries: the drop grows along x away from the ``VSS`` bump column and is flat along y
between bump rows.

Fix
---

M8 was the first change. The layer's maximum width is 2.0 um, so its straps can't be
widened much, and a second pair per pitch doubles it instead. The M9 gaps over the lane
strip then take one more strap each: ``VDD`` over the two lane columns, under their
``VDD`` bumps, and ``VSS`` over the lane channel. A 2.8 um strap in the M9 gaps was tried
too, and pdngen left it out without a message, so the new straps keep 1.0's 1.6 um.
Other arrangements were solved outside sign-off on copies of the database while the grid
was chosen. Those figures are not recorded here, since only sign-off's runs below count.

The new ``VDD`` straps at x = 19.1 and 62.3 um and the ``VSS`` straps at x = 29.9 and
40.7 um fall under bumps, so each supply now has 168 feed points instead of 120. They
are in ``signoff/power_sources_1200.toml``, written by ``make speed-power-sources`` from
a floorplan of the speed grade with the new grid
(``make speed STAGE=floorplan SPEED_VARIANT=gridtry SPEED_TRIAL=1``, on the 1.1 RTL; the
grid depends only on the floorplan). The speed grade's configuration includes that file,
and ``signoff/power_sources.toml`` stays as it is for releases 1.0 and 1.1. The M8 and M9
straps of that floorplan are the same, shape for shape, as those of the copy below.

The new grid on release 1.1's database
--------------------------------------

No routed database of the speed grade exists yet. ``make speed-grid-ir`` copies release
1.1's final database, removes its supply wiring and pins, runs ``speed1200/pdn.tcl`` on
it (``scripts/regrid.tcl``), and judges the copy as variant ``gridswap``. This is a 1.1
database with the speed grade's grid, not a speed-grade database, so its cells, wires
and activity are release 1.1's. The script stops if any supply shape up to M7 changes
(71,572 shapes, all equal) or if an M9 strap of 1.0 is missing (24 of 24 kept, 29 in
all). Both stops were seen to fire, with an extra M7 strap set (``FLW-0991``, 72,076
shapes after) and with 1.0's east M9 pairs moved by 1 um (``FLW-0992``).

::

    PASS  power        4 of 4 items passed, 90 s
    PASS  ir           2 of 2 items passed, 166 s
            note: static, with ideal supplies: VDD at the 168 points of power.sources; VSS at the 168 points of power.sources
    drop/VDD  1.295 % (at most 3), 9.06 mV at lanes[1].lane_unit/bank/macro (16.276, 51.648)
    drop/VSS  1.8024 % (at most 3), 12.6 mV at lanes[1].lane_unit/bank/macro (16.276, 51.264)

A second ``make speed-grid-ir`` gave the same drops and the same ``VSS`` voltage file.
``signoff run signoff/dardanelle_gbt_1200.toml --only grid -D variant=gridswap`` passed
7 of 7 (each supply in one piece and fed from outside).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 grid (1.1 database)
     - Speed grade grid (1.1 database copy)
   * - Total power at 833.3 ps
     - 80.79 mW
     - 80.79 mW
   * - ``VDD`` worst drop
     - 2.14% (15.0 mV)
     - 1.30% (9.06 mV)
   * - ``VSS`` worst drop
     - 2.98% (20.8 mV)
     - 1.80% (12.6 mV)
   * - Where
     - lane 1 bank, both rails
     - lane 1 bank, both rails
   * - Feed points per supply
     - 120
     - 168

The map (``grid_1200_after.png``, same scale, blue is 0 and red 21 mV) keeps the same
shape with the west band much weaker. The maps are written by ``scripts/ir_map.py`` from
each run's ``ir/`` folder.

Not checked
-----------

- DRC and LVS of the new straps were not run on anything. The copy has no GDS, and the
  floorplan run stops before one. The new straps use 1.0's widths, via rules and cut
  pitches (0.078 um for M6 to M7, 0.114 um for M8 to M9), which passed DRC in 1.0, but
  the denser M8 is first checked by DRC in the speed grade's first full run.
- Timing with the new grid was not analysed. M8 at twice the density adds coupling
  capacitance to the M7 signal wires below it. Total power moved by 0.002 mW between the
  two runs.
- The figures are estimates. The SRAM power is the specification's estimate, the
  activity comes from a zero-delay run, and cells and wires are release 1.1's, not the
  speed grade's own.
- Current density was not judged, as ASAP7 gives no limits.
- The ``ir-before`` command above used ``signoff/power_sources.toml``. The speed grade's
  configuration now includes the new feed points, so repeating it on the 1.1 database
  needs the old include back.
- The integration notes describe the speed grade's grid in their section on it.
