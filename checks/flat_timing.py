import argparse
import os
import re
import sys

CHECKS = {"SS": "setup", "FF": "hold"}
NUMBER = r"(-?[0-9.]+(?:e-?[0-9]+)?)"


def read(path):
    with open(path) as handle:
        return handle.read()


def figure(text, pattern, path):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        raise ValueError(f"no line /{pattern}/ in {path}")
    return float(match.group(1))


def corner_figures(reports, corner):
    check = "max" if corner == "SS" else "min"
    path = os.path.join(reports, f"summary_{corner}.rpt")
    summary = read(path)
    result = {
        "worst": figure(summary, rf"^worst slack {check} {NUMBER}\s*$", path),
        "tns": figure(summary, rf"^tns {check} {NUMBER}\s*$", path),
    }

    # worst path across a partition edge
    path = os.path.join(reports, f"crossing_path_{corner}.rpt")
    crossing = read(path)
    start = re.search(r"^Startpoint: (\S+)", crossing, re.MULTILINE)
    end = re.search(r"^Endpoint: (\S+)", crossing, re.MULTILINE)
    if not start or not end:
        raise ValueError(f"no path across a partition edge in {path}")
    result["crossing"] = figure(crossing, rf"^\s*{NUMBER}\s+slack \((?:MET|VIOLATED)\)", path)
    result["from"] = start.group(1)
    result["to"] = end.group(1)
    path = os.path.join(reports, f"crossing_{corner}.rpt")
    result["endpoints"] = re.findall(rf"^(\S+) .*\s{NUMBER} \((?:MET|VIOLATED)\)\s*$", read(path), re.MULTILINE)

    path = os.path.join(reports, f"summary_{corner}.rpt")
    result["unannotated"] = figure(summary, rf"^unannotated loaded drivers {NUMBER}\s*$", path)
    result["partial"] = figure(summary, rf"^partially annotated drivers {NUMBER}\s*$", path)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports")
    arguments = parser.parse_args()

    failed = []
    rows = []
    for corner, check in CHECKS.items():
        try:
            result = corner_figures(arguments.reports, corner)
        except (OSError, ValueError) as error:
            failed.append(f"FAIL flat timing: {check} at {corner} unread, {error}")
            continue
        rows.append((corner, check, result))
        if result["worst"] < 0:
            failed.append(f"FAIL flat timing: {check} at {corner} worst slack {result['worst']:.2f} ps, "
                          f"TNS {result['tns']:.2f} ps")
        if result["unannotated"] or result["partial"]:
            failed.append(f"FAIL flat timing: at {corner}, {result['unannotated']:.0f} loaded nets without parasitics "
                          f"and {result['partial']:.0f} with some loads not reached")

    if rows:
        print(f"{'corner':8}{'check':8}{'WNS (ps)':>12}{'TNS (ps)':>14}{'crossing (ps)':>15}")
    for corner, check, result in rows:
        print(f"{corner:8}{check:8}{min(result['worst'], 0.0):12.2f}{result['tns']:14.2f}{result['crossing']:15.2f}")
    for corner, check, result in rows:
        print(f"worst {check} path across a partition edge at {corner}: {result['from']} to {result['to']}, "
              f"slack {result['crossing']:.2f} ps")
        for endpoint, slack in sorted(result["endpoints"], key=lambda item: float(item[1]))[:5]:
            print(f"  {float(slack):10.2f} ps at {endpoint}")
        print(f"worst {check} slack at {corner}: {result['worst']:.2f} ps")
    for line in failed:
        print(line)
    if failed:
        return 1
    print("PASS flat timing: no negative slack at SS setup or FF hold across the hierarchy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
