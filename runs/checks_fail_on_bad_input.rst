The CI checks on bad inputs
===========================

Each check of ``flow-check`` was run once on an input that is wrong on purpose, to see it
fail.

Floorplan check
---------------

A copy of the placed database of the six-lane run was changed by a scratch OpenROAD script: the pin
``rec_tdata[0]`` moved to the east edge (``place_pin ... -force_to_die_boundary``) and the
lowest bank of the left lane column turned from MY to R0 (``setOrient``). The check ran on
that copy with ``make -f flow/flow.mk flow-check CHECK_DB=<copy>`` and exited with 2::

  FAIL: lane banks stand in 2 columns (3)
  FAIL: lanes\[0\].lane_unit/bank/macro has a 2.16 um halo with no row in it
  FAIL: pins on their edges: {rec_tdata[0] (east, not west)}
  flow-check: FAIL

Turning the bank about its origin also moves it out of its column, onto the rows west of
it, so the arrangement and the keep-out fail rather than the orientation alone. The same
copy passed the constraint checks, as it should, and the unchanged database passes all.

Constraint check
----------------

A copy of ``constraints/func.sdc`` named ``scan_out[9]``, a port that does not exist, in
place of ``scan_out[*]`` in the hold exception of the functional mode.
``flow/check_constraints.tcl`` with ``CHECK_MODE`` = func and ``CHECK_SDC`` pointing at the
copy exited with 2::

  [WARNING STA-0366] port 'scan_out[9]' not found.
  [WARNING STA-0473] no valid objects specified for -to.
  FAIL: ... func_bad.sdc (func) gives warnings or errors, such as a name that matches nothing

The flow's own logs are searched for the same ``STA-0`` warnings, so a constraint that
matches nothing fails ``flow-check`` whether it shows while the flow reads the SDC or in the
check.

Scan fault-site count
---------------------

``make scan-faults`` (scripts/scan_faults.tcl) counts the stuck-at fault sites on the
flip-flops left off the scan chains. On the placed database of variant ``stub``, the
throwaway top of runs/stub_detail_place_stall.rst, whose netlist has no reset
synchronizer, it exited with 2::

  scan_faults: FAIL, no reset synchronizer flop in .../stub/3_place.odb
  scan_faults: FAIL, see build/scan/scan_faults.log

On the release database it lists the seven synchronizer stages and ends::

  scan_faults: fault sites 398432, on the flops off the chains and their own drivers 114 (0.0286%)

Eco stage's slew step
---------------------

The ``check`` step of flow/eco_slew.tcl stops the eco stage when hold through a cell that
the slew step swapped falls under its margin at FF. It ran on the 1.0 final database of the
mended RTL before the step existed (run mend1224b), after a ``mend`` session with sign-off's
SS parasitics had swapped ``hold5046`` to SLVT and ``hold4961`` to LVT, with sign-off's FF
parasitics. With the margin at its 3 ps it passed (54.3 and 58.5 ps through the two cells);
with ``ECO_SLEW_HOLD_MARGIN=55`` it exited with 2::

  [INFO FLW-0984] hold through hold4961: 58.5 ps
  [INFO FLW-0984] hold through hold5046: 54.3 ps
  Error: eco_slew.tcl, 97 Hold through slew swaps under 55 ps in func at the fast corner: hold5046
