Dardanelle-GBT specification
============================

Dardanelle-GBT builds the gradient and Hessian histograms of one tree node at
a time and finds the best split of both children of that node. Records stream
in from the column-store DMA on the west edge at one per cycle. Each histogram
lane adds the record's gradient and Hessian into the bin that the record names
for its feature. When the node's records are in, the scanner forms the
sibling histogram as parent minus built child, sends both histograms east to
the histogram cache, and evaluates every split candidate of both children at
one candidate per cycle. The best split of each child goes to the register
ring on the north edge, where the chip's RV32 tree builder reads it.

The block is hardened flat in ASAP7 at 937.5 ps (1.0667 GHz). The top module
is ``dardanelle_gbt``. Its ports, formats, registers and ordering rules are in
the Dardanelle-GBT interface document, and this document does not repeat
them. The block is flat, so there is no hierarchy to time across: every path
is timed in one netlist and the specification's port budgets apply at the
block's own pins.

The sizing parameter ``LANES`` (6 to 8) is the number of features. It is set
once, from the first synthesis, to the value whose cell count comes nearest
50,000 with scan, clock and hold buffers counted.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 50 15

   * - Module
     - Job
     - Estimate (cells)
   * - ``gbt_ingress``
     - Edge register, record decode, child and sibling totals, record count,
       ``rec_tready``
     - 1,000
   * - ``gbt_lane`` (x ``LANES``)
     - Read-modify-write of one 128x64 bank with in-flight forwarding, clear,
       scan read and write-back of zero
     - 8 x 1,300
   * - ``gbt_parent_store``
     - Two 256x256 banks, slot states, ``hin`` writes, scan reads
     - 2,500
   * - ``gbt_hist_port``
     - ``hin`` skid buffer and ``hout`` output register at the east edge
     - 2,500
   * - ``gbt_scanner``
     - Sibling subtraction, candidate order, prefix sums, exclusion, best
       split
     - 5,000
   * - ``gbt_gain``
     - Integer to binary32, two squares, two denominators, two divides
       (``gbt_fp_div``), final add
     - 26,000
   * - ``gbt_sequencer``
     - Node phases, lane clear after reset
     - 500
   * - ``gbt_ring``
     - Ring station on ``ring_clk``, request and result handshakes
     - 1,500
   * - Wrappers
     - ``gbt_lane_ram``, ``gbt_parent_ram``, ``gbt_clock_gate``,
       ``gbt_sync``, ``gbt_reset_sync``
     - 
   * - Hold buffers
     - About 1,172 macro inputs at up to five buffers each, and scan paths
     - up to 5,900
   * - Total
     - Logic 45,000, with hold buffers about 50,000
     - 

The measured counts by unit are in the run records (runs/synth_cells.rst),
and they set ``LANES``.

Record path
-----------

A record accepted at clock edge 0 is in the ingress edge register. At edge 1
it is copied into each lane's own register, which drives the bank's read
address. At edge 2 the bank is read. Between edges 2 and 3 the lane selects
its base value and adds the gradient and Hessian, and the sum is registered at
edge 3. The bank is written at edge 4, inside the specification's limit of six
cycles from acceptance to write.

The base value comes from a three-way bypass. If the record one cycle ahead
hit the same bin, the base is the sum register itself. If the record two
cycles ahead hit it, the base is a second register that holds the sum that
went to the bank in the previous cycle. Otherwise it is the bank's read data. Each stage carries a
valid bit, which is clear for a bubble and at a node start, so a compare never
matches a stale stage. Both bin compares are made one cycle early and
registered, so the single-cycle loop is only the sum register, a three-input
select and a 32-bit adder. No multicycle or false path is set on it.

For example, records r0, r1, r2 all on bin 5 in consecutive cycles: r0 reads
the bank, r1 takes r0's sum from the sum register, and r2 takes r1's sum from
the sum register again, while r0's sum is being written. A record two behind
a hit (r0, x, r2 on bin 5) takes r0's sum from the write register, because
the bank still holds the value before r0.

Gradient sums are 32-bit signed and Hessian sums 32-bit unsigned. A node holds
at most 65,536 records, so neither can overflow (65,536 x 32,768 = 2^31 and
65,536 x 65,535 < 2^32).

Node sequence
-------------

