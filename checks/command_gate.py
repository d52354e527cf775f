#!/usr/bin/env python3
"""Share of the idle window in which the top's command clock gate is enabled."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import idle_power  # noqa: E402


def fail(message):
    print(f"FAIL command_gate {message}")
    sys.exit(1)


# the bench and trace readers of the idle power check, with this check's failures
idle_power.fail = fail
read_saif = idle_power.read_saif
run_bench = idle_power.run_bench


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--window", nargs=2, required=True, metavar=("FIRST", "LAST"))
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    plusargs = args.plusargs.split()
    figures = run_bench(args.bench, plusargs, args.out, "bench")
    for figure in args.window:
        if figure not in figures:
            fail(f"the workload run printed no FIGURE {figure}")
    start, end = (round(figures[figure] * 1000) for figure in args.window)
    if end <= start:
        fail(f"empty window from {start} to {end} ps")

    # time at 1 from time 0 to each window edge
    high = {}
    for edge in (start, end):
        if run_bench(args.bench, plusargs, args.out, f"bench_{edge}", saif_ps=edge) != figures:
            fail(f"the run traced up to {edge} ps printed other figures than the first run")
        saif = os.path.join(args.out, f"activity_{edge}.saif")
        nets = read_saif(saif, args.scope)
        os.remove(saif)
        if args.net not in nets:
            fail(f"no net {args.net} under {args.scope} in the trace")
        high[edge] = nets[args.net][0]

    share = 100.0 * (high[end] - high[start]) / (end - start)
    print(f"{args.net} at 1 for {high[end] - high[start]} of {end - start} ps of the idle window "
          f"({args.window[0]} to {args.window[1]}), {share:.2f}%")
    if share > args.limit_pct:
        fail(f"the command clock gate is enabled in {share:.2f}% of the idle window, above {args.limit_pct:g}%")
    print(f"PASS command_gate enabled in {share:.2f}% of the idle window, limit {args.limit_pct:g}%")


if __name__ == "__main__":
    main()
