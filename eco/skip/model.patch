diff -ruN a/model/gbt_model.py b/model/gbt_model.py
--- a/model/gbt_model.py	2026-12-22 15:29:39.113432821 +0000
+++ b/model/gbt_model.py	2026-12-22 15:34:19.912014863 +0000
@@ -9,7 +9,7 @@
 MASK32 = 0xFFFFFFFF
 
 ID_MAGIC = 0x4742
-ID_REVISION = 1
+ID_REVISION = 2
 
 # status bits
 STATUS_BUSY = 1 << 0
@@ -39,6 +39,11 @@
     return (ID_MAGIC << 16) | (ID_REVISION << 8) | lanes
 
 
+def skip_register(value, lanes):
+    """What CHILD_SKIP or SIBLING_SKIP holds after a write of value."""
+    return value & ((1 << lanes) - 1)
+
+
 @dataclass
 class Records:
     """Records of one node as the DMA offers them."""
@@ -113,6 +118,8 @@
     count: int = 0
     lam: int = 0x3F800000       # LAMBDA register bits
     min_hessian: int = 1
+    child_skip: int = 0         # CHILD_SKIP and SIBLING_SKIP as written
+    sibling_skip: int = 0
 
 
 @dataclass
@@ -207,12 +214,14 @@
     return gain.astype(np.float32), left_h, right_h
 
 
-def best_split(hist, total_g, total_h, lam_bits, min_hessian):
+def best_split(hist, total_g, total_h, lam_bits, min_hessian, skip=0):
     gain, left_h, right_h = side_gains(hist, total_g & MASK32, total_h & MASK32, lam_bits)
     valid = (left_h >= min_hessian) & (right_h >= min_hessian) & ~np.isnan(gain)
+    lanes = hist.shape[0]
+    skipped = np.array([(skip >> f) & 1 for f in range(lanes)], bool)
+    valid &= ~skipped[:, None]
     best = SplitResult()
     best_gain = None
-    lanes = hist.shape[0]
     for f in range(lanes):
         for b in range(BINS):
             if not valid[f, b]:
@@ -278,14 +287,17 @@
     child_h = int(hess[match].sum()) & MASK32
     sibling_g = int(grad[~match].sum()) & MASK32
     sibling_h = int(hess[~match].sum()) & MASK32
-    child_split = best_split(child, child_g, child_h, config.lam, config.min_hessian)
+    child_skip = skip_register(config.child_skip, lanes)
+    sibling_skip = skip_register(config.sibling_skip, lanes)
+    child_split = best_split(child, child_g, child_h, config.lam, config.min_hessian, child_skip)
     if config.root:
         sibling = np.zeros_like(child)
         sibling_split = SplitResult()
     else:
         assert parent is not None
         sibling = ((parent.astype(np.int64) - child.astype(np.int64)) & MASK32).astype(np.uint32)
-        sibling_split = best_split(sibling, sibling_g, sibling_h, config.lam, config.min_hessian)
+        sibling_split = best_split(sibling, sibling_g, sibling_h, config.lam, config.min_hessian,
+                                   sibling_skip)
     result = NodeResult(child, sibling, child_g, child_h, sibling_g, sibling_h,
                         child_split, sibling_split, record_error(records, config.count),
                         parent_error)
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py	2026-12-22 15:29:39.113646805 +0000
+++ b/model/make_cases.py	2026-12-22 20:17:57.825742351 +0000
@@ -2,6 +2,7 @@
 """Writes the testbench's stimulus and expected files into tests/cases/."""
 
 import argparse
+import dataclasses
 import pathlib
 import zlib
 
@@ -74,12 +75,13 @@
         return self.parent(beats=beats, tlast=tlast)
 
     def node(self, records, side=0, root=False, lam=1.0, min_hessian=1, parent=None,
-             parent_error=False, lam_bits=None):
+             parent_error=False, lam_bits=None, child_skip=0, sibling_skip=0):
         if isinstance(records, (list, tuple)):
             records = m.Records.concat(records)
         config = m.NodeConfig(side=side, root=root, count=len(records),
                               lam=m.f32_bits(lam) if lam_bits is None else lam_bits,
-                              min_hessian=min_hessian)
+                              min_hessian=min_hessian, child_skip=child_skip,
+                              sibling_skip=sibling_skip)
         hist = None
         if not root:
             assert parent is not None
