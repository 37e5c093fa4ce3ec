Speed grade 1200: the ingress edge
==================================

The ``rec_`` inputs have 542.3 ps of the 833.3 ps cycle outside the block, so about
263 ps remain inside for the port buffer, the wire and the edge register's setup, less
the clock skew against the port budgets' reference register. Their minimum input delay
is zero, so at FF the data must also arrive after that register's clock with hold,
uncertainty and OCV added. In release 1.0 the hold side won: repair put an RVT delay cell
(HB4xp67, 55 ps at FF but 137 ps at SS) on most ``rec_`` bits, and the ingress edge
ended at +3.0 ps of setup at 937.5 ps.

``make speed-ingress`` splits the FF hold need of every ``rec_`` path at the tree stage
into its parts. Skew and OCV are taken from the derated clock latencies of the capturing
register and of the reference register (5% each way, after reconvergence), and the own
delay is the data path without hold cells. Wires are estimated from placement, with
clock wires on M5, before the constraints are read.

Cause
-----

In the trial (run ``trial1200n``, the 1.1 RTL with 1.0's flow at 833.3 ps) the ingress
registers sat on the ungated ``clk_regs`` tree, 24 ps behind the registers' mean clock
arrival at FF and at SS alike (248.6 against 224.7 ps at FF). Their leaves hung 50 to
124 um from their level-3 buffers on bare wire. The reference register sits on a gated
scanner tree and shares only the ``clk`` port with them, so OCV covers both whole paths.

Fix
---

Three steps in the speed grade's tree stage, all in its own hooks:

- ``speed1200/cts_edge.tcl`` feeds the leaves whose registers mostly capture ``rec_``
  one level higher in the tree, moves the other capture registers onto those leaves,
  and puts a repeater halfway along every leaf feed longer than 40 um. The repeaters
  serve the whole die (44 to 67 feeds in the runs so far), because wire-dominated leaf
  delay scales differently with the corner than the rest of the tree.
- The same hook estimates the wires before the constraints are read, as sign-off reads
  its SPEF first. Without that step the flow took the port budgets' reference from the
  tree builder's own estimates, about 20 ps off the register that the analysis took.
- ``speed1200/cts_port_hold.tcl`` re-chooses each hold cell on a ``rec_``, ``hin_`` or
  ``hout_tready`` path after the tree-stage repair. It takes the first of BUFx2 and
  HB1, HB2 and HB4 delay cells in SLVT and LVT that still meets FF hold with the flow's
  10 ps margin. Lower threshold voltage cells slow down less from FF to SS (HB4xp67 in
  SLVT: 38 ps at FF, 77 ps at SS), so the same hold costs less setup.

The record stays registered at the edge, and the RTL of the ingress is unchanged.

Results
-------

.. list-table:: ``rec_`` paths at the tree stage, FF hold and SS setup, mean and worst of 77 ports (ps)
   :header-rows: 1

   * - Part
     - Trial ``trial1200n``
     - With the fix, 1.1 RTL (``trial1200b``)
     - Speed grade RTL (``speed1200``)
   * - Skew against the reference
     - 27.2 / 33.6
     - 12.5 / 21.6
     - 15.7 / 22.6
   * - OCV on the unshared clock path
     - 24.7 / 25.1
     - 24.0 / 24.5
     - 24.3 / 24.6
   * - Hold uncertainty and library hold
     - 8.0 + 5.5
     - 8.0 + 4.9
     - 8.0 + 5.3
   * - Own data delay
     - 16.7 / 12.6
     - 16.7 / 12.6
     - 13.8 / 12.6
   * - Hold need beyond own delay
     - 48.6 / 59.9
     - 32.8 / 41.6
     - 39.5 / 48.2
   * - Hold cells on the path
     - 43.7 / 55.0
     - 38.2 / 49.3
     - 41.4 / 44.7
   * - Setup slack at SS
     - 49.8 / -6.9
     - 52.1 / +15.8
     - 43.6 / +14.8

All 910 hold cells of the trial were RVT HB4xp67. With the fix, 236 of the 329 cells on
port-input paths of ``trial1200b`` were re-chosen (170 of 325 in ``speed1200``).

What is left
------------

- OCV on the unshared clock path is untouched at about 24 ps. The reference register is
  chosen by sign-off among all registers and sits on a gated tree, so the ingress leaves
  cannot share more of its path without moving the whole ungated tree.
- Some hold misses remain at the tree stage in the analysis (worst -7.1 ps in
  ``speed1200``); the route stage's repair and the ECO stage take them with the extracted
  parasitics.
- The figures are placement estimates. The routed and extracted figures are in the
  closure record.