After a core reset the sequencer clears every lane bank in 128 cycles with
``rec_tready`` and ``hin_tready`` low, and then raises the core ready level to
the ring station. The station raises its request on an accepted start. The
core takes it as a level: the synchronized request is high, its own
acknowledge is low, the sequencer is idle, the core is ready, and the core has
seen the request low since its last reset. A start that arrives during the
lane clear therefore waits rather than being lost, and a request left over
from before a core reset is never taken. The configuration (count, lambda,
minimum child Hessian, build side and root flag) is sampled then.

The node's records are accepted up to its count. The ingress sums the
matching records into the child totals and the others into the sibling totals,
so no total depends on the parent's arrival. With the root flag every record
matches.

Five cycles after the last record the banks hold the built child and the scan
may start. The first lane read is on the fifth edge after the last record is
accepted (the sixth for a normal node whose parent is already full). With
``hout_tready`` high, a node pair whose parent is full takes 1,543 cycles from
the last record to the last ``hout`` beat at six lanes, and a root 774. A
normal node also waits until its parent slot is full. A node with a count of
zero goes to the scan at once.

Scan schedule
-------------

The scan runs group by group (features 0 to 3, then 4 to ``LANES``-1) and bin
by bin. For each bin it reads one parent word and the lane words of the group,
forms the sibling bins, sends the child beat and the sibling beat to ``hout``,
and issues two candidates for each feature of the group, child then sibling,
on consecutive cycles. A group of four features takes eight cycles a bin, so a
node pair takes 2 x ``LANES`` x 128 cycles: 2,048 at eight lanes and 1,536 at
six. A root node has no parent and no sibling, so its scan takes half as long.
The read lane bins are written back to zero behind the scan, which leaves the
lanes clear for the next node. ``hout_tready`` low stalls the scan. The scan
offers at most one ``hout`` beat every two cycles, so a single output register
with a registered ready sustains the full rate, and ``hout_tready`` reaches
only two flip-flops. When the
gain pipeline has drained, the results are held for the ring and the core
raises its acknowledge.

The parent store's two slots are described in the interface document. The
scan's read of one parent bank always wins over a ``hin`` write to the same
bank. The scan reads a bank once a bin, every eight cycles in group 0 and
every 2 x (``LANES`` - 4) cycles in group 1. While a parent fills the other
slot of that bank, ``hin`` therefore loses one cycle in eight in group 0 and,
at six lanes, one in four in group 1. The two-beat buffer absorbs the loss
with ``hin_tready`` falling briefly.

Split evaluation
----------------

For each candidate (feature f, bin b) the left side holds bins 0 to b. The
scanner keeps the running sums ``GL`` and ``HL`` for each feature and side,
and ``GR`` and ``HR`` are the side's totals minus them. The gain is

   gain = GL^2 / (HL + lambda) + GR^2 / (HR + lambda)

in IEEE-754 binary32, with round to nearest even on the four conversions from
integers, the two squares, the two additions of lambda, the two divides and
the final addition.

A candidate is excluded only when ``HL`` or ``HR`` is below the minimum child
Hessian, or when its gain is NaN. A side with zero Hessian is a legal side
when the minimum is 0. For example, with a minimum of 0 and lambda 1, bin 0
holding one record of G = 1000 and H = 0, and bin 1 holding G = -1000 and
H = 9, the candidate at bin 0 gains 1,000,000/1 + 1,000,000/10 = 1,100,000
and is reported. With lambda 0, a side with zero Hessian and a nonzero
gradient gives an infinite gain, and a side with both zero gives NaN and is
excluded.

Lambda is limited to +0 and to positive values from 2^-24 up to but not
including 2^24, and the ring station refuses others. Every numerator is then
zero or a normal number below 2^63, every denominator is zero or normal, every
quotient is zero, normal, infinite or NaN, and the gain is never negative. The
arithmetic needs no subnormal, negative or overflow handling beyond that, and
two gains that are not NaN compare as unsigned 32-bit integers.

Candidates arrive bin by bin across the features of a group, so the best split
is replaced when a gain is greater, or equal with a lower feature, or equal
with the same feature and a lower bin. A side with no candidate left reports
no split. The reference model (model/gbt_model.py) uses NumPy float32, whose
operations are IEEE-754 with round to nearest even, and it is the arbiter for
every special value.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 0.9375 ns in ``func``, 10 ns in ``shift``
     - Every unit but the ring station
   * - ``ring_clk``
     - 10 ns in both modes
     - Ring station. Asynchronous to ``clk`` in ``func``

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Each is
synchronized into its own domain by ``gbt_reset_sync`` (asynchronous assert,
synchronous release), and every other flip-flop uses a synchronous reset or
none, because the ASAP7 scan flip-flops have no asynchronous reset. The clock
runs during reset.

