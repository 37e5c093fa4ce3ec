"""Reference model of Dardanelle-GBT: histograms, totals and best splits."""

from dataclasses import dataclass, field

import numpy as np

BINS = 128
GROUP_FEATURES = 4
MASK32 = 0xFFFFFFFF

ID_MAGIC = 0x4742
ID_REVISION = 1

# status bits
STATUS_BUSY = 1 << 0
STATUS_READY = 1 << 1
STATUS_DONE = 1 << 2
STATUS_CORE_RESET = 1 << 3
STATUS_RECORD_ERROR = 1 << 4
STATUS_PARENT_ERROR = 1 << 5


def f32_bits(value):
    return int(np.float32(value).view(np.uint32))


def bits_f32(bits):
    return np.uint32(bits).view(np.float32)


def lambda_allowed(bits):
    """Range that the ring station accepts for LAMBDA."""
    bits &= MASK32
    exponent = (bits >> 23) & 0xFF
    return bits == 0 or (bits >> 31 == 0 and 103 <= exponent <= 150)


def identity(lanes):
    return (ID_MAGIC << 16) | (ID_REVISION << 8) | lanes


@dataclass
class Records:
    """Records of one node as the DMA offers them."""

    bins: np.ndarray      # (n, 8) uint8, 7-bit bins
    grad: np.ndarray      # (n,) int16
    hess: np.ndarray      # (n,) uint16
    select: np.ndarray    # (n,) uint8
    last: np.ndarray      # (n,) uint8, rec_tlast
    reserved: np.ndarray  # (n,) Python ints, bits [127:89] >> 89

    @classmethod
    def empty(cls):
        return cls(np.zeros((0, 8), np.uint8), np.zeros(0, np.int16),
                   np.zeros(0, np.uint16), np.zeros(0, np.uint8),
                   np.zeros(0, np.uint8), np.zeros(0, object))

    def __len__(self):
        return len(self.grad)

    @classmethod
    def concat(cls, parts):
        parts = [p for p in parts if len(p)]
        if not parts:
            return cls.empty()
        return cls(np.concatenate([p.bins for p in parts]),
                   np.concatenate([p.grad for p in parts]),
                   np.concatenate([p.hess for p in parts]),
                   np.concatenate([p.select for p in parts]),
                   np.concatenate([p.last for p in parts]),
                   np.concatenate([p.reserved for p in parts]))

    def word(self, i):
        value = 0
        for f in range(8):
            value |= (int(self.bins[i, f]) & 0x7F) << (7 * f)
        value |= (int(self.grad[i]) & 0xFFFF) << 56
        value |= (int(self.hess[i]) & 0xFFFF) << 72
        value |= (int(self.select[i]) & 1) << 88
        value |= (int(self.reserved[i]) & ((1 << 39) - 1)) << 89
        return value


def make_records(bins, grad, hess, select, last=None, reserved=None):
    bins = np.asarray(bins, dtype=np.int64)
    if bins.ndim == 1:
        bins = np.repeat(bins[:, None], 8, axis=1)
    n = bins.shape[0]
    if bins.shape[1] < 8:
        bins = np.concatenate([bins, np.zeros((n, 8 - bins.shape[1]), np.int64)], axis=1)
    grad = np.broadcast_to(np.asarray(grad, dtype=np.int64), (n,))
    hess = np.broadcast_to(np.asarray(hess, dtype=np.int64), (n,))
    select = np.broadcast_to(np.asarray(select, dtype=np.int64), (n,))
    if last is None:
        last = np.zeros(n, np.int64)
        if n:
            last[-1] = 1
    if reserved is None:
        reserved = np.zeros(n, object)
    assert bins.min(initial=0) >= 0 and bins.max(initial=0) < BINS
    assert grad.min(initial=0) >= -32768 and grad.max(initial=0) <= 32767
    assert hess.min(initial=0) >= 0 and hess.max(initial=0) <= 65535
    return Records(bins.astype(np.uint8), grad.astype(np.int16), hess.astype(np.uint16),
                   (select & 1).astype(np.uint8), np.asarray(last, np.int64).astype(np.uint8),
                   np.asarray(reserved, dtype=object))


@dataclass
class NodeConfig:
    side: int = 0
    root: bool = False
    count: int = 0
    lam: int = 0x3F800000       # LAMBDA register bits
    min_hessian: int = 1


@dataclass
class SplitResult:
    found: bool = False
    feature: int = 0
    bin: int = 0
    gain: int = 0               # binary32 bits

    @property
    def register(self):
        if not self.found:
            return 0
        return (1 << 31) | (self.feature << 8) | self.bin

    @property
    def gain_register(self):
        return self.gain if self.found else 0


@dataclass
class NodeResult:
    child: np.ndarray            # (lanes, 128, 2) uint32: gradient bits, Hessian
    sibling: np.ndarray          # same, zero for a root
    child_g: int
    child_h: int
    sibling_g: int
    sibling_h: int
    child_split: SplitResult
    sibling_split: SplitResult
    record_error: bool
    parent_error: bool = False
    beats: list = field(default_factory=list)   # (tuser, tlast, data)

    def registers(self):
        """Result registers 0x10 to 0x17 in address order."""
        return [self.child_split.register, self.child_split.gain_register,
                self.sibling_split.register, self.sibling_split.gain_register,
                self.child_g & MASK32, self.child_h & MASK32,
                self.sibling_g & MASK32, self.sibling_h & MASK32]

    def status(self):
        """Bits of STATUS that a finished node loads, with ready set."""
        value = STATUS_READY | STATUS_DONE
        if self.record_error:
            value |= STATUS_RECORD_ERROR
        if self.parent_error:
            value |= STATUS_PARENT_ERROR
        return value


