#!/usr/bin/env python3
"""Test vectors for the gain pipeline and the divider, with NumPy float32 results.

Gain lines hold, in hex: GL HL GR HR lambda gain nan. Divider lines hold:
dividend divisor quotient nan. NaN results are written as the canonical
0x7FC00000, which the hardware produces, whatever NaN NumPy returns.
"""

import argparse
import numpy as np

QUIET_NAN = 0x7FC00000
LAMBDA_MAX = 0x4B7FFFFF  # largest value below 2^24
LAMBDA_MIN = 0x33800000  # 2^-24


def gain_reference(gl, hl, gr, hr, lam):
    """Gain in float32 for arrays of uint32 bit patterns, as the reference model computes it."""
    with np.errstate(all="ignore"):
        glf = gl.astype(np.uint32).view(np.int32).astype(np.float32)
        grf = gr.astype(np.uint32).view(np.int32).astype(np.float32)
        hlf = hl.astype(np.uint32).astype(np.float32)
        hrf = hr.astype(np.uint32).astype(np.float32)
        lamf = lam.astype(np.uint32).view(np.float32)
        left = (glf * glf) / (hlf + lamf)
        right = (grf * grf) / (hrf + lamf)
        gain = left + right
    return bits_of(gain), np.isnan(gain), (glf, grf, hlf, hrf)


def divide_reference(dividend, divisor):
    with np.errstate(all="ignore"):
        quotient = dividend.astype(np.uint32).view(np.float32) / divisor.astype(np.uint32).view(np.float32)
    return bits_of(quotient), np.isnan(quotient)


def bits_of(values):
    bits = values.astype(np.float32).view(np.uint32).astype(np.int64)
    bits[np.isnan(values)] = QUIET_NAN
    return bits


def random_int32(rng, count):
    """Signed sums: full range, log-uniform magnitudes, small values, and odd
    13-bit values shifted, whose squares can fall exactly halfway before rounding."""
    kind = rng.integers(0, 4, count)
    full = rng.integers(0, 1 << 32, count, dtype=np.int64)
    length = rng.integers(0, 33, count)
    log = rng.integers(0, 1 << 62, count, dtype=np.int64) >> (62 - length)
    log = np.where(rng.integers(0, 2, count) == 1, -log, log)
    small = rng.integers(-1000, 1001, count, dtype=np.int64)
    odd13 = (rng.integers(1 << 12, 1 << 13, count, dtype=np.int64) | 1) << rng.integers(0, 19, count)
    odd13 = np.where(rng.integers(0, 2, count) == 1, -odd13, odd13)
    value = np.select([kind == 0, kind == 1, kind == 2], [full, log, small], odd13)
    return value & 0xFFFFFFFF


def random_uint32(rng, count):
    kind = rng.integers(0, 3, count)
    full = rng.integers(0, 1 << 32, count, dtype=np.int64)
    length = rng.integers(0, 33, count)
    log = rng.integers(0, 1 << 62, count, dtype=np.int64) >> (62 - length)
    small = rng.integers(0, 1001, count, dtype=np.int64)
    return np.select([kind == 0, kind == 1], [full, log], small) & 0xFFFFFFFF


def random_lambda(rng, count, block=100):
    """Lambda changes only between blocks, as it does between nodes."""
    blocks = count // block + 1
    exponent = rng.integers(103, 151, blocks, dtype=np.int64)
    fraction = rng.integers(0, 1 << 23, blocks, dtype=np.int64)
    value = np.where(rng.integers(0, 8, blocks) == 0, 0, (exponent << 23) | fraction)
    return np.repeat(value, block)[:count]


def edge_gain_vectors():
    """Directed gain cases: (GL, HL, GR, HR, lambda) as Python integers."""
    ints = [0, 1, -1, 2, 3, -3, 4095, 4096, 1 << 24, (1 << 24) + 1, (1 << 24) + 3, -((1 << 24) + 1),
            (1 << 25) + 2, (1 << 25) + 6, 0x7FFFFFFF, -0x7FFFFFFF, -(1 << 31), 0x7FFFFF80, 0x7FFFFFC0,
            8191 << 5, -(8191 << 11), 4097 << 3]
    hessians = [0, 1, 2, 3, 0xFFFFFFFF, 0xFFFFFF7F, 0xFFFFFF80, 0xFFFFFF81, 0xFFFFFE80, (1 << 24) + 1,
                (1 << 24) + 3, 1 << 31, 0x80000080, 0x80000180, 12345678]
    lambdas = [0, LAMBDA_MIN, LAMBDA_MAX, 0x3F800000, 0x3F000000, 0x40000000, 0x33800001, 0x4B7FFFFE,
               0x3DCCCCCD, 0x4B000000, 0x4AFFFFFF]
    cases = []
    for lam in lambdas:
        for g in ints:
            for h in hessians:
                cases.append((g, h, g, h, lam))
                cases.append((g, h, -g - 7, (0xFFFFFFFF - h), lam))
    # 0/0, x/0 and their mixtures, with lambda 0
    cases += [(0, 0, 0, 0, 0), (5, 0, 0, 0, 0), (0, 0, -5, 0, 0), (7, 0, -9, 0, 0),
              (0, 0, 3, 4, 0), (3, 4, 0, 0, 0), (-(1 << 31), 0, 1, 1, 0), (1, 1, -(1 << 31), 0, 0)]
    # largest and smallest quotients
    cases += [(-(1 << 31), 0, -(1 << 31), 0, LAMBDA_MIN), (1, 0xFFFFFFFF, -1, 0xFFFFFFFF, LAMBDA_MAX),
              (1, 0xFFFFFFFF, 0, 0xFFFFFFFF, LAMBDA_MAX), (-(1 << 31), 0, 1, 0xFFFFFFFF, LAMBDA_MIN),
              (0x7FFFFFFF, 0, 0x7FFFFFFF, 1, LAMBDA_MIN)]
    # ties in the denominator and in the final sum (lambda 1)
    cases += [(1, 1 << 24, 1, (1 << 24) + 2, 0x3F800000), (4096, 0, 1, 0, 0x3F800000),
              (4096, 0, 3, 2, 0x3F800000), (4096, 0, 5, 4, 0x3F800000), (8192, 1, 1, 0, 0x3F800000),
              (4096, 0, 1, 1, 0x3F800000)]
    # small exact quotients and ties over a dense grid
    for lam in (0, 0x3F800000, 0x3F000000, 0x40000000):
        for gl in range(-12, 13, 3):
            for hl in range(0, 9):
                for gr in (-4096, -64, -5, 0, 1, 8, 4096):
                    for hr in (0, 1, 3, 7, 15):
                        cases.append((gl, hl, gr, hr, lam))
    return cases