A core reset abandons the node in progress, drops ``rec_tready`` and
``hin_tready``, empties both parent slots and clears the lanes. It keeps the
last node's best splits, totals and error bits until the next node replaces
them, because the station can still copy them on an acknowledge that it
synchronized before the reset. The station sees the core's ready level fall,
lowers its request, sets its sticky ``core_reset`` bit and refuses starts
while the core is not ready.

A ring reset clears the station's registers but not the core. The station
takes its busy state from its own request, the synchronized acknowledge and
the synchronized core busy level, and the last cannot be cleared by a ring
reset, so a start or configuration write is refused while the core still
runs. The core finishes the node and drops its results, because the request
has fallen by then.

The domains meet in four levels, each through a two-flop synchronizer: the
station's request, the core's acknowledge, the core's busy state and the
core's ready state. The configuration is held in the ring domain while the
request is high, and the results are held in the core domain from the
acknowledge until the next node starts, a core reset included, so both are
sampled as held data. Crossings carry a
``set_max_delay -ignore_clock_latency`` of one core period and a
``set_false_path -hold``.

The sign-off modes are ``func`` and ``shift``. Scan is full scan, inserted by
the flow after synthesis, with chains kept within one clock domain: eight on
``clk`` and one on ``ring_clk``, with the scan ports on the south edge. No
chain ends on a synchronizer's first stage. The seven flip-flops of the three reset
synchronizers stay off the chains, because the kit has no scan flip-flop with
an asynchronous clear. In test their outputs are controlled from the reset
pins, and they are the only flip-flops that scan does not reach. Each
SDFH scan flip-flop has an inverting output, so a chain inverts at every
stage, and a chain's length and parity come from the layout (the run
records give them for each pass). Clock gates use the kit's ICG cell
behind ``gbt_clock_gate`` with the test enable driven by ``scan_en``. One gate
serves each lane and one serves the scanner and gain pipeline.

Timing budgets
--------------

The targets are at the SS corner (0.63 V, 100 C) with 5% OCV, 28 ps of setup
and 8 ps of hold uncertainty, and hold also at FF.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Path
     - Budget
     - Design
   * - Ingress inputs
     - 937.5 - 610 - 28 = 299.5 ps from the pin to the edge register's setup
     - Edge register in the west strip beside the ``rec_*`` pins
   * - ``rec_tready``
     - 299.5 ps from the clock to the pin
     - Register output, beside its pin
   * - Histogram port
     - 937.5 - 420 - 28 = 489.5 ps in and out
     - Skid buffers in the east strip, registered at the pins
   * - Lane loop
     - Sum register, three-input select, 32-bit adder, setup: about 450 ps
       with derates, against 909.5 ps
     - Single cycle, compares registered a cycle early
   * - Lane bank read
     - 218 ps read, derated 10% to 240 ps, then select and add: about
       650 ps
     - Lane pipelines in the channel beside the bank pins
   * - Ring ports
     - 10 ns - 4 ns - 28 ps on ``ring_clk``
     - Station and synchronizers beside the ``ring_*`` pins
   * - Crossings
     - One core period, 937.5 ps, without clock latency
     - Synchronizers placed next to their sources' pins

Floorplan
---------

The plan's estimate was about 7,600 um2 of standard cells and 7,833 um2 of
macros for eight lanes. The first synthesis at six lanes gave 53,917 cells
and 7,144 um2 of cell area, which the swap to scan flops and the tap cells
raise to about 8,050 um2 at the floorplan. The six lane banks and two parent
banks take 7,271 um2 (6 x 8.36 x 33.6 um plus 2 x 33.25 x 84.0 um). At the
specification's 54% starting utilization that is a core of 198.5 x 141.75 um
at 1.4:1, and a die of 200.66 x 143.91 um with a 1.08 um margin. The
derivation is repeated in flow/macros.tcl and in the run records. The
outline is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Contents
   * - West strip, about 12 um
     - Ingress edge register and ``rec_tready``, beside the ``rec_*`` pins at
       mid-height
   * - West, about 12 to 62 um
     - Lane banks in two abutted columns of three (100.8 um tall), the left
       column mirrored so that both columns' pins face a shared lane channel,
       and the lane pipelines in that channel
   * - South, about 64 to 164 um
     - Parent bank 0 mirrored and parent bank 1 unmirrored, pins facing a
       parent channel between them with the parent store and the sibling
       subtraction
   * - North middle
     - Scanner and gain pipeline, above the parent banks
   * - East strip, about 36 um, full height
     - The ``hin`` skid buffer and ``hout`` register beside their pins, with the rest of
       the gain pipeline in its south part
   * - North edge
     - Ring station and synchronizers beside the ``ring_*`` pins

