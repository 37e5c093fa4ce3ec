Core reset at a node's end
==========================

A core reset that fell in the two ring cycles after a node's acknowledge could
hand the tree builder cleared splits as the node's results. The station copies
the results when its synchronized acknowledge is high, but the core reset
cleared the scanner's best splits and ``record_error`` within two ``clk`` edges,
while the acknowledge already in the synchronizer was still to be seen. The
first ``STATUS`` read with ``busy`` clear then showed ``done`` set and
``core_reset`` clear, and ``CHILD_SPLIT`` and ``SIBLING_SPLIT`` read 0. A
builder that follows the interface turns both children into leaves and never
runs the node again. ``core_reset`` came one ring cycle later, because the
synchronized ready level falls one cycle behind the acknowledge.

Fix
---

The core now keeps the best splits and ``record_error`` through a core reset,
as it already kept the totals and ``parent_error``. The splits are cleared at
the next scan's start and ``record_error`` at the next node's start (commit
a46824e, rtl/gbt_scanner.sv and rtl/gbt_ingress.sv). A copy that races the reset
is then the node's own. The core takes no new start until it has seen the
request low, so the station cannot take these results for a later node. The
same two lines reach release 1.1 and the speed grade through their patched
copies of rtl/, whose patches apply unchanged.

Testbench
---------

tests/reset_race_tb.sv runs the node once on each build side without a reset
to learn its own results, then sweeps ``rst_n`` (low for 20 ``clk`` cycles)
one ``clk`` period at a time from 40 ns before to 20 ns after the ring edge
that copied the results. The records carry no ``rec_tlast`` and a short parent
goes ahead of the real one, so both error bits are set in the node's own
results. At the first ``STATUS`` read with ``busy`` clear, ``done`` clear must
come with zeros in every result register, and ``done`` set with the node's own
splits, gains, totals and error bits. After each trial ``core_reset`` must
show, and a node on the other build side must end with its own results.

.. list-table:: First read with busy clear over the sweep (Verilator)
   :header-rows: 1

   * - RTL
     - Resets
     - Done clear
     - Own results
     - Faults
     - Verdict
   * - 1.0 and 1.1 before the fix
     - 66
     - 21
     - 23
     - 22
     - BENCH FAIL, first at -20.391 ns: STATUS 0x24 (own 0x36), 4 of 8 registers differ
   * - 1.0 and 1.1 after the fix
     - 66
     - 21
     - 45
     - 0
     - BENCH PASS
   * - Speed grade before the fix
     - 75
     - 25
     - 26
     - 24
     - BENCH FAIL, first at -19.859 ns: STATUS 0x24 (own 0x36)
   * - Speed grade after the fix
     - 75
     - 25
     - 50
     - 0
     - BENCH PASS

The bench was also seen to fail on scratch copies of the 1.0 RTL: the splits
kept but ``record_error`` still cleared, ``record_error`` kept but the splits
cleared, the sibling split alone cleared, ``parent_error`` cleared by the core
reset, and sweep windows that miss the early or the late outcome. Icarus gives
the same lines in 8 to 11 minutes a run.

Not covered: every trial starts from one phase of ``clk`` against
``ring_clk``, and only the reset moves against it. The bench keeps
``hout_tready`` high, so it never makes a core reset drop a ``hout`` beat after
``busy`` has cleared, and the skip masks stay at zero. The bench is not run in
gate-level simulation.

Mutants
-------

The scanner's clock-gate enable without its core reset term (mutant 103 in 1.0
and 1.1, 101 in the speed grade) is a survivor again. The bench caught it only
because a reset while the scanner idled used to clear the splits, which the
core now keeps. ``make ci-function``, ``skip-ci-function`` and
``speed-ci-function`` pass with it as the one control survivor, 95% of control
mutants by the design's own bench.

Layout
------

Each release's layout was rebuilt from the mended RTL at 8 threads. Runs mend1224 (1.0)
and mend1200 (speed grade) went through synthesis, tree, route and fill without trouble.
The eco stage then added delay cells for hold in ``shift`` and stopped in their route
into the existing wiring (the near scope of flow/eco_route.tcl).

.. list-table:: Eco stage before the delay cells' route (SS for setup, FF for hold)
   :header-rows: 1

   * - Run
     - ``func`` setup after swaps
     - ``func`` hold after swaps
     - ``shift`` hold before delay cells
     - Delay cells
     - Near-scope route
   * - mend1224 (1.0)
     - +15.4 ps
     - +5.4 ps
     - -2.2 ps at ``hist_port/parent_data[236]`` SI, from the ``scan_in[2]`` buffer
     - 1
     - DRT-1231 on ``scanner/gain/right_divide/stage[2].carry_q[17]`` SE
   * - mend1200 (speed grade)
     - +4.0 ps
     - +4.9 ps
     - -22.1 ps at ``hist_port/hout_tdata[220]`` SI
     - 3
     - DRT-1231 on ``hist_port/hout_tdata[47]`` SE

Both stops name a scan-enable pin 55 to 80 um from the nearest new cell:

::

   [ERROR DRT-1231] Pin scanner/gain/right_divide/stage\[2\].carry_q\[17\]$_DFF_P_/SE does not have access point

The pin's net (51 pins, a branch of the scan-enable tree) is not one that the
ECO changes. With only the two changed nets given guides, and every other net kept
as routed, the router stopped on the same pin, so rerouting the nets near the
new cell is not what exposes it. With ``-no_pin_access`` the router refused the
new cells' nets (DRT-0218, guide not connected). The router's pin access in the
ECO session finds no access point for that pin, and a net that it rips up
near a marker then cannot reach it.

Route from scratch
~~~~~~~~~~~~~~~~~~