@@ -90,6 +92,13 @@
         self.nodes.append((config, records, -1 if root else parent, result))
         return len(self.nodes) - 1
 
+    def rerun(self, index, child_skip=0, sibling_skip=0):
+        """Result of a node as it would be with other masks."""
+        config, records, parent, _ = self.nodes[index]
+        config = dataclasses.replace(config, child_skip=child_skip, sibling_skip=sibling_skip)
+        hist = None if parent < 0 else m.beats_histogram(self.parents[parent][0], self.lanes)
+        return m.run_node(records, config, self.lanes, hist)
+
     # output
     def write(self, folder):
         path = folder / f"{self.name}_lanes{self.lanes}.txt"
@@ -115,6 +124,8 @@
             lines.extend(f"{w:x} {2 * n + last}" for w, last, n in groups)
             lines.append(f"beats {len(result.beats)}")
             lines.extend(f"{tuser} {tlast} {data:x}" for tuser, tlast, data in result.beats)
+            if config.child_skip or config.sibling_skip:
+                lines.append(f"skip {index} {config.child_skip:08x} {config.sibling_skip:08x}")
         lines.append("end")
         path.write_text("\n".join(lines) + "\n")
         return path
@@ -400,17 +411,140 @@
     assert result.sibling_split.register not in (0, result.child_split.register)
 
 