Macros keep the orientations R0 and MY, because their pins are on M4 on one
edge. Signals route on M1 to M7. The grid has M1 and M2 rails, straps on M5
and M6 over the core and the macros, and a mesh on M8 and M9, which carry no
signals. The lane strip holds 12 mW of banks (six at 2 mW) in about 5,200 um2, the densest
power in the block, so the M8 and M9 mesh is finest there. Static IR drop is
judged with feed points on M9 at a stated bump pitch, each fed as a
bump-sized patch, against the specification's 3% per rail.

The SRAM views are abstract (LEF) and typical-only (Liberty, derated 10%), so
every figure that rests on them, macro timing and macro power among them, is
an estimate.

RTL freeze
----------

The RTL is frozen at commit da430a9. The first full pass to GDS and a whole
sign-off run (runs/pass1.rst) called for no further RTL change: its misses
are a hold miss of 1.2 ps, one clock leaf wire and four unbuffered scan ports,
all mended in the layout. The outline is fixed with it.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
   * - Die
     - 200.664 x 143.910 um (28,878 um2)
   * - Core
     - 198.504 x 141.750 um (28,138 um2), 1.08 um from the die edge
   * - Utilization
     - 54.0% at the floorplan, 55.7% in the routed database of the first pass
   * - ``LANES``
     - 6

Speed grade 1200
----------------

Speed grade 1200 is the same block at a ``clk`` period of 833.3 ps (1.2 GHz).
At one record per cycle it takes 1.2 G records a second, the rate of the
chip's next memory speed bin. Its function is that of release 1.1, with both
skip masks and revision 2 in ``ID``, and its ports, pins, pin order and
outline are those of release 1.1, so it drops into the same place on the
chip. It has base layers of its own: synthesis, floorplan, placement, tree and
route start from its own RTL, which is the 1.1 RTL with the three changes
below (speed1200/rtl_*.patch). It is signed off as ``dardanelle_gbt_1200``.

Clock and budgets
~~~~~~~~~~~~~~~~~

The port budgets keep their share of the cycle, so the block keeps 35% of
each cycle on every ``clk`` port and the chip meets the rest.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Releases 1.0 and 1.1
     - Speed grade 1200
   * - ``clk`` in ``func``
     - 937.5 ps
     - 833.3 ps
   * - ``rec_*`` external delay, in and out
     - 610 ps
     - 542.3 ps
   * - ``hin_*`` and ``hout_*`` external delay, in and out
     - 420 ps
     - 373.4 ps
   * - Crossings and reset pins, without clock latency
     - 937.5 ps
     - 833.3 ps
   * - ``ring_*`` external delay on ``ring_clk`` (10 ns)
     - 4 ns
     - 4 ns
   * - Scan ports and both clocks in ``shift``
     - 10 ns
     - 10 ns
   * - Minimum input and output delays
     - 0
     - 0
   * - SRAM power estimates, lane bank and parent bank
     - 2 and 6 mW
     - 2.25 and 6.75 mW

The SRAM estimates scale with the clock (x 1.125). Uncertainty, OCV, corners,
the Vt mix, the layers and the 3% IR drop limit are as in release 1.0. With
the same 28 ps of setup uncertainty, 833.3 - 542.3 - 28 = 263.0 ps are left
inside the block for the ingress inputs and ``rec_tready``, and
833.3 - 373.4 - 28 = 431.9 ps for the histogram port.

RTL changes
~~~~~~~~~~~

Read at 833.3 ps, the 1.0 release database showed two classes of path well
below zero: the scan's read issue into the parent store and the first stage
of the gain pipeline's FP32 adders. The trial of the 1.1 RTL at 833.3 ps
added a third, ``hin_tlast`` and ``hin_tvalid`` into the ``hin_tready``
register. Each has its own patch.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Latency
     - Release 1.1
     - Speed grade 1200
   * - FP32 adder (``gbt_fp_add``)
     - 2 cycles
     - 3 cycles
   * - Divider (``gbt_fp_div``)
     - 15 cycles
     - 15 cycles
   * - Gain pipeline (``gbt_gain``)
     - 21 cycles
     - 23 cycles
   * - Scan read issue to read data
     - unchanged
     - unchanged
   * - ``scan_cycles`` on the bench's workload
     - 1,543
     - 1,543

