#!/usr/bin/env python3
"""Inputs on which one bit of a partial product of the first Newton step's u
decides a result.

u = y e is summed from four partial products y e[6j+5:6j], so an inverted bit
k of product j moves the sum by 2^(6j+k). That changes u only where the sum
lies that close to a rounding boundary, and a result only where x2 and the
count follow. The partition bench types in three of the lines that

    python3 tests/linearizer/first_step_vectors.py --part 0 --bit 10 --count 500

prints (closed sum 1024, a and 1/a words).
"""

import argparse
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import linearizer as lin  # noqa: E402

MASK24 = (1 << 24) - 1
PART_W = 6


def newton_with_u(step, x, y, u_offset):
    """One Newton step as linearizer.newton, with the u product moved by u_offset."""
    exp_index_w, exp_frac_w, rec_index_w, rec_frac_w = lin.STEPS[step]
    exp_low_w = lin.X_FRAC - exp_index_w
    exp_index = x >> exp_low_w
    exp_frac = (x & ((1 << exp_low_w) - 1)) >> (exp_low_w - exp_frac_w)
    base, delta = lin.EXP[step][exp_index]
    e = (base + ((delta * exp_frac + (1 << (exp_frac_w - 1))) >> exp_frac_w)) & MASK24
    u = ((y * e + (1 << (lin.E_FRAC - 1)) + u_offset) >> lin.E_FRAC) & MASK24
    v = MASK24 & ~u
    shift = lin.leading_zeros(v)
    m = (v << shift) & MASK24
    rec_low_w = 23 - rec_index_w
    rec_index = (m >> rec_low_w) & ((1 << rec_index_w) - 1)
    rec_frac = (m & ((1 << rec_low_w) - 1)) >> (rec_low_w - rec_frac_w)
    base, delta = lin.RECIPROCAL[step][rec_index]
    r = (base - ((delta * rec_frac + (1 << (rec_frac_w - 1))) >> rec_frac_w)) & MASK24
    w = MASK24 & ~x
    ps = ((((u * w) << shift) + (1 << 23)) >> 24) & MASK24
    return ((ps * r + (1 << (lin.E_FRAC - 1))) >> lin.E_FRAC) & MASK24


def offset_of(y, x0, part, bit):
    """Move of the u sum when bit 'bit' of partial product 'part' is inverted."""
    exp_index_w, exp_frac_w, _, _ = lin.STEPS[0]
    exp_low_w = lin.X_FRAC - exp_index_w
    base, delta = lin.EXP[0][x0 >> exp_low_w]
    frac = (x0 & ((1 << exp_low_w) - 1)) >> (exp_low_w - exp_frac_w)
    e = (base + ((delta * frac + (1 << (exp_frac_w - 1))) >> exp_frac_w)) & MASK24
    product = y * ((e >> (PART_W * part)) & ((1 << PART_W) - 1))
    step = 1 << (PART_W * part + bit)
    return -step if (product >> bit) & 1 else step


def x2_of(y, offset):
    x = lin.seed(y)
    x = newton_with_u(0, x, y, offset)
    return lin.newton(1, x, y)


def result_of(x, inv_a, dark):
    count = (x * inv_a + (1 << 23)) >> 24
    return max(0, min(lin.RESULT_MAX, (count - dark + 8) >> 4))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", type=int, required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--sum", type=int, default=1024)
    parser.add_argument("--count", type=int, default=8)
    parser.add_argument("--dark", type=int, default=0, help="dark count in units of 2^-4")
    args = parser.parse_args()

    # y for which the move crosses a rounding boundary of u. The seed is
    # constant on every aligned run of 32 values of y.
    y = numpy.arange(0, lin.Y_MAX, dtype=numpy.int64)
    seeds = numpy.array([lin.seed(value) for value in range(0, lin.Y_MAX, 32)], dtype=numpy.int64)
    x0 = numpy.repeat(seeds, 32)[: y.size]
    exp_index_w, exp_frac_w, _, _ = lin.STEPS[0]
    exp_low_w = lin.X_FRAC - exp_index_w
    table = numpy.array(lin.EXP[0], dtype=numpy.int64)
    base = table[x0 >> exp_low_w, 0]
    delta = table[x0 >> exp_low_w, 1]
    frac = (x0 & ((1 << exp_low_w) - 1)) >> (exp_low_w - exp_frac_w)
    e = (base + ((delta * frac + (1 << (exp_frac_w - 1))) >> exp_frac_w)) & MASK24
    total = y * e + (1 << 21)
    product = y * ((e >> (PART_W * args.part)) & ((1 << PART_W) - 1))
    step = 1 << (PART_W * args.part + args.bit)
    moved = numpy.where((product >> args.bit) & 1, total - step, total + step)
    candidates = y[(moved >> 22) != (total >> 22)]

    found = 0
    for value in candidates:
        value = int(value)
        offset = offset_of(value, lin.seed(value), args.part, args.bit)
        good = x2_of(value, 0)
        bad = x2_of(value, offset)
        if good == bad:
            continue
        # the smallest 1/a word above 2^20 whose result follows x2
        for inv_a in range(1 << 20, 1 << 21):
            if result_of(good, inv_a, args.dark) != result_of(bad, inv_a, args.dark):
                break
        else:
            continue
        a_word = ((value << 14) + args.sum - 1) // args.sum
        y_check = (args.sum * a_word + (1 << 13)) >> 14
        if y_check != value:
            continue
        print(f"y {value} sum {args.sum} a 0x{a_word:08x} inv_a 0x{inv_a:06x} "
              f"x2 {good} result {result_of(good, inv_a, args.dark)} "
              f"moved {result_of(bad, inv_a, args.dark)}")
        found += 1
        if found == args.count:
            break
    print(f"{len(candidates)} values of y move u, {found} listed")


if __name__ == "__main__":
    main()
