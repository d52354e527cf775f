#!/usr/bin/env python3
"""Hold a routed level's reports to zero router markers, no negative slack, no illegal
macro, unconnected supply pin, unrouted net, constraint gap or constraint that matches
nothing, unless signoff/pending lists the miss under the row of its kind."""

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


def read_counts(path):
    counts = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.fullmatch(r"(illegal_macros|unconnected_supply_pins|unrouted_nets) ([0-9]+)", line.strip())
        if not match:
            raise ValueError(f"{path}: unread line: {line}")
        counts[match[1]] = int(match[2])
    for key in ("illegal_macros", "unconnected_supply_pins", "unrouted_nets"):
        if key not in counts:
            raise ValueError(f"{path}: no '{key}'")
    return counts


def read_gaps(path):
    # the constraint check writes nothing when it finds no gap
    return sum(1 for line in pathlib.Path(path).read_text().splitlines() if line.strip())


def read_unmatched(path):
    text = pathlib.Path(path).read_text()
    if "scan chains traced" not in text:
        raise ValueError(f"{path}: the final stage did not finish")
    return sum(1 for line in text.splitlines() if "WARNING STA" in line and "not found" in line)


def main(reports, pending, log, stage):
    rows = pending_rows(pending)
    summary = read_summary(f"{reports}/{stage}.summary")
    hold_tns, hold_misses = read_hold(f"{reports}/{stage}.hold_fast")
    markers = read_markers(f"{reports}/{stage}.drc")
    counts = read_counts(f"{reports}/final.checks")
    gaps = read_gaps(f"{reports}/final.constraints")
    unmatched = read_unmatched(log)
    slack_missed = summary["worst slack max"] < 0 or summary["tns max"] < 0 or hold_tns < 0 or hold_misses > 0
    print(f"setup wns {summary['worst slack max']} ps, hold tns {hold_tns} ps, router markers {markers}, "
          f"illegal macros {counts['illegal_macros']}, unconnected supply pins {counts['unconnected_supply_pins']}, "
          f"unrouted nets {counts['unrouted_nets']}, constraint gaps {gaps}, unmatched objects {unmatched}")
    failed = False
    for key, missed, text in (("router_drc", markers > 0, f"{markers} router markers"),
                              ("routed_slack", slack_missed, "negative slack after routing"),
                              ("illegal_macros", counts["illegal_macros"] > 0, f"{counts['illegal_macros']} illegal macros"),
                              ("unconnected_supply", counts["unconnected_supply_pins"] > 0,
                               f"{counts['unconnected_supply_pins']} unconnected supply pins"),
                              ("unrouted_nets", counts["unrouted_nets"] > 0, f"{counts['unrouted_nets']} unrouted nets"),
                              ("constraint_gaps", gaps > 0, f"{gaps} lines of unconstrained or unclocked objects"),
                              ("unmatched_constraints", unmatched > 0, f"{unmatched} constraints that match nothing")):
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
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: check_routed.py REPORTS_FOLDER PENDING_FILE FINAL_LOG [STAGE]")
    try:
        sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4] if len(sys.argv) == 5 else "route"))
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