def edge_divide_vectors():
    """Directed divider cases: (dividend, divisor) bit patterns."""
    one = 0x3F800000
    cases = [(0, 0), (one, 0), (0, one), (0x5EFFFFFF, 0), (0, 0x4F800000)]
    for a in (one, 0x3FFFFFFF, 0x3F800001, 0x3FC00000, 0x40400000, 0x5EFFFFFF, 0x4B7FFFFF):
        for b in (one, 0x3FFFFFFF, 0x3F800001, 0x3FC00000, 0x40400000, 0x33800000, 0x4F800000, 0x4B7FFFFF):
            cases.append((a, b))
    # exact quotients: products of small integers
    for x in range(1, 200):
        for y in (1, 3, 5, 7, 9, 11, 13, 255, 4095, 8191):
            cases.append((integer_float32(x * y), integer_float32(y)))
    return cases


def random_divide_vectors(rng, count):
    """Dividends in [1, 2^63), divisors in [2^-24, 2^33), as in the gain."""
    dividend = (rng.integers(127, 190, count, dtype=np.int64) << 23) | rng.integers(0, 1 << 23, count)
    divisor = (rng.integers(103, 160, count, dtype=np.int64) << 23) | rng.integers(0, 1 << 23, count)
    close = rng.integers(0, 4, count) == 0
    divisor = np.where(close, (divisor & ~0x7FFFFF) | (dividend & 0x7FFFFF) ^ rng.integers(0, 8, count), divisor)
    return dividend, divisor


def integer_float32(integer):
    """Bit pattern of an integer rounded to binary32, nearest even."""
    magnitude = abs(integer)
    if magnitude == 0:
        return 0
    length = magnitude.bit_length()
    shift = max(length - 24, 0)
    kept = (magnitude >> shift) << max(24 - length, 0)
    dropped = magnitude - ((magnitude >> shift) << shift)
    half = (1 << shift) >> 1
    if shift and (dropped > half or (dropped == half and kept & 1)):
        kept += 1
    exponent = length - 1 + 127
    if kept == 1 << 24:
        kept >>= 1
        exponent += 1
    sign = 1 << 31 if integer < 0 else 0
    return sign | (exponent << 23) | (kept & 0x7FFFFF)


def check_conversions(glf, grf, hlf, hrf, gl, gr, hl, hr):
    """NumPy must convert integers with round to nearest even, checked on every vector."""
    for floats, ints, signed in ((glf, gl, True), (grf, gr, True), (hlf, hl, False), (hrf, hr, False)):
        for value, integer in zip(floats.view(np.uint32).tolist(), ints.tolist()):
            if signed and integer >= 1 << 31:
                integer -= 1 << 32
            expected = integer_float32(integer)
            if value != expected:
                raise SystemExit(f"conversion of {integer} gave {value:08x}, expected {expected:08x}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--random", type=int, default=200000, help="number of random vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--divider", action="store_true", help="write divider vectors instead")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    if args.divider:
        edges = edge_divide_vectors()
        dividend, divisor = random_divide_vectors(rng, args.random)
        dividend = np.concatenate([np.array([e[0] for e in edges], dtype=np.int64), dividend])
        divisor = np.concatenate([np.array([e[1] for e in edges], dtype=np.int64), divisor])
        quotient, nan = divide_reference(dividend, divisor)
        with open(args.out, "w") as out:
            for row in zip(dividend, divisor, quotient, nan):
                out.write("%08x %08x %08x %d\n" % tuple(int(v) for v in row))
        print(f"{len(edges)} directed and {args.random} random divider vectors in {args.out}")
        return

    edges = edge_gain_vectors()
    columns = [np.array([e[i] for e in edges], dtype=np.int64) & 0xFFFFFFFF for i in range(5)]
    drawn = [random_int32(rng, args.random), random_uint32(rng, args.random),
              random_int32(rng, args.random), random_uint32(rng, args.random), random_lambda(rng, args.random)]
    gl, hl, gr, hr, lam = (np.concatenate([e, r]) for e, r in zip(columns, drawn))
    gain, nan, floats = gain_reference(gl, hl, gr, hr, lam)
    check_conversions(*floats, gl, gr, hl, hr)
    with open(args.out, "w") as out:
        for row in zip(gl, hl, gr, hr, lam, gain, nan):
            out.write("%08x %08x %08x %08x %08x %08x %d\n" % tuple(int(v) for v in row))
    print(f"{len(edges)} directed and {args.random} random gain vectors in {args.out}")


if __name__ == "__main__":
    main()
