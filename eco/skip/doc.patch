diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-24 14:26:30.912015341 +0000
+++ b/doc/interface.rst	2026-12-24 14:26:33.098364675 +0000
@@ -246,7 +246,7 @@
    * - 0x00
      - ``ID``
      - R
-     - ``[31:16]`` 0x4742, ``[15:8]`` revision 1, ``[7:0]`` ``LANES``
+     - ``[31:16]`` 0x4742, ``[15:8]`` revision 2, ``[7:0]`` ``LANES``
    * - 0x01
      - ``CONTROL``
      - RW
@@ -263,6 +263,14 @@
      - ``MIN_HESSIAN``
      - RW
      - Minimum child Hessian, uint32
+   * - 0x05
+     - ``CHILD_SKIP``
+     - RW
+     - ``[LANES-1:0]``, features left out of the child's split search
+   * - 0x06
+     - ``SIBLING_SKIP``
+     - RW
+     - ``[LANES-1:0]``, features left out of the sibling's split search
    * - 0x08
      - ``STATUS``
      - R, W1C
@@ -300,18 +308,19 @@
      - R
      - Hessian total of the other records, uint32
 
-Unused bits read as zero. Every register resets to zero on a ring reset,
-except ``STATUS.busy`` and ``STATUS.ready``, whose synchronizers a ring reset
-leaves running. A write to a read-only register (``ID`` and 0x10 to 0x17) is
-refused. A write to ``STATUS`` is always accepted and echoed, and only its bit
-3 clears anything. ``CONTROL[0]`` reads as the station's own request. Bits of
-a split register other than those listed are zero, and a split register with
-``found`` clear is zero throughout, as is its gain register.
+Unused bits read as zero and are ignored on a write. Every register resets to
+zero on a ring reset, except ``STATUS.busy`` and ``STATUS.ready``, whose
+synchronizers a ring reset leaves running. A write to a read-only register
+(``ID`` and 0x10 to 0x17) is refused. A write to ``STATUS`` is always accepted
+and echoed, and only its bit 3 clears anything. ``CONTROL[0]`` reads as the
+station's own request. Bits of a split register other than those listed are
+zero, and a split register with ``found`` clear is zero throughout, as is its
+gain register.
 
 A write to ``CONTROL`` with bit 0 set starts a node with the build side and
-root flag of that same write and the values held in ``COUNT``, ``LAMBDA`` and
-``MIN_HESSIAN``. A write to ``CONTROL`` with bit 0 clear only stores bits 1
-and 2.
+root flag of that same write and the values held in ``COUNT``, ``LAMBDA``,
+``MIN_HESSIAN``, ``CHILD_SKIP`` and ``SIBLING_SKIP``. A write to ``CONTROL``
+with bit 0 clear only stores bits 1 and 2.
 
 A write to ``COUNT`` is refused when its 32-bit data is above 65,536, unused
 bits included. A write to ``LAMBDA`` is refused unless the value is +0 or a
@@ -371,10 +380,11 @@
 which the station keeps stable while ``busy`` is set.
 
 A start or a configuration write (``CONTROL``, ``COUNT``, ``LAMBDA``,
-``MIN_HESSIAN``) is refused while ``busy`` is set. A start is also refused
-while ``ready`` is clear. Because ``busy`` includes the station's own request,
-a status read in any cycle after an accepted start shows ``busy``, and a
-second start is refused, even before the core has seen the first.
+``MIN_HESSIAN``, ``CHILD_SKIP``, ``SIBLING_SKIP``) is refused while ``busy``
+is set. A start is also refused while ``ready`` is clear. Because ``busy``
+includes the station's own request, a status read in any cycle after an
+accepted start shows ``busy``, and a second start is refused, even before the
+core has seen the first.
 
 At the end of a node, once the last candidate has left the gain pipeline, the
 core raises its acknowledge. The acknowledge does not wait for the last
@@ -454,18 +464,30 @@
    gain = GL^2 / (HL + lambda) + GR^2 / (HR + lambda)
 
 in binary32. Each integer is converted to binary32, and every conversion,
-square, addition and division rounds to nearest even. A candidate is
-excluded when ``HL`` or ``HR`` is below ``MIN_HESSIAN`` (unsigned compare),
-or when its gain is NaN. A side with zero Hessian is allowed when
-``MIN_HESSIAN`` is 0. Its quotient is then 0/lambda, or infinity for a
-nonzero gradient sum with lambda 0, and 0/0 gives NaN and excludes the
-candidate. Set ``MIN_HESSIAN`` to 1 or more to keep both sides of every
-split weighted.
+square, addition and division rounds to nearest even. A candidate is excluded
+when ``HL`` or ``HR`` is below ``MIN_HESSIAN`` (unsigned compare), when its
+gain is NaN, or when bit f of the side's skip register is set (``CHILD_SKIP``
+for the child, ``SIBLING_SKIP`` for the sibling). A side with zero Hessian is
+allowed when ``MIN_HESSIAN`` is 0. Its quotient is then 0/lambda, or infinity
+for a nonzero gradient sum with lambda 0, and 0/0 gives NaN and excludes the
+candidate. Set ``MIN_HESSIAN`` to 1 or more to keep both sides of every split
+weighted.
 
 The best split of a side has the greatest gain. On equal gains the lower
