Dardanelle-GBT interface
========================

Dardanelle-GBT sits between the column-store DMA on its west edge, the
histogram cache on its east edge and the register ring on its north edge. This
document gives everything that can be seen at the ports: the signals, the
record, beat and ring word formats, the register map, and what happens when two
requests meet on one resource. The sizing parameter ``LANES`` (6 to 8) is the
number of features per record. It is fixed at synthesis and can be read from
the ``ID`` register.

Ports
-----

All ports except the two clocks and two resets are synchronous to the clock
named in the table. Both resets are active low and asynchronous at the pins.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 937.5 ps
   * - ``rst_n``
     - in
     -
     - Core reset
   * - ``rec_tdata[127:0]``
     - in
     - ``clk``
     - Record (see `Record format`_)
   * - ``rec_tvalid``
     - in
     - ``clk``
     - Record valid
   * - ``rec_tlast``
     - in
     - ``clk``
     - Last record of the node, as the DMA sees it
   * - ``rec_tready``
     - out
     - ``clk``
     - Record accepted when high with ``rec_tvalid``
   * - ``hout_tdata[255:0]``
     - out
     - ``clk``
     - Histogram beat, child or sibling
   * - ``hout_tuser[1:0]``
     - out
     - ``clk``
     - Bit 0: sibling beat. Bit 1: feature group
   * - ``hout_tvalid``
     - out
     - ``clk``
     - Beat valid
   * - ``hout_tlast``
     - out
     - ``clk``
     - Last beat of the node's histogram stream
   * - ``hout_tready``
     - in
     - ``clk``
     - Cache accepts the beat
   * - ``hin_tdata[255:0]``
     - in
     - ``clk``
     - Parent histogram beat
   * - ``hin_tvalid``
     - in
     - ``clk``
     - Beat valid
   * - ``hin_tlast``
     - in
     - ``clk``
     - Last beat of a parent
   * - ``hin_tready``
     - out
     - ``clk``
     - Beat accepted when high with ``hin_tvalid``
   * - ``ring_clk``
     - in
     -
     - Ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     -
     - Ring reset
   * - ``ring_in_data[47:0]``
     - in
     - ``ring_clk``
     - Ring word from the previous station
   * - ``ring_in_valid``
     - in
     - ``ring_clk``
     - Ring word valid
   * - ``ring_out_data[47:0]``
     - out
     - ``ring_clk``
     - Ring word to the next station
   * - ``ring_out_valid``
     - out
     - ``ring_clk``
     - Ring word valid
   * - ``scan_en``
     - in
     -
     - Scan shift enable, low in functional operation
   * - ``scan_in[8:0]``
     - in
     -
     - Scan chain inputs. Chains 0 to 7 are on ``clk``, chain 8 on ``ring_clk``
   * - ``scan_out[8:0]``
     - out
     -
     - Scan chain outputs

Both AXI4-Stream interfaces follow the usual rule: a transfer takes place on a
rising ``clk`` edge at which ``tvalid`` and ``tready`` are both high. The block
never lowers ``hout_tvalid`` or changes ``hout_tdata``, ``hout_tuser`` or
``hout_tlast`` while a beat waits for ``hout_tready``.

Record format
-------------

One record is one transfer on ``rec_*``.

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Bits
     - Type
     - Field
   * - ``[7f+6:7f]``, f = 0 to ``LANES``-1
     - uint7
     - Bin of feature f
   * - ``[71:56]``
     - int16
     - Gradient
   * - ``[87:72]``
     - uint16
     - Hessian
   * - ``[88]``
     - bit
     - Child select
   * - ``[127:89]``
     - 
     - Reserved, ignored

With fewer than eight lanes the bins of features ``LANES`` to 7 are ignored.
Note that the gradient field starts at bit 56 whatever ``LANES`` is.

A record matches the build side when its child-select bit equals the node's
build side, or when the node is a root. Matching records are added into the
lanes and into the child totals. The others are counted and added into the
sibling totals only.

