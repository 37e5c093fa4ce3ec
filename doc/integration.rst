Dardanelle-GBT integration notes
================================

Dardanelle-GBT is handed to the chip as one flat ASAP7 hard macro,
``dardanelle_gbt``, with eight SRAM macros inside. It takes records from the
column-store DMA on its west edge, exchanges histograms with the histogram
cache on its east edge, and sits on the register ring on its north edge, where
the ring's clock and reset enter too. The core clock, the core reset and the
scan pins are on the south edge. Signals use M1 to M7 and the power grid M8
and M9, so the chip routes nothing across the block. The hand-off views are
the GDS, the LEF, Liberty at SS and FF, the netlist with SPEF, and the SDC of
each mode.

Most figures here come from the first 1.0 release run, variant ``base`` built by
``make signoff`` at commit 77f896e (RTL of da430a9), which ended SIGNOFF PASS
(runs/release.rst). Every figure that depends on a run names it. The hand-off views
of the releases now come from the databases built from the mended RTL (runs
mend1224c, mendskip1224 and, for the speed grade, mend1200e; doc/release.rst); pins, outline and
floorplan are the same, and the clock figures below are those of run mend1224c.

Pins
----

The pins are placed by flow/pins.tcl in bit order on the routing tracks of
each edge's layer: M4 on the west and east edges and M5 on the north and
south edges. Every pin is 0.024 um wide and reaches 0.2 um into the die. The
port list and its clocks are in the Ports section of the Dardanelle-GBT
interface document.

The table below is copied from the output of scripts/pin_map.tcl
(``make pin-map``) on the final database of the release run. The die is
200.664 x 143.910 um. Positions are pin centres in um, measured along the west
and east edges from the die's bottom edge, and along the north and south edges
from its left edge. A bus runs from its bit 0 to its highest bit.

.. list-table:: Signal pins by edge
   :header-rows: 1

   * - Edge
     - Group
     - Bits
     - Layer
     - Pitch (um)
     - From, to (um)
   * - west
     - ``rec_tdata[127:0]``
     - 128
     - M4
     - 0.192
     - 59.484 to 83.868
   * - west
     - ``rec_tvalid``
     - 1
     - M4
     - -
     - 84.060
   * - west
     - ``rec_tlast``
     - 1
     - M4
     - -
     - 84.252
   * - west
     - ``rec_tready``
     - 1
     - M4
     - -
     - 84.444
   * - east
     - ``hin_tdata[255:0]``
     - 256
     - M4
     - 0.240
     - 4.092 to 65.292
   * - east
     - ``hin_tvalid``
     - 1
     - M4
     - -
     - 65.532
   * - east
     - ``hin_tlast``
     - 1
     - M4
     - -
     - 65.772
   * - east
     - ``hin_tready``
     - 1
     - M4
     - -
     - 66.012
   * - east
     - ``hout_tdata[255:0]``
     - 256
     - M4
     - 0.240
     - 73.980 to 135.180
   * - east
     - ``hout_tuser[1:0]``
     - 2
     - M4
     - 0.240
     - 135.420 to 135.660
   * - east
     - ``hout_tvalid``
     - 1
     - M4
     - -
     - 135.900
   * - east
     - ``hout_tlast``
     - 1
     - M4
     - -
     - 136.140
   * - east
     - ``hout_tready``
     - 1
     - M4
     - -
     - 136.380
   * - north
     - ``ring_in_data[47:0]``
     - 48
     - M5
     - 0.192
     - 90.732 to 99.756
   * - north
     - ``ring_in_valid``
     - 1
     - M5
     - -
     - 99.948
   * - north
     - ``ring_clk``
     - 1
     - M5
     - -
     - 100.140
   * - north
     - ``ring_rst_n``
     - 1
     - M5
     - -
     - 100.332
   * - north
     - ``ring_out_valid``
     - 1
     - M5
     - -
     - 100.524
   * - north
     - ``ring_out_data[47:0]``
     - 48
     - M5
     - 0.192
     - 100.716 to 109.740
   * - south
     - ``scan_in[8:0]``
     - 9
     - M5
     - 0.384
     - 111.132 to 114.204
   * - south
     - ``scan_en``
     - 1
     - M5
     - -
     - 114.588
   * - south
     - ``clk``
     - 1
     - M5
     - -
     - 114.972
   * - south
     - ``rst_n``
     - 1
     - M5
     - -
     - 115.356
   * - south
     - ``scan_out[8:0]``
     - 9
     - M5
     - 0.384
     - 115.740 to 118.812

