#!/usr/bin/env python3
import argparse
import sys

CORNERS = ("SS", "TT", "FF")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    bound = parser.add_mutually_exclusive_group(required=True)
    bound.add_argument("--max", type=float)
    bound.add_argument("--min", type=float)
    parser.add_argument("--unit", default="ps")
    parser.add_argument("--expect", required=True)
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()
    expected = args.expect.split()

    # lines "figure NAME KEY VALUE DETAIL...", one for each expected key
    figures = {}
    failures = []
    for log in args.logs:
        try:
            lines = open(log).read().splitlines()
        except OSError as error:
            failures.append(f"FAIL {args.name}: cannot read {log} ({error.strerror})")
            continue
        for line in lines:
            words = line.split()
            if len(words) < 4 or words[0] != "figure" or words[1] != args.name:
                continue
            key = words[2]
            try:
                value = float(words[3])
            except ValueError:
                failures.append(f"FAIL {args.name} {key}: unread figure in {log}: {line}")
                continue
            if key in figures:
                failures.append(f"FAIL {args.name} {key}: measured twice")
            figures[key] = (value, " ".join(words[4:]))

    unit = args.unit
    limit = args.max if args.max is not None else args.min
    for key in expected:
        if key not in figures:
            failures.append(f"FAIL {args.name} {key}: not measured")
            continue
        value, detail = figures[key]
        print(f"{args.name} {key}: {value:.2f} {unit} {detail}")
        missed = value > limit if args.max is not None else value < limit
        if missed:
            word = "limit" if args.max is not None else "target at least"
            failures.append(f"FAIL {args.name} {key}: {value:.2f} {unit}, {word} {limit:g} {unit} ({detail})")

    measured = [key for key in expected if key in figures]
    if measured:
        worst = (max if args.max is not None else min)(measured, key=lambda key: figures[key][0])
        print(f"{args.name} worst: {figures[worst][0]:.2f} {unit} at {worst}")
        by_corner = []
        for corner in CORNERS:
            keys = [key for key in measured if corner in key.split(":")]
            if keys:
                values = [figures[key][0] for key in keys]
                by_corner.append(f"{corner} {(max if args.max is not None else min)(values):.2f}")
        if by_corner:
            print(f"{args.name} worst by corner: {', '.join(by_corner)} {unit}")

    for failure in failures:
        print(failure)
    if not failures:
        side = "at most" if args.max is not None else "at least"
        print(f"{args.name}: every figure is {side} {limit:g} {unit}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