Histogram beat format
---------------------

One beat carries one bin of one feature group. Group 0 holds features 0 to 3
and group 1 holds features 4 to ``LANES``-1.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - ``[64k+31:64k]``
     - Gradient sum of feature 4g+k, int32
   * - ``[64k+63:64k+32]``
     - Hessian sum of feature 4g+k, uint32

Slots of features that do not exist (group 1 with fewer than eight lanes) are
zero on ``hout`` and ignored on ``hin``.

**Parent on** ``hin``. A parent is exactly 256 beats: group 0 bins 0 to 127,
then group 1 bins 0 to 127, with ``hin_tlast`` on beat 255 only.

**Node stream on** ``hout``. For each group in turn and each bin in ascending
order, the block sends the child beat (``hout_tuser[0]`` = 0) and then the
sibling beat (``hout_tuser[0]`` = 1). ``hout_tuser[1]`` is the group. A normal
node sends 512 beats. A root node has no sibling and sends the 256 child beats
alone. ``hout_tlast`` is set on the last beat of the stream. The child beats
carry the histogram that the lanes built, and the sibling beats carry the
parent minus the child, bin by bin, with 32-bit wrap-around.

Register ring
-------------

A ring word is 48 bits.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Meaning
   * - ``[47:46]``
     - kind
     - 0 read request, 1 write request, 2 response accepted, 3 response refused
   * - ``[45:40]``
     - station
     - Station number. This block answers station 1
   * - ``[39:32]``
     - address
     - Register address
   * - ``[31:0]``
     - data
     - Write data or read data

Every word on ``ring_in_*`` reaches ``ring_out_*`` exactly one ``ring_clk``
cycle later. A request (kind 0 or 1) that carries station 1 is replaced by its
response, with the same station and address. Every other word, including a
response that carries station 1, is passed on unchanged. A read is answered
with kind 2 and the register's value. A write is answered with kind 2 and the
written data when it is accepted, and with kind 3 and data 0 when it is
refused. A request to an address that is not in the map is answered with kind
3 and data 0.

While ``ring_rst_n`` is low the station drives ``ring_out_valid`` low and
drops the words that arrive. The reset passes a two-flop synchronizer, so the
words sampled at the first two rising ``ring_clk`` edges after ``ring_rst_n``
rises are dropped too, and the word sampled at the third edge is the first
that is answered or passed on.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - Address
     - Name
     - Access
     - Contents
   * - 0x00
     - ``ID``
     - R
     - ``[31:16]`` 0x4742, ``[15:8]`` revision 1, ``[7:0]`` ``LANES``
   * - 0x01
     - ``CONTROL``
     - RW
     - ``[0]`` start, ``[1]`` build side, ``[2]`` root
   * - 0x02
     - ``COUNT``
     - RW
     - ``[16:0]`` record count of the next node, 0 to 65,536
   * - 0x03
     - ``LAMBDA``
     - RW
     - lambda, binary32
   * - 0x04
     - ``MIN_HESSIAN``
     - RW
     - Minimum child Hessian, uint32
   * - 0x08
     - ``STATUS``
     - R, W1C
     - See `Status bits`_
   * - 0x10
     - ``CHILD_SPLIT``
     - R
     - ``[31]`` found, ``[10:8]`` feature, ``[6:0]`` bin
   * - 0x11
     - ``CHILD_GAIN``
     - R
     - Gain of the child's best split, binary32
   * - 0x12
     - ``SIBLING_SPLIT``
     - R
     - As ``CHILD_SPLIT``, for the sibling
   * - 0x13
     - ``SIBLING_GAIN``
     - R
     - As ``CHILD_GAIN``, for the sibling
   * - 0x14
     - ``CHILD_G``
     - R
     - Gradient total of the matching records, int32
   * - 0x15
     - ``CHILD_H``
     - R
     - Hessian total of the matching records, uint32
   * - 0x16
     - ``SIBLING_G``
     - R
     - Gradient total of the other records, int32
   * - 0x17
     - ``SIBLING_H``
     - R
     - Hessian total of the other records, uint32

