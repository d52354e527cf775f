#!/usr/bin/env python3
"""Hold a routed level's reports to zero router markers and no negative slack,
unless signoff/pending lists the miss under router_drc or routed_slack."""

import pathlib
import re
import sys


def pending_rows(path):
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split(None, 1)
        if words and not words[0].startswith("#"):
            rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def read_summary(path):
    figures = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.fullmatch(r"(worst slack max|tns max|utilization_pct|core_area_um2|cell_area_um2|"
                             r"macro_area_um2|instances|flops|scan_flops)\s+(-?[0-9.]+)", line.strip())
        if match:
            figures[match[1]] = float(match[2])
        elif line.strip() and not line.startswith("scan_chain_lengths"):
            raise ValueError(f"{path}: unread line: {line}")
    for key in ("worst slack max", "tns max"):
        if key not in figures:
            raise ValueError(f"{path}: no '{key}'")
    return figures


def read_hold(path):
    text = pathlib.Path(path).read_text()
    match = re.search(r"^tns min (-?[0-9.]+)$", text, re.M)
    if not match:
        raise ValueError(f"{path}: no 'tns min'")
    return float(match[1]), text.count("(VIOLATED)")


def read_markers(path):
    text = pathlib.Path(path).read_text()
    markers = text.count("violation type:")
    if markers == 0 and text.strip():
        raise ValueError(f"{path}: text without a marker")
    return markers


def main(reports, pending):
    rows = pending_rows(pending)
    summary = read_summary(f"{reports}/route.summary")
    hold_tns, hold_misses = read_hold(f"{reports}/route.hold_fast")
    markers = read_markers(f"{reports}/route.drc")
    slack_missed = summary["worst slack max"] < 0 or summary["tns max"] < 0 or hold_tns < 0 or hold_misses > 0
    print(f"setup wns {summary['worst slack max']} ps, hold tns {hold_tns} ps, router markers {markers}")
    failed = False
    for key, missed, text in (("router_drc", markers > 0, f"{markers} router markers"),
                              ("routed_slack", slack_missed, "negative slack after routing")):
        if missed and key not in rows:
            print(f"FAIL {text}, and signoff/pending has no {key} row")
            failed = True
        elif missed:
            print(f"open {text}: {rows[key]}")
        elif key in rows:
            print(f"FAIL nothing misses under the pending row {key}: remove the row")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: check_routed.py REPORTS_FOLDER PENDING_FILE")
    try:
        sys.exit(main(sys.argv[1], sys.argv[2]))
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