A trial routed the whole 1.0 eco database afresh, every signal net from a new global
route, with the delay cell in place, and ended with 0 markers. The eco stage now does so
when the near scope stops with DRT-1231 (scope all, commit b2fe097); placement, grid and
cells stay as they are. In the rebuild, run mend1224b, this route took 27 minutes at 8
threads, and its database was byte for byte the trial's.

Sign-off of that database (``--record``) then failed ``electrical`` on two nets, each a
hold cell (``hold5046`` and ``hold4961``, HB4xp67 RVT, placed by the tree stage's repair)
driving one scan input 53 um away: 370 and 344 ps at SS against Liberty's 320 ps. The
rerouted net of ``hold5046`` carries 15.2 fF of wire. The eco stage now ends with a slew step
(flow/eco_slew.tcl, commit 488f9d9): on a new extraction the driver of each pin over
300 ps takes the next faster flavour, and hold through each swapped cell is checked at
FF. In mend1224b it swapped ``hold5046`` to SLVT and ``hold4961`` to LVT, with 54.3 and
58.5 ps of FF hold left through them.

The speed grade's route from scratch (run mend1200b) left func setup at -4.8 ps at SS
and hold at -3.2 ps at FF in the flow's sessions. Its eco stage now runs the swaps again
on the extraction of its own route before the slew step (speed1200/eco_routed.tcl,
commit 0389a36); swaps change no wire.

Its sign-off (run mend1200d) then failed port skew alone: the whole reroute had moved
the clock wires, and 46 of 878 port registers sat more than 41.7 ps ahead of the mean
arrival, ``hist_port/hout_valid`` by 49.5 ps at SS. The flow's extraction of that route
read the same 49.5 ps. The leaves above the earliest were already RVT, from the eco
stage's first step, so the routed sessions now start with a clock step
(speed1200/eco_port_clocks.tcl, step ``ports``, commit 754b171): for the port register
furthest ahead, the lowest LVT or SLVT buffer on its clock path whose subtree drives no
macro and no port register more than 15 ps late takes the slower flavour, until none is
more than 36 ps ahead or none has such a buffer. Step ``first`` is unchanged, so the
route before it repeats.

Results
~~~~~~~

.. list-table:: Rebuilds of the mended RTL at 8 threads (sign-off at SS unless named)
   :header-rows: 1

   * - Run
     - Eco stage
     - Sign-off
     - Setup
     - Hold
   * - mend1224b (1.0, b2fe097)
     - near scope stopped (DRT-1231), whole reroute 0 markers in 27 min
     - ``--record``: FAIL, ``electrical`` (slew of two hold cells' nets)
     - +11.2 ps
     - +2.0 ps (shift)
   * - mend1224c (1.0, 488f9d9)
     - as mend1224b, then the slew step: 2 swaps, FF hold through them 54.3 and 58.5 ps
     - ``--record`` from the files of 60ee0a5: SIGNOFF PASS, 29 passed
     - +11.2 ps
     - +2.0 ps (shift), +2.7 ps at FF
   * - mendskip1224 (1.1 on mend1224c)
     - functional ECO's near-scope route stopped (DRT-1231 on ``ingress/sibling_gradient[14]`` SI), whole reroute 0 markers in 15 min; 2 delay cells routed in the near scope
     - ``--record`` from the files of 7868bcc: SIGNOFF PASS, 30 passed; ``frozen``: 0 cells moved, 22,873 nets rerouted
     - +9.7 ps
     - +1.7 ps (shift), +3.7 ps at FF
   * - mend1200b (speed grade, b2fe097)
     - near scope stopped, whole reroute 0 markers in 29 min; the flow's sessions then read func setup -4.8 ps at SS and hold -3.2 ps at FF
     - not run
     -
     -
   * - mend1200c (speed grade, 0389a36)
     - as mend1200b, then the swaps again: setup +3.3 ps, FF hold -0.03 ps at ``lanes[3].lane_unit/address_bin[0]`` SI, whose launching flop was already RVT
     - not run
     -
     -
   * - mend1200d (speed grade, c9ca788)
     - as mend1200c, with the capture step (six ``address_bin`` flops to RVT); the first attempt at 4168f8c stopped in the wrapper's first repair session (a top-level ``return``), fixed at c9ca788
     - ``--record`` (not committed): FAIL, ``clocks``: ``port_skew`` 49.5 ps at SS, 43.4 ps at TT (limit 41.7 ps), 46 of 878 port registers over
     - +3.3 ps
     - +2.4 ps
   * - mend1200e (speed grade, 754b171)
     - as mend1200d up to the route, whose database was the same; the clock step swapped nine buffers (``clkbuf_3_6__f``, ``3_1__f`` and ``3_2__f``, four leaves, two repeaters) and left 39.0 ps in the flow's extraction
     - ``--record`` (committed at e52fbdd): SIGNOFF PASS, 30 passed; ``port_skew`` 39.0 ps at SS, 37.2 ps at TT, 36.1 ps at FF; ``--release`` from a clean worktree of e52fbdd: SIGNOFF PASS, 31 passed
     - +8.3 ps
     - +3.0 ps at FF

The whole reroute repeats: mend1224b's eco database was byte for byte that of the
earlier trial, and 1.0's views from mend1224b and mend1224c are the same files.

All three releases now have a signed-off database of the mended RTL: 1.0 on run
mend1224c, 1.1 on run mendskip1224 and the speed grade on run mend1200e.

``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` from an empty build folder (run clean1225,
a clean clone of 754b171 brought to e52fbdd before its first sign-off run) rebuilt 1.0
and 1.1 byte for byte and signed both off, then was stopped in the speed grade's eco
stage for time. The speed grade's route in it wrote the same DEF as mend1200e's.
