Dardanelle-GBT integration notes
================================

Dardanelle-GBT is a flat ASAP7 block with ten SRAM macros inside. It takes
records from the column-store DMA on its west edge, exchanges histograms with
the histogram cache on its east edge, and sits on the register ring on its
north edge. The hand-off views are the GDS, the LEF, Liberty at SS and FF, the
netlist with SPEF, and the SDC of each mode.

Streams after a core reset
--------------------------

A reset of the core alone (``rst_n``) abandons the node in progress and
empties both parent slots. The DMA must flush the rest of that node's record
stream, and the histogram cache must flush the rest of any parent it was
sending on ``hin``. Neither is taken for the next node: the block accepts
records only after a new start, and exactly the new count of them, and a
parent only from its first beat. The tree builder sees ``core_reset`` in
``STATUS`` and starts the node again.

The cache must have dropped the rest of a parent cut off by a core reset
before ``hin_tready`` rises again, which is 128 cycles after the reset ends
(the lane clear). Beats offered after that are taken as a new parent from its
first beat.

Cache ordering
--------------

The histogram cache must accept ``hout`` beats without waiting for ``hin`` to
be taken. A scan can stall on ``hout_tready`` while ``hin_tready`` is low,
because the parent buffer fills behind the scan's reads, so a cache that
waits for ``hin`` before taking ``hout`` deadlocks the block.

Register ring
-------------

The block answers ring station 1. The tree builder writes ``COUNT``,
``LAMBDA`` and ``MIN_HESSIAN``, then ``CONTROL`` with the start bit, and polls
``STATUS`` until ``busy`` clears. A refused write (kind 3) changes nothing,
and the builder repeats it once ``busy`` has cleared. ``MIN_HESSIAN`` of 1 or
more keeps both sides of every split weighted.

Power feed
----------

The static IR drop was judged with bumps every 50 um for each supply (VSS
offset by half a pitch), each modelled as a 16 um pad over the M9 straps. At
that pitch the drop on the routed database is 2.66% of the supply at 72.2 mW,
against the specification's 3% (runs/pass1.rst). The chip's bump map must
give the block a pitch of 50 um or finer for each supply. The figure rests on
the SRAM power estimates of the specification.