Unused bits read as zero. Every register resets to zero on a ring reset,
except ``STATUS.busy`` and ``STATUS.ready``, whose synchronizers a ring reset
leaves running. A write to a read-only register (``ID`` and 0x10 to 0x17) is
refused. A write to ``STATUS`` is always accepted and echoed, and only its bit
3 clears anything. ``CONTROL[0]`` reads as the station's own request. Bits of
a split register other than those listed are zero, and a split register with
``found`` clear is zero throughout, as is its gain register.

A write to ``CONTROL`` with bit 0 set starts a node with the build side and
root flag of that same write and the values held in ``COUNT``, ``LAMBDA`` and
``MIN_HESSIAN``. A write to ``CONTROL`` with bit 0 clear only stores bits 1
and 2.

A write to ``COUNT`` is refused when its 32-bit data is above 65,536, unused
bits included. A write to ``LAMBDA`` is refused unless the value is +0 or a
positive number from 2^-24 up to but not including 2^24 (biased exponent 103
to 150, sign 0). This range keeps every quotient of the gain normal or zero,
and it is far wider than boosted-tree training uses.

Status bits
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``busy``
     - The station's request is high, or the synchronized acknowledge is high,
       or the synchronized core busy level is high
   * - 1
     - ``ready``
     - The synchronized core ready level: the core is out of reset and its
       lanes are clear
   * - 2
     - ``done``
     - The split and total registers hold the results of the last node.
       Cleared by an accepted start. A copy that races a core reset also
       holds the node's own results and error bits (see `Ordering rules`_)
   * - 3
     - ``core_reset``
     - Sticky. Set one ring cycle after ``ready`` first reads clear. Write 1
       to clear. A write of 1 in the ring cycle in which it is set leaves it
       set. A core reset that ends while the ring is in reset is not recorded
   * - 4
     - ``record_error``
     - The last node's ``rec_tlast`` was not on its last record (missing or
       early)
   * - 5
     - ``parent_error``
     - A parent of the wrong length was dropped since the previous node's
       results were taken. A core reset clears a drop not yet reported

Bits 2, 4 and 5 are loaded together with the results at the end of a node.
A node with a count of zero has no last record and reports ``record_error``
clear. A parent dropped in the same cycle in which the core hands its results
over counts for the next node.

Node start and completion
-------------------------

The station raises its request when it accepts a start. The core takes the
start when the synchronized request is high, its own acknowledge is low, the
sequencer is idle, the core is ready, and the core has seen the request low
since its last reset. The core then samples the configuration registers,
which the station keeps stable while ``busy`` is set.

A start or a configuration write (``CONTROL``, ``COUNT``, ``LAMBDA``,
``MIN_HESSIAN``) is refused while ``busy`` is set. A start is also refused
while ``ready`` is clear. Because ``busy`` includes the station's own request,
a status read in any cycle after an accepted start shows ``busy``, and a
second start is refused, even before the core has seen the first.

At the end of a node, once the last candidate has left the gain pipeline, the
core raises its acknowledge. The acknowledge does not wait for the last
``hout`` beat to be taken, so ``busy`` can clear while that beat waits for
``hout_tready``. When the station sees it, the station copies the
results, totals and error bits into its registers, sets ``done`` and lowers
its request. The core then lowers its acknowledge, and ``busy`` clears once
the station sees that. The tree builder starts a node, polls ``STATUS`` until
``busy`` is clear, and reads the results.

The station learns of a core reset only when the synchronized ready level
falls, two or three ring cycles after the core's ready register clears. A
start written in that window is accepted (kind 2) and then dropped.
``core_reset`` is set, and the request falls, one ring cycle after ``ready``
first reads clear. ``done`` stays clear and the core never runs the node. The
tree builder reads ``core_reset`` and starts the node again once ``ready`` is
set.