The timing budgets at the pins are those of constraints/func.sdc and
constraints/shift.sdc. Each external delay counts from the mean clock arrival
at the block's registers (see `Clocks`_), and the block keeps the rest of the
cycle less 28 ps of setup uncertainty. The minimum external delay is zero on
every port. Sign-off assumes a ``BUFx4_ASAP7_75t_L`` driving every input,
clocks included, and 4 fF on every output.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, in and out
     - Left to the block
   * - ``rec_*``
     - ``clk``
     - 610 ps
     - 299.5 ps
   * - ``hin_*``, ``hout_*``
     - ``clk``
     - 420 ps
     - 489.5 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns
     - 5.972 ns
   * - ``scan_in``, ``scan_out``, ``scan_en`` (``shift`` only)
     - the chain's clock, ``clk`` for ``scan_en``
     - 4 ns
     - 5.972 ns
   * - ``rst_n``, ``ring_rst_n``
     - none
     - asynchronous
     - 937.5 ps from the pin to the first synchronizer stage

Hold is judged on the block alone. Its worst hold slack at sign-off is +2.0 ps for 1.0
(run mend1224c), +1.7 ps for 1.1 (run mendskip1224) and +3.0 ps at FF for speed grade
1200 (run mend1200e). The block has not been timed flat inside a chip, with the
chip's tree at its clock pins and the chip's wiring beside its edges. Such timing can read
hold inside a block a few ps worse than the block alone, which is the size of these
margins. So the chip should time the block flat at FF, from its netlist and SPEF, once its
own tree is built, and not from the Liberty views alone.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the M9
straps of its own grid, which run over the full core height. The table below
is the second table of the same scripts/pin_map.tcl run on the release database.

.. list-table:: Supply pins
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Centres (um)
     - Extent (um)
   * - ``VDD``
     - M9
     - 12
     - 1.600
     - x 15.296, 26.096, 36.896, 47.696, 58.496, 69.296, 90.896, 112.496, 134.096, 155.696, 177.296, 198.896
     - y 1.071 to 142.839
   * - ``VSS``
     - M9
     - 12
     - 1.600
     - x 12.096, 22.896, 33.696, 44.496, 55.296, 66.096, 87.696, 109.296, 130.896, 152.496, 174.096, 195.696
     - y 1.071 to 142.839

flow/pdn.tcl builds the grid below those straps. Offsets count from the
core's lower-left corner, which sits at (1.08, 1.08) um on the die, and each
layer carries pairs of straps, ``VSS`` first and ``VDD`` one width and spacing
further on.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Spacing (um)
     - Pitch (um)
     - Offset (um)
   * - M1, M2
     - horizontal
     - 0.018
     - 
     - 0.54, on the cell rows
     - 0
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4 (2.16 over each SRAM bank)
     - 0.3
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - 0.513
   * - M7
     - vertical
     - 0.544
     - 0.544
     - 10.8
     - 2.0
   * - M8
     - horizontal
     - 1.6
     - 1.6
     - 14.4
     - 3.0
   * - M9
     - vertical
     - 1.6
     - 1.6
     - 10.8 over the lane banks, 21.6 east of them
     - 11.016, the left lane column

The SRAM banks have their own ``VDD`` and ``VSS`` rails on M4, which take M5
straps of their own joined to the core's M6. The M9 pitch is halved over the
lane banks because that strip draws the densest power in the block.

The chip's grid meets the block only on the M9 straps, from above, through V9
from Pad-layer straps or bumps. The static IR drop was judged with bumps every
50 um for each supply, on a square grid with the ``VSS`` bumps offset by half a
pitch in x, each modelled as a 16 um pad over the M9 straps of its net
(signoff/power_sources.toml, written by scripts/power_sources.tcl). The chip's
bump map must give the block a pitch of 50 um or finer for each supply, and
every bump must land on at least one strap of its own net. The 3% per rail is
the block's own share of the drop, and whatever drop the chip adds above the
straps comes on top of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Static IR drop, ``VSS``, TT
     - 2.66% (18.6 mV) at the lane 1 bank, against 3%
     - release sign-off
   * - Static IR drop, ``VDD``, TT
     - 1.91% (13.4 mV) at the lane 1 bank
     - release sign-off
   * - Power on the bench's workload, TT
     - 72.1 mW
     - release sign-off
   * - of which the eight SRAM macros
     - 54.6 mW: 30.6 mW from their typical Liberty and 24 mW of estimates
     - release sign-off