-feature wins, and on equal gain and feature the lower bin. A side with no
-candidate left reports ``found`` clear. A root node reports no sibling split,
-and its sibling totals are zero.
+feature wins, and on equal gain and feature the lower bin. A skipped feature
+takes no part in this, so with feature 0 skipped a tie between features 0, 1
+and 2 goes to feature 1. A side with no candidate left, for example one whose
+skip register has every feature set, reports ``found`` clear. A root node
+reports no sibling split, and its sibling totals are zero. ``SIBLING_SKIP``
+has no effect on a root.
+
+The skip registers serve column subsampling, in which the tree builder draws
+the features of each tree node. The child and the sibling of a node pair are
+two tree nodes with draws of their own. For example, at six lanes a child
+that draws features 0, 2 and 4 and a sibling that draws 1, 3 and 5 take 0x2A
+in ``CHILD_SKIP`` and 0x15 in ``SIBLING_SKIP``. Both registers are zero after
+a ring reset, so a builder that never writes them gets a search over every
+feature. The masks change no histogram, ``hout`` beat, total or cycle count.
 
 Resets
 ------
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst	2026-12-24 14:26:30.912162297 +0000
+++ b/doc/specification.rst	2026-12-24 14:26:30.916217370 +0000
@@ -114,7 +114,8 @@
 seen the request low since its last reset. A start that arrives during the
 lane clear therefore waits rather than being lost, and a request left over
 from before a core reset is never taken. The configuration (count, lambda,
-minimum child Hessian, build side and root flag) is sampled then.
+minimum child Hessian, build side, root flag and the two feature skip masks)
+is sampled then.
 
 The node's records are accepted up to its count. The ingress sums the
 matching records into the child totals and the others into the sibling totals,
@@ -169,13 +170,13 @@
 the final addition.
 
 A candidate is excluded only when ``HL`` or ``HR`` is below the minimum child
-Hessian, or when its gain is NaN. A side with zero Hessian is a legal side
-when the minimum is 0. For example, with a minimum of 0 and lambda 1, bin 0
-holding one record of G = 1000 and H = 0, and bin 1 holding G = -1000 and
-H = 9, the candidate at bin 0 gains 1,000,000/1 + 1,000,000/10 = 1,100,000
-and is reported. With lambda 0, a side with zero Hessian and a nonzero
-gradient gives an infinite gain, and a side with both zero gives NaN and is
-excluded.
+Hessian, when its gain is NaN, or when its feature is skipped on its side (see
+`Feature skip`_). A side with zero Hessian is a legal side when the minimum is
+0. For example, with a minimum of 0 and lambda 1, bin 0 holding one record of
+G = 1000 and H = 0, and bin 1 holding G = -1000 and H = 9, the candidate at
+bin 0 gains 1,000,000/1 + 1,000,000/10 = 1,100,000 and is reported. With
+lambda 0, a side with zero Hessian and a nonzero gradient gives an infinite
+gain, and a side with both zero gives NaN and is excluded.
 
 Lambda is limited to +0 and to positive values from 2^-24 up to but not
 including 2^24, and the ring station refuses others. Every numerator is then
@@ -191,6 +192,31 @@
 operations are IEEE-754 with round to nearest even, and it is the arbiter for
 every special value.
 
+Feature skip
+------------
+
+Boosted-tree training often samples the features of each tree, level or node,
+and the split search must then leave out the features that were not drawn.
+The tree builder cannot recover the best split of a subset from the best split
+of all features. The child and the sibling of a node pair are two tree nodes
+with draws of their own, so each side has its own mask (``CHILD_SKIP`` and
+``SIBLING_SKIP`` in the interface document), with one bit per feature.
+
+The masks are configuration like lambda. The station refuses writes to them
+while a node runs, and the sequencer samples both at the node start into its
+own copy on the ungated ``clk``. The scanner's clock gate is closed when a
+start is taken, so the copy cannot sit in the scanner. Each candidate already
+carries its side and feature to the gain pipeline's input tag, where the
+selected mask bit is ORed into the candidate's exclusion bit. A root node has
+no sibling candidates, so its sibling mask is never selected.
+
+Nothing else changes. Lane updates, histograms, ``hout`` beats, totals, the
+scan schedule and its cycle counts, and every port are as in release 1.0, and
+the ``ID`` register reads revision 2. The change adds 24 flip-flops at six
+lanes (two masks in the station and two in the sequencer) and about 150 cells.
+It is made as a functional ECO on the routed 1.0 database, so the 1.0 layout is
+kept and no 1.0 cell moves.
+
 Clocks, resets and modes
 ------------------------
 
@@ -521,6 +547,12 @@
 self-checking testbench (tb/dardanelle_gbt_tb.sv) is written from this
 document and the interface document. Its runs are listed with the review
 findings that they cover in the design review document, and the runs that
-measure the targets print ``FIGURE`` lines. The FP32 arithmetic has its own
+measure the targets print ``FIGURE`` lines. The ``skip_masks`` run checks the
+feature skip against the model: different masks on the two sides of a node
+pair, a side with every feature skipped beside one with a single feature
+left, a tie whose lowest feature is skipped, roots with ``SIBLING_SKIP`` set,
+writes refused while busy, read-back with the unused bits, a ring reset that
+clears both masks, and a core reset in mid-node followed by a node with
+masks. The FP32 arithmetic has its own
 unit bench (tb/unit), which compares every output bit with NumPy over random
 and edge vectors.