+def skip_masks(case):
+    rng = case.rng
+    lanes = case.lanes
+    every = (1 << lanes) - 1
+    odd = 0xAA & every
+    even = 0x55 & every
+
+    def drawn(n, strength):
+        # Each record has a hidden value u that sets the sign of its gradient. Feature f
+        # holds u as its bin with probability strength[f] and noise otherwise, so the
+        # strongest feature that a mask leaves gives the best split.
+        u = rng.integers(0, 128, n)
+        bins = rng.integers(0, 128, (n, 8))
+        keep = rng.random((n, 8)) < np.asarray(strength)
+        bins[keep] = np.broadcast_to(u[:, None], (n, 8))[keep]
+        grad = np.where(u < 64, 2000, -2000) + rng.integers(-500, 500, n)
+        return bins, grad, rng.integers(50, 150, n)
+
+    def pair(n, child_strength, sibling_strength, side):
+        # records of both children in random order
+        select = (rng.random(n) < 0.5).astype(int)
+        bins = np.zeros((n, 8), int)
+        grad = np.zeros(n, int)
+        hess = np.zeros(n, int)
+        for strength, mine in ((child_strength, select == side), (sibling_strength, select != side)):
+            bins[mine], grad[mine], hess[mine] = drawn(int(mine.sum()), strength)
+        return last_at(case.records(n, select, bins=bins, grad=grad, hess=hess), n - 1)
+
+    odd_strong = [0.55, 0.9, 0.5, 0.6, 0.45, 0.7, 0.4, 0.5]
+    even_strong = [0.5, 0.6, 0.9, 0.55, 0.7, 0.45, 0.65, 0.4]
+
+    def moved(index, child_skip, sibling_skip):
+        # the masks change both splits, so a mask that is not applied shows
+        result = case.nodes[index][3]
+        other = case.rerun(index, child_skip, sibling_skip)
+        assert result.child_split.register != other.child_split.register
+        assert result.sibling_split.register != other.sibling_split.register
+
+    # k0: child and sibling with draws of their own
+    records = pair(600, odd_strong, even_strong, 0)
+    k0 = case.node(records, side=0, child_skip=odd, sibling_skip=even,
+                   parent=case.parent_of(records))
+    moved(k0, 0, 0)
+    moved(k0, even, odd)
+
+    # k1 and k2: every feature skipped on one side, one feature left on the other
+    records = pair(600, odd_strong, even_strong, 1)
+    k1 = case.node(records, side=1, child_skip=0xFFFFFFFF, sibling_skip=every & ~(1 << 4),
+                   parent=case.parent_of(records))
+    result = case.nodes[k1][3]
+    assert not result.child_split.found
+    assert result.sibling_split.found and result.sibling_split.feature == 4
+    moved(k1, 0, 0)
+    records = pair(600, odd_strong, even_strong, 0)
+    k2 = case.node(records, side=0, child_skip=every & ~(1 << (lanes - 1)), sibling_skip=every,
+                   parent=case.parent_of(records))
+    result = case.nodes[k2][3]
+    assert result.child_split.found and result.child_split.feature == lanes - 1
+    assert not result.sibling_split.found
+    moved(k2, 0, 0)
+
+    # k3: feature 1 is feature 0 divided by 4 and features 2 and 4 repeat feature 0, so
+    # the best split of feature 0 ties with one of each. Skipping feature 0 hands the
+    # child's split to feature 1, and skipping features 0 to 2 hands the sibling's to
+    # feature 4, each with the same gain.
+    n = 500
+    coarse = rng.integers(0, 32, n)
+    bins = rng.integers(0, 128, (n, 8))
+    bins[:, 0] = 4 * coarse + 3
+    bins[:, 1] = coarse
+    bins[:, 2] = bins[:, 0]
+    bins[:, 4] = bins[:, 0]
+    bins[:, 5] = coarse
+    grad = np.where(coarse < 13, 20000, -20000) + rng.integers(-50, 50, n)
+    records = last_at(case.records(n, 0.5, bins=bins, grad=grad, hess=rng.integers(100, 200, n),
+                                   reserved=False), n - 1)
+    k3 = case.node(records, side=1, child_skip=0x01, sibling_skip=0x07,
+                   parent=case.parent_of(records))
+    result = case.nodes[k3][3]
+    plain = case.rerun(k3)
+    assert plain.child_split.feature == 0 and plain.sibling_split.feature == 0
+    assert (result.child_split.feature, result.child_split.bin) == (1, (plain.child_split.bin - 3) // 4)
+    assert (result.sibling_split.feature, result.sibling_split.bin) == (4, plain.sibling_split.bin)
+    assert result.child_split.gain == plain.child_split.gain
+    assert result.sibling_split.gain == plain.sibling_split.gain
+
+    # k4 and k5: roots, which have no sibling search
+    records = pair(600, odd_strong, odd_strong, 0)
+    k4 = case.node(records, side=0, root=True, sibling_skip=every)
+    best = case.nodes[k4][3].child_split
+    assert best.found and best.register == case.rerun(k4).child_split.register
+    records = pair(600, even_strong, even_strong, 1)
+    plain = m.run_node(records, m.NodeConfig(side=1, root=True, count=len(records)), lanes)
+    child_skip = 1 << plain.child_split.feature
+    k5 = case.node(records, side=1, root=True, child_skip=child_skip,
+                   sibling_skip=every & ~child_skip)
+    result = case.nodes[k5][3]
+    assert result.child_split.found and result.child_split.feature != plain.child_split.feature
+
+    # k6 before a ring reset, and k7 after it with both masks back at zero
+    records = pair(600, odd_strong, even_strong, 1)
+    k6 = case.node(records, side=1, child_skip=odd, sibling_skip=even,
+                   parent=case.parent_of(records))
+    moved(k6, 0, 0)
+    records = pair(600, odd_strong, even_strong, 0)
+    k7 = case.node(records, side=0, parent=case.parent_of(records))
+    moved(k7, odd, even)
+    moved(k7, every, every)
+
+    # k8 root abandoned by a core reset, k9 with new masks after it
+    records = last_at(case.records(3000, 0.5), 2999)
+    case.node(records, side=0, root=True, child_skip=every, sibling_skip=every)
+    records = pair(600, odd_strong, even_strong, 0)
+    k9 = case.node(records, side=0, child_skip=0x02, sibling_skip=0x04,
+                   parent=case.parent_of(records))
+    moved(k9, 0, 0)
+    moved(k9, every, every)
+
+
 RUNS = [workload, same_bin, node_pairs, core_reset, ring_reset, stream_errors, ring_protocol,
-        splits, prefetch, root_mixed, result_reset]
+        splits, prefetch, root_mixed, result_reset, skip_masks]
 
 
 def main():
     parser = argparse.ArgumentParser(description=__doc__)
     parser.add_argument("--lanes", type=int, default=8, choices=[6, 7, 8])
     parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