The drop rests on the SRAM power estimates, 2 mW for each 128x64 lane bank
(the figure behind the lane strip's 12 mW in the Floorplan section of the
Dardanelle-GBT specification) and 6 mW for each 256x256 parent bank. Sign-off
adds them to each instance on top of what the typical Liberty gives, so the
power and drop figures are estimates.

Clocks
------

The block has two clocks and no generated clock or clock output. ``clk`` runs
at 937.5 ps in ``func`` and 10 ns in ``shift``. ``ring_clk`` runs at 10 ns in
both modes and is asynchronous to ``clk``, and every crossing between them is
synchronized inside the block. Clock gates (the kit's ICG behind
``gbt_clock_gate``, one for each lane and one for the scanner and gain
pipeline) are inside the block and need nothing from the chip.

The chip's tree ends at the ``clk`` pin on the south edge (x = 114.972 um, M5,
between ``scan_en`` and ``rst_n``) and at the ``ring_clk`` pin on the north
edge (x = 100.140 um, M5, between ``ring_in_valid`` and ``ring_rst_n``). From
there the block's own tree reaches its registers after the insertion below.
Because the port budgets count from the mean arrival at the registers, the
chip must treat each clock pin as a sink with that insertion and reach the
pin early by as much, relative to the DMA, cache and ring registers that talk
to the block. A chip tree that balances the pin with its own leaves instead
puts the insertion into the output budgets and into the hold margin of the
inputs.

.. list-table:: Mean clock insertion, pin to registers (sign-off of run mend1224c, 1.0)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 373 ps
     - 285 ps
     - 235 ps
   * - ``ring_clk``
     - 124 ps
     - 95 ps
     - 79 ps

.. list-table:: Register arrivals at SS, extracted (scripts/port_clocks.tcl in the own checks of run mend1224c)
   :header-rows: 1

   * - Clock
     - Registers
     - Earliest, latest
     - Skew
     - Port registers, farthest from the mean
   * - ``clk``
     - 8,462
     - 334.3 ps, 392.1 ps
     - 58 ps
     - 23.5 ps (limit 46.9 ps)
   * - ``ring_clk``
     - 360
     - 120.5 ps, 129.9 ps
     - 9 ps
     - 4.4 ps