Record ingress
--------------

``rec_tready`` is a register output, gated only by the core reset so that it
falls as soon as ``rst_n`` falls. It rises in the cycle after the core
takes a start and falls in the cycle after the node's last record (by the
count) is accepted, so exactly ``COUNT`` records are accepted. It is low in
every other cycle: before the start, during the lane clear and in reset. A
node with a count of zero accepts no record.

``rec_tlast`` does not end a node. If it is missing on the last record, or
set on an earlier one, the node still ends at the count and ``record_error``
is set in its results. Records that the DMA offers after the last one wait
until the next start.

The block accepts one record in every cycle while ``rec_tvalid`` is high,
including streams in which every record hits the same bin of every feature.

Parent slots on hin
-------------------

The parent store has two slots. Each slot is empty, filling or full. A
parent's first beat picks the oldest empty slot, and the parent stays there
until its ``hin_tlast``. The slot becomes full when ``hin_tlast`` arrives on
beat 255. A ``hin_tlast`` on any other beat, or a beat 255 without
``hin_tlast``, drops the parent: its slot returns to empty and
``parent_error`` is set. After a beat 255 without ``hin_tlast`` the block
accepts and discards beats up to and including the next ``hin_tlast``, so the
following parent starts in step. A node whose parent was dropped waits until
the cache sends that parent again.

Slots are filled and scanned in first-in, first-out order, and the slot of a
dropped parent is reused by the next parent. A normal node scans the oldest
full slot, and its scan waits until that slot is full. The slot becomes empty
when the scan has read its last bin. A root node uses no slot.

Scan reads and ``hin`` writes meet in one single-port bank when the scan
reads one slot while a parent fills the other. The scan read always wins. The
``hin`` beat then waits in a two-beat buffer, and ``hin_tready`` falls while
that buffer is full. ``hin_tready`` is also low while no slot is empty or
filling (and no parent is being discarded), during a core reset, and until
the lane clear after it has finished. Like ``rec_tready``, ``hin_tready``,
``hout_tvalid`` and ``ring_out_valid`` fall as soon as the reset of their
domain is asserted.

The histogram cache must accept ``hout`` beats without waiting for ``hin`` to
be taken, because a scan can wait on ``hout_tready`` while ``hin_tready`` is
low.

Split results
-------------

For each side (child and sibling) and each feature f and bin b from 0 to
127, the candidate (f, b) puts bins 0 to b on the left. With the running sums
``GL`` and ``HL`` of the side's histogram up to bin b, and the side's totals
``G`` and ``H`` from the ingress, ``GR = G - GL`` and ``HR = H - HL``
(32-bit wrap-around, gradient signed, Hessian unsigned). The gain is

   gain = GL^2 / (HL + lambda) + GR^2 / (HR + lambda)

in binary32. Each integer is converted to binary32, and every conversion,
square, addition and division rounds to nearest even. A candidate is
excluded when ``HL`` or ``HR`` is below ``MIN_HESSIAN`` (unsigned compare),
or when its gain is NaN. A side with zero Hessian is allowed when
``MIN_HESSIAN`` is 0. Its quotient is then 0/lambda, or infinity for a
nonzero gradient sum with lambda 0, and 0/0 gives NaN and excludes the
candidate. Set ``MIN_HESSIAN`` to 1 or more to keep both sides of every
split weighted.

The best split of a side has the greatest gain. On equal gains the lower
feature wins, and on equal gain and feature the lower bin. A side with no
candidate left reports ``found`` clear. A root node reports no sibling split,
and its sibling totals are zero.

Resets
------

``rst_n`` resets the core domain alone. The node in progress is abandoned,
``rec_tready`` and ``hin_tready`` fall, ``hout_tvalid`` falls, both parent
slots empty, and the lanes are cleared after the reset ends. ``hin_tready``
first rises again at the 135th ``clk`` edge after ``rst_n`` rises, 133 cycles
after the reset ends. The station sees the core's ready level fall, lowers
its request, sets ``core_reset`` and refuses starts until ready is back. The
DMA and the cache must flush their streams: records and parent beats of the
abandoned node are not taken for the next one.