+    parser.add_argument("--only", nargs="+", choices=[run.__name__ for run in RUNS],
+                        help="write these runs alone")
     args = parser.parse_args()
     args.out.mkdir(parents=True, exist_ok=True)
     for run in RUNS:
+        if args.only and run.__name__ not in args.only:
+            continue
         case = Case(run.__name__, args.lanes)
         run(case)
         path = case.write(args.out)
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-22 15:29:39.113751670 +0000
+++ b/model/test_model.py	2026-12-22 16:49:33.186162588 +0000
@@ -136,3 +136,70 @@
     assert not result.record_error and len(result.beats) == 256
     result = m.run_node(m.Records.empty(), root_config(0, lam=0.0), 8)
     assert not result.child_split.found
+
+
+def test_identity_revision():
+    assert m.identity(6) == 0x47420206
+
+
+def spread_records(select=0, offset=0):
+    # two records apart in every feature (bin f + offset and bin 100 + offset), so every
+    # feature splits them alike and the tie goes to feature 0 at its lowest bin
+    bins = np.array([[f + offset for f in range(8)], [100 + offset] * 8])
+    return m.make_records(bins, [100, -100], [10, 10], select)
+
+
+def masked_root(records, lanes=8, child_skip=0, sibling_skip=0):
+    config = m.NodeConfig(side=0, root=True, count=len(records), min_hessian=1,
+                          child_skip=child_skip, sibling_skip=sibling_skip)
+    return m.run_node(records, config, lanes)
+
+
+def test_skipped_feature_hands_a_tie_to_the_next():
+    plain = masked_root(spread_records()).child_split
+    assert (plain.feature, plain.bin) == (0, 0)
+    for skip, winner in ((0x01, 1), (0x03, 2), (0x7F, 7), (0x7D, 1)):
+        split = masked_root(spread_records(), child_skip=skip).child_split
+        assert (split.feature, split.bin, split.gain) == (winner, winner, plain.gain)
+
+
+def test_every_feature_skipped_reports_no_split():
+    plain = masked_root(spread_records())
+    result = masked_root(spread_records(), child_skip=0xFF)
+    assert not result.child_split.found
+    assert result.registers()[:2] == [0, 0]
+    assert result.registers()[4:] == plain.registers()[4:]
+    assert result.beats == plain.beats
+
+
+def test_unused_mask_bits_are_ignored():
+    assert m.skip_register(0xFFFFFFFF, 6) == 0x3F
+    assert m.skip_register(0xFFFFFFC0, 6) == 0
+    plain = masked_root(spread_records(), lanes=6)
+    result = masked_root(spread_records(), lanes=6, child_skip=0xFFFFFFC0)
+    assert result.child_split == plain.child_split
+
+
+def test_root_ignores_sibling_skip():
+    plain = masked_root(spread_records())
+    result = masked_root(spread_records(), sibling_skip=0xFF)
+    assert result.child_split == plain.child_split
+    assert not result.sibling_split.found
+
+
+def test_each_side_has_its_own_mask():
+    lanes = 6
+    records = m.Records.concat([spread_records(0), spread_records(1, offset=10)])
+    parent = m.histogram(records, lanes, np.ones(len(records), bool))
+
+    def splits(child_skip, sibling_skip):
+        config = m.NodeConfig(side=0, count=len(records), min_hessian=1,
+                              child_skip=child_skip, sibling_skip=sibling_skip)
+        result = m.run_node(records, config, lanes, parent)
+        return [(s.found, s.feature, s.bin) for s in (result.child_split, result.sibling_split)]
+
+    assert splits(0, 0) == [(True, 0, 0), (True, 0, 10)]
+    assert splits(0x01, 0) == [(True, 1, 1), (True, 0, 10)]
+    assert splits(0, 0x01) == [(True, 0, 0), (True, 1, 11)]
+    assert splits(0x2A, 0x15) == [(True, 0, 0), (True, 1, 11)]
+    assert splits(0x3F, 0x3E) == [(False, 0, 0), (True, 0, 10)]
