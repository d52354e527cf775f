#!/usr/bin/env python3
"""Error of the linearizer model against the exact inverse.

Every y below the clamp threshold is run through the seed and both Newton
steps, and random pixels over the supported range of a are run end to end.
Exits 1 when a seed lies above its root, when 1 - u leaves the normalizer's
range, or when a result is outside 1 + (dn/dS) * BOUND of the exact value.
"""

import argparse
import math
import multiprocessing
import random
import sys

import linearizer as lin


def exact_root(y):
    if y <= 0.0:
        return 0.0
    x = y if y < 0.3 else 1.0 - math.sqrt(max(0.0, 2.0 * math.e * (1.0 / math.e - y)))
    for _ in range(60):
        ex = math.exp(x)
        step = (x - y * ex) / (1.0 - y * ex)
        x -= step
        if abs(step) < 1e-17:
            break
    return x


def sweep_y(bounds):
    start, stop = bounds
    seed_over = 0
    largest_shift = 0
    worst = {}
    for y in range(start, stop):
        x0 = lin.seed(y)
        trace = []
        x = lin.newton(0, x0, y, trace)
        x = lin.newton(1, x, y, trace)
        largest_shift = max(largest_shift, trace[0]["shift"], trace[1]["shift"])
        xr = exact_root(y / 2.0 ** 24)
        if x0 / 2.0 ** 24 > xr:
            seed_over += 1
        if xr > 0:
            band = min(int(xr * 10), 9)
            absolute = abs(x - xr * 2.0 ** 24)
            relative = absolute / (xr * 2.0 ** 24)
            entry = worst.get(band, (0.0, 0.0, 0))
            worst[band] = (max(entry[0], relative), max(entry[1], absolute), y if relative > entry[0] else entry[2])
    return seed_over, largest_shift, worst


def pixel(rng, a_word):
    a = a_word / 2.0 ** lin.A_FRAC
    mode = rng.random()
    if mode < 0.3:
        x = rng.uniform(0.0, 1.0)
    elif mode < 0.6:
        x = 1.0 - math.exp(rng.uniform(math.log(0.008), math.log(0.5)))
    else:
        x = min(0.999, rng.uniform(0.0, 100000.0) * a)
    return min((1 << lin.SUM_W) - 1, int(x * math.exp(-x) / a))


def check_pixel(S, a_word, inv_a_word, dark, temp):
    result, clamp = lin.linearize(S, a_word, inv_a_word, dark, temp)
    if clamp:
        return None
    a = a_word / 2.0 ** lin.A_FRAC
    x = exact_root(S * a)
    count = x / a - dark * temp / 2.0 ** lin.TEMP_FRAC
    error = result - min(lin.RESULT_MAX, max(0.0, count))
    return error, x, math.exp(x) / (1.0 - x)


def sweep_pixels(job):
    seed_value, count, bound = job
    rng = random.Random(seed_value)
    worst_low = (0.0,)
    worst_ratio = (0.0,)
    failures = 0
    for _ in range(count):
        a_word, inv_a_word = lin.encode_trim(math.exp(rng.uniform(math.log(2.0 ** -20), math.log(2.0 ** -6))))
        S = pixel(rng, a_word)
        dark = rng.randrange(1 << lin.DARK_W) if rng.random() < 0.5 else 0
        temp = rng.randrange(1 << 16) if dark else 1 << lin.TEMP_FRAC
        checked = check_pixel(S, a_word, inv_a_word, dark, temp)
        if checked is None:
            continue
        error, x, slope = checked
        if x <= 0.5 and abs(error) > worst_low[0]:
            worst_low = (abs(error), S, a_word, dark, temp)
        ratio = (abs(error) - 1.0) / slope
        if ratio > worst_ratio[0]:
            worst_ratio = (ratio, S, a_word, dark, temp, x)
        if abs(error) > 1.0 + bound * slope:
            failures += 1
    return worst_low, worst_ratio, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pixels", type=int, default=400000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bound", type=float, default=1.0 / 16)
    parser.add_argument("--y-step", type=int, default=1, help="sweep every n-th y")
    args = parser.parse_args()

    chunk = 1 << 16
    ranges = [(start, min(start + chunk, lin.Y_MAX)) for start in range(0, lin.Y_MAX, chunk)]
    if args.y_step > 1:
        ranges = [(start, start + 1) for start in range(0, lin.Y_MAX, args.y_step)]
    per_job = args.pixels // args.jobs
    jobs = [(args.seed * 1000 + index, per_job, args.bound) for index in range(args.jobs)]
    with multiprocessing.Pool(args.jobs) as pool:
        y_results = pool.map(sweep_y, ranges)
        pixel_results = pool.map(sweep_pixels, jobs)

    seed_over = sum(result[0] for result in y_results)
    largest_shift = max(result[1] for result in y_results)
    worst = {}
    for result in y_results:
        for band, entry in result[2].items():
            best = worst.get(band, (0.0, 0.0, 0))
            worst[band] = (max(best[0], entry[0]), max(best[1], entry[1]), entry[2] if entry[0] > best[0] else best[2])
    print(f"y values swept: {sum(stop - start for start, stop in ranges)}")
    print(f"seeds above the root: {seed_over}")
    print(f"largest normalizing shift: {largest_shift}")
    for band in sorted(worst):
        print(f"x in [{band / 10:.1f}, {(band + 1) / 10:.1f}): error of x {worst[band][1]:.2f} LSB, relative {worst[band][0]:.3e} at y {worst[band][2]}")

    worst_low = max(result[0] for result in pixel_results)
    worst_ratio = max(result[1] for result in pixel_results)
    failures = sum(result[2] for result in pixel_results)
    print(f"pixels: {per_job * args.jobs}, seed {args.seed}")
    print(f"largest |error| for x <= 0.5: {worst_low[0]:.3f} LSB at S, a, dark, temp = {worst_low[1:]}")
    print(f"largest (|error| - 1) / (dn/dS): {worst_ratio[0]:.4f} at S, a, dark, temp, x = {worst_ratio[1:]}")
    print(f"pixels outside 1 + (dn/dS) * {args.bound}: {failures}")
    return 1 if seed_over or largest_shift > 6 or failures else 0


if __name__ == "__main__":
    sys.exit(main())