**Scan read.** In release 1.1 the scanner's read issue is worked out in the
cycle of the read, from its window registers and the ``hout`` ready, and it
fans out to the lane banks' read enables, the parent banks' enables and
address, the ``hin`` write block and the skid buffer's pop. At 833.3 ps the
paths from ``scanner/bin_group`` to ``hist_port/parent_data`` and from
``scanner/bin_valid`` to parent bank 1 ``ce_in`` come to about -66 and
-40 ps at SS. The speed grade takes the same decision one cycle earlier, from
the window's next state and the next ``hout`` ready, and holds it in a flop.
The parent store registers its bank reads and read address from that
decision beside the parent banks, so the banks' enables, the write block and
the pop all start at flops. The read data arrive in the same cycle as in 1.1,
so the scan schedule and ``scan_cycles`` do not change. Note that
``hout_tready`` now reaches the scanner's read flop and the parent store's
read registers as well as the two flops of the ``hout`` register.

**Hin ready.** In release 1.1 ``hin_tvalid`` and ``hin_tlast`` reach the
``hin_tready`` register through the parent store's next slot state, ten cells
in the trial. The parent store now works out from its flops whether ``hin``
may go on for both outcomes of the beat on the pins, idle or taken, and the
beat only selects between the two. The pins reach the ready flop through a
gate or two. Nothing changes at the pins.

**Gain stages.** The FP32 adders take three cycles instead of two. The first
orders the operands by exponent and works out the shift, the second aligns
the smaller significand with its guard, round and sticky bits, and the third
adds, normalizes and rounds. The squares keep their two cycles, so the
numerators wait one cycle for the denominators. Lambda is registered beside
the denominator adders, so its long wire from the sequencer ends in a flop.
That register is not staged with the candidates. This is safe because the
sequencer loads lambda only at a node start, while the pipeline is empty, and
the first candidate reaches the adders at least eight edges later. One
candidate per cycle stays, and the divider keeps its 15 cycles.

The results leave the gain pipeline two cycles later. The ring read already
waits for them, because the scanner raises ``scan_finished`` only once the
final result is in and the last beat has reached the ``hout`` register, and
the core's acknowledge follows ``scan_finished``. The ``hout`` stream does not
wait for the gain pipeline, which is why ``scan_cycles`` stays at 1,543.

The record path and the accumulate stay as in release 1.1. The lane sums kept
+125.6 ps at the trial's tree stage (runs/trial_1200.rst), and a lane
write-back stage would move the last record's write past the scan's first
read (S2 of the speed grade 1200 review in the design review document).

Layout
~~~~~~

The outline, the macro places and the pins are those of release 1.1. The SRAM
estimates raise the drop in the lane strip, so the grid has M8 at twice 1.0's
density and five more M9 straps over the lane strip under the same bumps. The
base layers also carry spare cells, about 1% of the cells, for later
metal-only ECOs. The integration notes give both.

Function checks
~~~~~~~~~~~~~~~

The speed grade runs the locked release 1.1 testbench, all twelve tests,
unchanged (``make speed-bench``), and gives the figures of 1.1, with
``bench_scan_cycles=1543``. The unit benches run on its RTL at its own
latencies (gain 23, divider 15). The scan read and hin ready changes must not
change the block in any cycle, so the 1.1 RTL with these two patches is also
run in lockstep with the 1.1 RTL, and the scan read change alone is compared
with 1.1 by a bounded formal miter (speed1200/lockstep/README.rst).

Verification
------------

The reference model (model/gbt_model.py, NumPy float32) gives the expected
histograms, sibling histograms, totals and best splits, and model/make_cases.py
writes the testbench's stimulus and expected files into tests/cases/. The
self-checking testbench (tb/dardanelle_gbt_tb.sv) is written from this
document and the interface document. Its runs are listed with the review
findings that they cover in the design review document, and the runs that
measure the targets print ``FIGURE`` lines. The FP32 arithmetic has its own
unit bench (tb/unit), which compares every output bit with NumPy over random
and edge vectors.