def histogram(records, lanes, mask):
    hist = np.zeros((lanes, BINS, 2), np.int64)
    grad = records.grad.astype(np.int64)[mask]
    hess = records.hess.astype(np.int64)[mask]
    for f in range(lanes):
        bins = records.bins[mask, f].astype(np.int64)
        np.add.at(hist[f, :, 0], bins, grad)
        np.add.at(hist[f, :, 1], bins, hess)
    return (hist & MASK32).astype(np.uint32)


def to_int32(values):
    return np.asarray(values, dtype=np.uint32).astype(np.int64).astype(np.uint32).view(np.int32)


def to_f32(values):
    # through float64, which holds every 32-bit integer exactly, so the
    # only rounding is the final one to nearest even
    return np.asarray(values, dtype=np.int64).astype(np.float64).astype(np.float32)


def side_gains(hist, total_g, total_h, lam_bits):
    """Gain of every candidate of one side, shape (lanes, 128), float32."""
    lam = bits_f32(lam_bits)
    grad = hist[:, :, 0].astype(np.int64)
    hess = hist[:, :, 1].astype(np.int64)
    left_g = np.cumsum(grad, axis=1) & MASK32
    left_h = np.cumsum(hess, axis=1) & MASK32
    right_g = (total_g - left_g) & MASK32
    right_h = (total_h - left_h) & MASK32
    left_g = to_int32(left_g).astype(np.int64)
    right_g = to_int32(right_g).astype(np.int64)
    with np.errstate(all="ignore"):
        lgf = to_f32(left_g)
        rgf = to_f32(right_g)
        lhf = to_f32(left_h)
        rhf = to_f32(right_h)
        left = (lgf * lgf) / (lhf + lam)
        right = (rgf * rgf) / (rhf + lam)
        gain = left + right
    return gain.astype(np.float32), left_h, right_h


def best_split(hist, total_g, total_h, lam_bits, min_hessian):
    gain, left_h, right_h = side_gains(hist, total_g & MASK32, total_h & MASK32, lam_bits)
    valid = (left_h >= min_hessian) & (right_h >= min_hessian) & ~np.isnan(gain)
    best = SplitResult()
    best_gain = None
    lanes = hist.shape[0]
    for f in range(lanes):
        for b in range(BINS):
            if not valid[f, b]:
                continue
            g = gain[f, b]
            # scan order is feature then bin, so strictly greater keeps the
            # lowest feature and then the lowest bin among equal gains
            if best_gain is None or g > best_gain:
                best_gain = g
                best = SplitResult(True, f, b, f32_bits(g))
    return best


def beat_value(hist, group, b, lanes):
    value = 0
    for k in range(GROUP_FEATURES):
        f = GROUP_FEATURES * group + k
        if f >= lanes:
            continue
        value |= int(hist[f, b, 0]) << (64 * k)
        value |= int(hist[f, b, 1]) << (64 * k + 32)
    return value


def histogram_beats(hist, lanes):
    """The 256 parent beats of a histogram, in hin order."""
    return [beat_value(hist, g, b, lanes) for g in range(2) for b in range(BINS)]


def beats_histogram(beats, lanes):
    hist = np.zeros((lanes, BINS, 2), np.uint32)
    for g in range(2):
        for b in range(BINS):
            value = beats[BINS * g + b]
            for k in range(GROUP_FEATURES):
                f = GROUP_FEATURES * g + k
                if f < lanes:
                    hist[f, b, 0] = (value >> (64 * k)) & MASK32
                    hist[f, b, 1] = (value >> (64 * k + 32)) & MASK32
    return hist


def record_error(records, count):
    if count == 0:
        return False
    last = records.last[:count]
    return not (last[count - 1] == 1 and not last[:count - 1].any())


def run_node(records, config, lanes, parent=None, parent_error=False):
    """One node: records are those the node accepts, in order."""
    assert len(records) == config.count
    assert 0 <= config.count <= 65536
    assert lambda_allowed(config.lam)
    if config.root:
        match = np.ones(len(records), bool)
    else:
        match = records.select.astype(int) == (config.side & 1)
    grad = records.grad.astype(np.int64)
    hess = records.hess.astype(np.int64)
    child = histogram(records, lanes, match)
    child_g = int(grad[match].sum()) & MASK32
    child_h = int(hess[match].sum()) & MASK32
    sibling_g = int(grad[~match].sum()) & MASK32
    sibling_h = int(hess[~match].sum()) & MASK32
    child_split = best_split(child, child_g, child_h, config.lam, config.min_hessian)
    if config.root:
        sibling = np.zeros_like(child)
        sibling_split = SplitResult()
    else:
        assert parent is not None
        sibling = ((parent.astype(np.int64) - child.astype(np.int64)) & MASK32).astype(np.uint32)
        sibling_split = best_split(sibling, sibling_g, sibling_h, config.lam, config.min_hessian)
    result = NodeResult(child, sibling, child_g, child_h, sibling_g, sibling_h,
                        child_split, sibling_split, record_error(records, config.count),
                        parent_error)
    for g in range(2):
        for b in range(BINS):
            result.beats.append([2 * g, 0, beat_value(child, g, b, lanes)])
            if not config.root:
                result.beats.append([2 * g + 1, 0, beat_value(sibling, g, b, lanes)])
    result.beats[-1][1] = 1
    return result