The results, totals and error bits of the last node are kept through a core
reset until the next node replaces them. A core reset also drops a ``hout``
beat that has not been taken, even after ``busy`` has cleared. The cache must
drop a stream that ends without ``hout_tlast``, and that node must be run
again.

``ring_rst_n`` resets the ring domain alone. The station's registers and
request clear, but the core finishes a node that it is running and drops its
results, because the request has fallen by then. The station keeps ``busy``
set from the synchronized core busy level, so a start in the first ring
cycle after the reset is refused while the core still runs.

Ordering rules
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests that meet
     - Outcome
   * - Records to the same bin in consecutive cycles
     - Each is added in order. Every record sees the sums of all records
       before it
   * - Scan read and ``hin`` write in one parent bank
     - The scan read goes first, and the ``hin`` beat waits in the buffer
   * - The scan's first read and the last record's write of one lane bin
     - The scan starts five cycles after the last record, when the write
       is done
   * - Start while ``busy`` or not ``ready``
     - Refused (kind 3). No state changes
   * - Configuration write while ``busy``
     - Refused (kind 3). The register keeps its value
   * - Status read in the cycles after a start
     - ``busy`` is set from the cycle after the start's response
   * - Node end and a ring reset
     - The core drops its results, and ``done`` stays clear
   * - Core reset during a node
     - The node is abandoned and ``core_reset`` is set. The request falls, so
       the core never resumes it
   * - Node end and a core reset
     - Before the station sees the acknowledge, ``done`` stays clear and the
       registers keep the previous node's results. While the acknowledge
       crosses to ``ring_clk``, the station can still see it after ``rst_n``
       has fallen. It then copies the node's own splits, gains, totals,
       ``record_error`` and ``parent_error`` and sets ``done``, possibly
       before ``core_reset`` is set. ``core_reset`` is set in every case. A
       node whose ``done`` was set and whose ``hout`` stream ended with
       ``hout_tlast`` is complete, and any other must be run again
   * - Records offered before a start
     - Held off by ``rec_tready`` until the start is taken
   * - ``hout`` stalled and ``hin`` full
     - No dependency: ``hout`` drains without ``hin`` moving

Speed grade 1200
----------------

Speed grade 1200 runs ``clk`` at 833.3 ps. Its ports, record and beat
formats, registers and ordering rules are those of release 1.1, with
``CHILD_SKIP`` and ``SIBLING_SKIP`` at 0x05 and 0x06 and revision 2 in
``ID``. Software cannot tell the two apart by their registers. What differs is
the core clock, the port budgets and the time the results take.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Item
     - Clock
     - Release 1.1
     - Speed grade 1200
   * - ``clk`` period in functional operation
     -
     - 937.5 ps
     - 833.3 ps
   * - ``rec_*``, external delay in and out
     - ``clk``
     - 610 ps
     - 542.3 ps
   * - ``hin_*``, ``hout_*``, external delay in and out
     - ``clk``
     - 420 ps
     - 373.4 ps
   * - ``ring_*``, external delay in and out
     - ``ring_clk``, 10 ns
     - 4 ns
     - 4 ns
   * - ``scan_*``, external delay in ``shift``
     - the chain's clock, 10 ns
     - 4 ns
     - 4 ns

The minimum input and output delays are zero on every port, as in release
1.1.

The gain pipeline has two more stages, 23 cycles instead of 21. The core
still raises its acknowledge only once the last candidate has left that
pipeline (see `Node start and completion`_), so ``done`` and the results
follow it as before, and after a node's last ``hout`` beat they reach the
station up to two ``clk`` cycles later than in release 1.1. A tree builder
that polls ``STATUS`` until ``busy`` is clear needs no change. The ``hout``
stream itself is not delayed, because it does not wait for the gain pipeline.