These figures are from the 1.0 database of the present hand-off, run mend1224c, and are
the same in 1.1 to about 1 ps (the views' headers). The first 1.0 release run read a mean
``clk`` insertion of 352 ps at SS, 268 ps at TT and 221 ps at FF: the mended RTL's
rebuild has a tree about 20 ps longer at SS. The skew at FF was not measured on this
run; on the first release run it was 49 ps for ``clk`` and 13 ps for ``ring_clk``.

The insertion is the same in both modes. The SRAM clock pins are clocked about
one buffer delay ahead of the lane registers (24 ps at SS, 15 ps at FF), which
the tree stage does on purpose for their 50 ps hold requirement.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and may be asserted at any time, without relation to either clock.
Inside, each pin feeds only reset synchronizers (``gbt_reset_sync``), which
assert at once and release on a clock edge of their own domain, so the chip
needs no synchronizer of its own. Every other flip-flop in the block is reset
synchronously, because the ASAP7 scan flip-flops have no asynchronous clear,
so both clocks must run while their reset is held and after it is released.

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Clock
     - Stages
     - Drives
     - Released
   * - ``core_reset_sync``
     - ``clk``
     - 2
     - the core's synchronous reset
     - at the second ``clk`` edge after ``rst_n`` rises
   * - ``port_reset_sync``
     - ``clk``
     - 3
     - the gates on ``rec_tready``, ``hin_tready`` and ``hout_tvalid``
     - at the third ``clk`` edge
   * - ``ring_reset_sync``
     - ``ring_clk``
     - 2
     - the ring station's reset and the gate on ``ring_out_valid``
     - at the second ``ring_clk`` edge

The seven stages are ``DFFASRHQNx1_ASAP7_75t_L`` flip-flops, the only
flip-flops with an asynchronous clear. ``port_reset_sync`` has its own third
stage so that its output stays off the core's reset tree. Because the
synchronizers assert at once, ``rec_tready``, ``hin_tready`` and
``hout_tvalid`` fall as soon as ``rst_n`` falls and ``ring_out_valid`` as
soon as ``ring_rst_n`` falls, without waiting for a clock edge. The DMA, the
cache and the next ring station must accept that drop.

After ``rst_n`` rises the core clears its 128 lane bins and then raises its
ready level, which reaches ``STATUS.ready`` two or three ring cycles later.
``hin_tready`` first rises at the 135th ``clk`` edge after ``rst_n`` rises,
133 cycles after the reset ends. After ``ring_rst_n`` rises the station drops
the words sampled at the first two ``ring_clk`` edges and answers or passes on
the word of the third. What each reset does alone is specified in the Resets
section of the interface document, and `Streams after a core reset`_ gives
what the DMA and the cache must do.

Register ring and node sequence
-------------------------------

The block answers ring station 1. A ring word is 48 bits: kind in
``[47:46]`` (0 read, 1 write, 2 accepted, 3 refused), station in ``[45:40]``,
address in ``[39:32]`` and data in ``[31:0]``. Every word reaches
``ring_out_*`` one ``ring_clk`` cycle after it arrives on ``ring_in_*``, and a
request to station 1 comes back as its response in that slot. For example,
the read of ``STATUS`` is 0x0108_0000_0000, and a start with build side 1 is
the write 0x4101_0000_0003.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Use
   * - 0x00
     - ``ID``
     - 0x4742, revision and ``LANES`` (6 in this block)
   * - 0x01
     - ``CONTROL``
     - ``[0]`` start, ``[1]`` build side, ``[2]`` root
   * - 0x02
     - ``COUNT``
     - Records of the next node, 0 to 65,536
   * - 0x03
     - ``LAMBDA``
     - binary32, +0 or from 2^-24 up to but not including 2^24
   * - 0x04
     - ``MIN_HESSIAN``
     - Minimum child Hessian, uint32
   * - 0x05
     - ``CHILD_SKIP`` (release 1.1)
     - ``[5:0]``, a set bit f leaves feature f out of the child's split search
   * - 0x06
     - ``SIBLING_SKIP`` (release 1.1)
     - ``[5:0]``, the same for the sibling
   * - 0x08
     - ``STATUS``
     - ``busy``, ``ready``, ``done``, ``core_reset`` (write 1 to clear),
       ``record_error``, ``parent_error`` in bits 0 to 5
   * - 0x10 to 0x13
     - ``CHILD_SPLIT``, ``CHILD_GAIN``, ``SIBLING_SPLIT``, ``SIBLING_GAIN``
     - Best split of each side (``[31]`` found, ``[10:8]`` feature,
       ``[6:0]`` bin) and its gain
   * - 0x14 to 0x17
     - ``CHILD_G``, ``CHILD_H``, ``SIBLING_G``, ``SIBLING_H``
     - Gradient and Hessian totals of each side

The Registers and Status bits sections of the interface document give every
bit.

Release 1.1 adds the two skip masks and reads revision 2 in ``ID[15:8]``,
where release 1.0 reads 1. Software must read ``ID`` and write the masks only
on revision 2, because release 1.0 refuses a write to 0x05 or 0x06. The masks
behave as ``COUNT``, ``LAMBDA`` and ``MIN_HESSIAN`` do. A write while ``busy``
is refused, the core samples both at the node start, and a ring reset clears
them, so a builder that never writes them gets the split search of 1.0. The
unused bits read as zero. A side whose every feature is skipped reports
``found`` clear, and a root node ignores ``SIBLING_SKIP``. One node runs as follows:

#. After a reset, the tree builder waits for ``STATUS.ready``.
#. It writes ``COUNT``, ``LAMBDA`` and ``MIN_HESSIAN`` (and on release 1.1
   the skip masks that differ from the last node's), then ``CONTROL`` with
   the start bit, the build side and the root flag. ``MIN_HESSIAN`` of 1 or
   more keeps both sides of every split weighted.
#. A refused write (kind 3) changes nothing. The station refuses a start or a
   configuration write while ``busy`` is set and a start while ``ready`` is
   clear, and the builder repeats the write once ``busy`` has cleared.
#. The DMA sends exactly ``COUNT`` records, and the cache sends the node's
   parent unless the node is a root. The block sends both histograms back.
#. The builder polls ``STATUS`` until ``busy`` clears, checks ``done`` and
   the error bits, and reads the results.

.. list-table::
   :header-rows: 1

   * - Stream
     - Port
     - Beats
     - Order and timing
   * - Records
     - ``rec_*``, west
     - ``COUNT``
     - Taken from the cycle after the start, one per cycle. ``rec_tlast``
       belongs on the last, and a misplaced one sets ``record_error``
   * - Parent
     - ``hin_*``, east
     - 256, none for a root
     - Group 0 bins 0 to 127, then group 1, ``hin_tlast`` on beat 255. It
       may arrive before or during the node, into one of two slots, and the
       scan waits for it
   * - Histograms
     - ``hout_*``, east
     - 512, or 256 for a root
     - For each group and bin, the child beat and then the sibling beat
       (``hout_tuser[0]``), ``hout_tlast`` on the last

The record and beat formats are in the interface document. The scan of a
node pair takes 2 x ``LANES`` x 128 = 1,536 cycles at six lanes, and the
bench's workload measured 1,543 cycles from the last record to the last
``hout`` beat (release sign-off).

Cache ordering
~~~~~~~~~~~~~~

The histogram cache must accept ``hout`` beats without waiting for ``hin`` to
be taken. A scan can stall on ``hout_tready`` while ``hin_tready`` is low,
because the parent buffer fills behind the scan's reads, so a cache that
waits for ``hin`` before taking ``hout`` deadlocks the block.

Streams after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of the core alone (``rst_n``) abandons the node in progress and
empties both parent slots. The DMA must flush the rest of that node's record
stream, and the histogram cache must flush the rest of any parent it was
sending on ``hin``. Neither is taken for the next node: the block accepts
records only after a new start, and exactly the new count of them, and a
parent only from its first beat. The tree builder sees ``core_reset`` in
``STATUS`` and starts the node again.

A core reset that comes just after a node's end can still let the station copy
that node's results and set ``done``, because the core keeps its results,
totals and error bits until the next node starts. Such a copy holds the
node's own figures. A core reset also drops a ``hout`` beat that has not been
taken, even after ``busy`` has cleared. The cache must drop a stream that
ends without ``hout_tlast``, and that node must be run again. A node whose
``done`` was set and whose stream ended with ``hout_tlast`` is complete.

The cache must have dropped the rest of a parent cut off by a core reset
before ``hin_tready`` rises again, at the 135th ``clk`` edge after ``rst_n``
rises, 133 cycles after the reset ends (the lane clear). Beats offered after
that are taken as a new parent from its first beat.

Scan
----

Scan is full scan with nine chains, each kept within one clock domain. Chain n
runs from ``scan_in[n]`` to ``scan_out[n]`` on the south edge, with a buffer at
each port. flow/scan_stitch.tcl stitches the chains after global placement, and
flow/scan_restitch.tcl orders them again once the clock tree is built: the
``clk`` flops, leaf by leaf of the tree and along a serpentine over the core,
are cut into eight chains of about equal length, and the ``ring_clk`` flops
form the ninth. The order therefore comes from the layout and changes from run
to run. The lengths below are from the release run's tree stage and were
confirmed by scripts/scan_shift.sh on its final database.

.. list-table:: Scan chains of the release run
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - End to end
   * - 0 to 6
     - ``clk``
     - 1,057 each
     - inverting
   * - 7
     - ``clk``
     - 1,058
     - non-inverting
   * - 8
     - ``ring_clk``
     - 358
     - non-inverting
   * - all
     - 
     - 8,815
     - 

Each scan flip-flop (SDFH) takes its scan input to its inverting output, so a
chain inverts at every stage, and a chain of odd length inverts from
``scan_in`` to ``scan_out``. The test program must take each flop's polarity
from the chain order of the netlist it tests.

Shift runs at 100 MHz: the ``shift`` mode (constraints/shift.sdc) sets both
clocks to 10 ns and holds ``scan_en`` high. ``scan_in`` and ``scan_out`` have
4 ns of external delay on the chain's own clock, and ``scan_en`` has 4 ns on
``clk``, which leaves 5.972 ns inside the block to reach every scan-enable
and clock-gate test pin. Loading the longest chain takes 1,058 shift cycles,
10.6 us. In ``func``, ``scan_en`` must be held low. The release sign-off met
setup in ``shift`` with 0.47 ns to spare at SS, and hold with 5.1 ps at FF.

The seven reset-synchronizer flip-flops are left off the chains, because the
kit has no scan flip-flop with an asynchronous clear. In test their outputs
are controlled from ``rst_n`` and ``ring_rst_n``. Scan therefore reaches
8,815 of the 8,822 flip-flops, and the faults that it cannot test are those
on the seven flops' own pins and on the release paths that only they drive.
``make scan-faults`` (scripts/scan_faults.tcl) counts them on the 1.0
database of run mend1224c: of 399,416 stuck-at fault sites (two on every signal pin of the
logic cells, SRAMs and ports), 114 lie on the seven flops and on the cells
that drive only them (their tie cells, and the buffers and inverters of
``rst_n`` and ``ring_rst_n``), 0.029%. That is an upper bound of the coverage
that the seven flops cost, since the reset pins' faults can still be seen
through the registers that the synchronizers reset. No ATPG run has been
made, so the fault coverage itself is not known.

Speed grade 1200
----------------

Speed grade 1200 is the block at a ``clk`` period of 833.3 ps, for 1.2 G
records a second. It replaces release 1.1 in the same place on the chip: the
function, registers and ``ID`` revision (2) are those of release 1.1, and so
are the outline, the pins and the pin order. Its base layers are its own,
though, so its cells, clock tree, scan chain order and spare cells come from
its own layout, and the clock, power and scan figures given above for
releases 1.0 and 1.1 do not carry over to it.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

``clk`` runs at 833.3 ps in ``func`` and 10 ns in ``shift``, and ``ring_clk``
at 10 ns in both modes. Each external delay counts from the mean clock arrival
at the block's registers, as for 1.0 (see `Clocks`_), and the block keeps the
rest of the cycle less 28 ps of setup uncertainty. The minimum external delay
is zero on every port, and sign-off assumes the same driver and load as for
1.0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - External delay, in and out
     - Left to the block
   * - ``rec_*``
     - ``clk``
     - 542.3 ps
     - 263.0 ps
   * - ``hin_*``, ``hout_*``
     - ``clk``
     - 373.4 ps
     - 431.9 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 4 ns
     - 5.972 ns
   * - ``scan_in``, ``scan_out``, ``scan_en`` (``shift`` only)
     - the chain's clock, ``clk`` for ``scan_en``
     - 4 ns
     - 5.972 ns
   * - ``rst_n``, ``ring_rst_n``
     - none
     - asynchronous
     - 833.3 ps from the pin to the first synchronizer stage

The block keeps 35% of the cycle on the ``clk`` ports, the share that it had
at 937.5 ps, so the whole cut of the cycle falls on the chip's side. This is
a requirement on the top:

* The column-store DMA's route must deliver ``rec_tdata``, ``rec_tvalid`` and
  ``rec_tlast``, and take ``rec_tready``, within 542.3 ps of the ``clk`` edge
  at the block's reference register. That route crosses the die and does not
  get shorter with the clock, so where it cannot meet 542.3 ps the chip must
  put a register slice on it (S3 of the speed grade 1200 review in the
  Dardanelle-GBT design review). The slice must still pass one record in
  every cycle.
* The histogram cache must likewise deliver ``hin_*`` and ``hout_tready``, and
  take ``hout_*`` and ``hin_tready``, within 373.4 ps.

The top's SDC in the hand-off states both budgets from the block's clock pins
for the chip's own timing.

Power grid
~~~~~~~~~~

The bump plan is that of release 1.0, a bump every 50 um for each supply with
the ``VSS`` bumps offset by half a pitch, and the chip's bump map must meet it
as for 1.0 (see `Power`_). The grid keeps every shape of 1.0 from M1 to M9 and
adds metal on the two top layers only. M8 gets a second pair of straps
halfway between each two of 1.0's, which halves its pitch to 7.2 um. M9 keeps
its 24 straps in the places of the Supply pins table, so every bump lands as
before, and gets five more 1.6 um straps over the lane strip: two ``VDD``
over the lane columns and three ``VSS`` over the lane channel. Four of the new
straps lie under bumps, so static IR drop is judged with 168 feed points a
supply instead of 120 (signoff/power_sources_1200.toml). The drop rests on
SRAM power estimates of 2.25 mW for each lane bank and 6.75 mW for each
parent bank, 1.0's estimates scaled with the clock.

Drop-in and hand-off
~~~~~~~~~~~~~~~~~~~~

The die is 200.664 x 143.910 um, and the signal pins have the names, layers,
places and order of the table in `Pins`_. The sign-off configuration of the
speed grade has a ``[frozen]`` table that keeps ports, pins, pin order and
outline against release 1.1's final database, so a moved pin fails sign-off.
Beyond the budgets above, the chip has to take only the clock insertion of
the speed grade's own tree, treated as for 1.0 (see `Clocks`_), and the five
added M9 straps. Its mean ``clk`` insertion, pin to registers, is 381.9 ps at SS,
291.9 ps at TT and 241.7 ps at FF, and that of ``ring_clk`` 123.5, 94.7 and
78.6 ps (sign-off of run mend1200e).

``make speed-views-handoff`` writes the hand-off views of the final database
into handoff/1.2: the LEF, the top's SDC of ``func`` and ``shift``, and
Liberty at SS and FF in both modes.

Spare cells
~~~~~~~~~~~

The base layers of speed grade 1200 carry spare cells for metal-only ECOs,
about 1% of the cells. speed1200/spares.tcl places them after global placement,
before the scan chains are stitched, in clusters on a regular grid over the
standard-cell rows, so none sits inside an SRAM macro or its halo. Each cluster
holds the cells below and is named by its grid column and row
(``spare_C_R_...``).

.. list-table::
   :header-rows: 1

   * - Kind
     - Master
     - Per cluster
   * - ``nand``
     - ``NAND2x1_ASAP7_75t_L``
     - 2
   * - ``nor``
     - ``NOR2x1_ASAP7_75t_L``
     - 2
   * - ``inv``
     - ``INVx1_ASAP7_75t_L``
     - 2
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - 1
   * - ``aoi``
     - ``AOI22x1_ASAP7_75t_L``
     - 1
   * - ``oai``
     - ``OAI22x1_ASAP7_75t_L``
     - 1
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - 1
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - 1

Every gate input and the flop's D are on the cluster's tie net, and the gate
outputs are open. The gates, the tie cell and the tie net are dont_touch, so
the repairs of placement, tree and route leave them alone. An ECO must clear
that mark before it rewires a spare, because odb refuses to connect or
disconnect a pin of a dont_touch cell or net. The flop is left free: it takes
``scan_en`` from the enable net of the nearest scan flop, sits on a ``clk``
chain, and gets its clock from the nearest leaf of the ``clk`` tree. An ECO that uses it
moves D from the tie to the new logic and keeps the flop on its chain, so
full scan and the chain lengths do not change. Repair may size a spare flop
like any other (one became ``SDFHx2_ASAP7_75t_R`` in the trial placement).

The list of spare cells of speed grade 1200 gives every spare by name, kind,
master and place. It is generated from a database by ``make speed-spare-list``
and must be made again from the final database before hand-off.
``make speed-spares DB=...`` counts the spares by kind and by ninth of the core
and checks their ties, open outputs, dont_touch marks, enables, clocks and
chains. It fails below 0.8% of the cells or on an empty ninth.

Known limits
------------

The SRAM macros (``fakeregfile_128x64`` and ``fakeram7_256x256``) have an
abstract LEF and a typical Liberty view only. constraints/common.tcl derates
their delays by 10% early and late, twice the 5% of the cells, and the same
view serves the SS, TT and FF analyses. Every figure that rests on the macros,
their timing and power and the IR drop among them, is an estimate.

The kit's RVT FF library of simple cells is a later release than its SS and TT
libraries: the file named ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120`` is a link
to ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``. When the flow reads both corners
in one session, OpenSTA warns STA-1111 on 14 timing arcs of the RVT ``XOR2``,
``XNOR2`` and ``HAxp5`` cells that the FF release has and the SS one lacks.
Sign-off times FF in a session of its own and does not warn, but its FF timing
of those RVT cells rests on the newer release.

signoff/pending is empty: the release run passed every check of the
sign-off. The ingress input paths are the closest to their limit, with 3.0 ps
of setup at SS, because their hold at FF needs delay cells.

``scan_en`` is held constant by case analysis in both modes, high in
``shift`` and low in ``func``, so the 4 ns budget above is stated but no path
from ``scan_en`` is timed. Until a capture mode is signed off, the tester
should change ``scan_en`` only while both clocks are stopped.
