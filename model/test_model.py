"""Hand-worked checks of the reference model."""

import numpy as np

import gbt_model as m


def root_config(count, lam=1.0, min_hessian=0, side=0):
    return m.NodeConfig(side=side, root=True, count=count, lam=m.f32_bits(lam),
                        min_hessian=min_hessian)


def test_zero_hessian_side_is_kept():
    # bin 0: G = 1000, H = 0; bin 1: G = -1000, H = 9; lambda 1, minimum 0
    records = m.make_records([0, 1], [1000, -1000], [0, 9], [0, 0])
    result = m.run_node(records, root_config(2), 8)
    split = result.child_split
    assert split.found and split.feature == 0 and split.bin == 0
    assert m.bits_f32(split.gain) == np.float32(1100000.0)
    assert result.registers()[0] == 0x80000000
    assert result.registers()[1] == m.f32_bits(1100000.0)
    assert not result.sibling_split.found
    assert result.child_g == 0 and result.child_h == 9


def test_minimum_hessian_excludes_empty_side():
    records = m.make_records([0, 1], [1000, -1000], [0, 9], [0, 0])
    result = m.run_node(records, root_config(2, min_hessian=1), 8)
    # bin 0 leaves H = 0 on the left and every later bin H = 0 on the right
    assert not result.child_split.found
    assert result.registers()[:2] == [0, 0]


def test_lambda_zero_gives_infinity_and_nan_is_excluded():
    # bin 0: G = 5, H = 0, bin 3: G = 0, H = 4; lambda 0, minimum 0
    records = m.make_records([0, 3], [5, 0], [0, 4], [1, 1])
    result = m.run_node(records, root_config(2, lam=0.0), 8)
    split = result.child_split
    assert split.found and (split.feature, split.bin) == (0, 0)
    assert split.gain == 0x7F800000


def test_all_nan_reports_no_split():
    records = m.make_records([5, 9], [0, 0], [0, 0], [0, 1])
    result = m.run_node(records, root_config(2, lam=0.0), 8)
    assert not result.child_split.found


def test_tie_goes_to_lowest_feature_then_bin():
    # feature 1 is feature 0 divided by 4, so (f1, b3) and (f0, b15) split
    # the records alike; bins 16 to 19 of feature 0 are empty, so (f0, b15)
    # to (f0, b19) tie as well
    fine = np.array([2, 9, 15, 20, 30, 40])
    grad = np.array([100, 100, 100, -100, -100, -100])
    hess = np.full(6, 10)
    bins = np.zeros((6, 8), np.int64)
    bins[:, 0] = fine
    bins[:, 1] = fine // 4
    records = m.make_records(bins, grad, hess, 0)
    result = m.run_node(records, root_config(6), 8)
    gains, _, _ = m.side_gains(result.child, result.child_g, result.child_h, m.f32_bits(1.0))
    assert gains[0, 15] == gains[1, 3] == gains[0, 19]
    split = result.child_split
    assert (split.feature, split.bin) == (0, 15)
    assert gains[0].max() == gains[0, 15]


def test_sibling_wraps_and_uses_ingress_totals():
    lanes = 6
    records = m.make_records([[1] * 8, [2] * 8], [-7, 11], [3, 4], [0, 1])
    config = m.NodeConfig(side=0, root=False, count=2, lam=m.f32_bits(0.5), min_hessian=1)
    parent = np.zeros((lanes, m.BINS, 2), np.uint32)
    parent[:, 2, 0] = 11
    parent[:, 2, 1] = 4
    result = m.run_node(records, config, lanes, parent)
    assert result.child[0, 1, 0] == (-7) & m.MASK32
    assert result.sibling[0, 1, 0] == 7 and result.sibling[0, 1, 1] == (-3) & m.MASK32
    assert result.sibling[0, 2, 0] == 11
    assert (result.sibling_g, result.sibling_h) == (11, 4)
    assert len(result.beats) == 512
    assert result.beats[0][:2] == [0, 0] and result.beats[1][:2] == [1, 0]
    assert result.beats[256][0] == 2 and result.beats[-1][:2] == [3, 1]
    # group 1 holds features 4 and 5 only at six lanes
    assert result.beats[256 + 2][2] >> 128 == 0


def test_root_counts_every_record():
    records = m.make_records([3, 3, 3], [1, 2, 4], [1, 1, 1], [0, 1, 1])
    result = m.run_node(records, root_config(3, side=0), 8)
    assert result.child_g == 7 and result.child_h == 3
    assert result.sibling_g == 0 and result.sibling_h == 0
    assert len(result.beats) == 256


def test_conversion_rounds_to_nearest_even():
    values = m.to_f32(np.array([16777217, 16777219, -16777217]))
    assert list(values) == [16777216.0, 16777220.0, -16777216.0]


def test_record_error():
    records = m.make_records([0, 0, 0], 1, 1, 0, last=[0, 1, 0])
    assert m.record_error(records, 3)
    records = m.make_records([0, 0, 0], 1, 1, 0, last=[0, 0, 0])
    assert m.record_error(records, 3)
    records = m.make_records([0, 0, 0], 1, 1, 0)
    assert not m.record_error(records, 3)
    assert not m.record_error(m.Records.empty(), 0)


def test_lambda_range():
    assert m.lambda_allowed(0)
    assert m.lambda_allowed(m.f32_bits(2.0 ** -24))
    assert m.lambda_allowed(0x4B7FFFFF)
    assert not m.lambda_allowed(0x4B800000)
    assert not m.lambda_allowed(0x337FFFFF)
    assert not m.lambda_allowed(0x80000000)
    assert not m.lambda_allowed(0x7FC00000)


def test_record_packing():
    records = m.make_records([[1, 2, 3, 4, 5, 6, 7, 127]], [-2], [65535], [1],
                             reserved=[(1 << 39) - 1])
    word = records.word(0)
    assert word & 0x7F == 1 and (word >> 49) & 0x7F == 127
    assert (word >> 56) & 0xFFFF == 0xFFFE
    assert (word >> 72) & 0xFFFF == 0xFFFF
    assert (word >> 88) & 1 == 1
    assert word >> 89 == (1 << 39) - 1


def test_root_without_records():
    # every split is 0/lambda on both sides: gain 0 at (0, 0), or NaN with lambda 0
    result = m.run_node(m.Records.empty(), root_config(0), 8)
    split = result.child_split
    assert split.found and (split.feature, split.bin, split.gain) == (0, 0, 0)
    assert not result.record_error and len(result.beats) == 256
    result = m.run_node(m.Records.empty(), root_config(0, lam=0.0), 8)
    assert not result.child_split.found
