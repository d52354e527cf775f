import argparse
import json
import re
import sys


def worst_drop(path, level):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, f"cannot read {path}: {error}"
    if report.get("top") != level:
        return None, f"{path} is a report on {report.get('top')}, not {level}"
    check = report.get("checks", {}).get("ir")
    if not check:
        left_out = "ir" in report.get("not_run", [])
        return None, f"{path} has no ir check" + (", which that run left out" if left_out else "")

    # the check's own figures first, then the run's
    drops = []
    for name, figure in check.get("figures", {}).items():
        if re.fullmatch(r"ir_drop_pct\w*", name):
            drops.append(figure.get("value") if isinstance(figure, dict) else figure)
    if not drops and "ir_drop_pct" in report.get("figures", {}):
        drops.append(report["figures"]["ir_drop_pct"])
    drops = [drop for drop in drops if isinstance(drop, (int, float))]
    if not drops:
        return None, f"{path} has no ir_drop_pct figure (ir check {check.get('status')})"
    return max(drops), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "REPORT", "LIMIT_PCT"))
    parser.add_argument("--total", type=float, required=True)
    arguments = parser.parse_args()

    failed = False
    total = 0.0
    for name, path, limit in arguments.level:
        drop, reason = worst_drop(path, name)
        if drop is None:
            print(f"FAIL ir split: {reason}")
            failed = True
            continue
        total += drop
        line = f"static drop of {name} {drop:.3f}% of the supply, target at most {float(limit):g}%"
        if drop > float(limit):
            print(f"FAIL ir split: {line}")
            failed = True
        else:
            print(f"PASS ir split: {line}")
    if failed:
        return 1

    line = f"static drop of all levels together {total:.3f}%, target at most {arguments.total:g}%"
    if total > arguments.total:
        print(f"FAIL ir split: {line}")
        return 1
    print(f"PASS ir split: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
