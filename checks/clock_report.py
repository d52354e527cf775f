#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
EDGES = ("early", "late")
PATHS = ("data", "clock")
TRANSITIONS = ("rise", "fall")
DERATE_FLAGS = {"-early", "-late", "-cell_delay", "-net_delay", "-data", "-clock", "-rise", "-fall"}
SCOPES = {"get_lib_cells": "cell", "get_cells": "instance", "get_nets": "net"}

# which timing check a derate reaches, by edge and path
CHECKS = {
    ("early", "data"): "hold data",
    ("early", "clock"): "setup capture clock, hold launch clock",
    ("late", "data"): "setup data",
    ("late", "clock"): "setup launch clock, hold capture clock",
}

DERATE = re.compile(
    r"set_timing_derate((?:\s+-[a-z_]+)+)\s+([0-9.]+)"
    r"(?:\s+\[(get_lib_cells|get_cells|get_nets)\s+(?:\{([^{}]+)\}|([^\s\[\]{}]+))\])?\s*$")
UNCERTAINTY = re.compile(r"set_clock_uncertainty(?:\s+-(setup|hold))?\s+([0-9.]+)\s+([A-Za-z_][\w.]*)\s*$")
CLOCK = re.compile(r"create_clock\s+-name\s+(\S+)\s")
OPERATING = re.compile(r"set_operating_conditions\b.*-analysis_type\s+(\S+)")


class ReportError(Exception):
    pass


def read_lines(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"cannot read {path} ({error.strerror})")
    return text.replace("\\\n", " ").splitlines()


def parse_constraints(path):
    """Derates, uncertainty and clocks from a constraint file written by the timer."""
    derates = {}
    uncertainty = {}
    clocks = []
    for line in read_lines(path):
        line = line.strip()
        command = line.split(" ", 1)[0]
        if command == "create_clock":
            match = CLOCK.match(line)
            if not match:
                raise ReportError(f"unparsed line in {path}: {line}")
            clocks.append(match.group(1))
        elif command == "set_timing_derate":
            parse_derate(line, path, derates)
        elif command == "set_clock_uncertainty":
            match = UNCERTAINTY.match(line)
            if not match:
                raise ReportError(f"unparsed line in {path}: {line}")
            check, value, clock = match.groups()
            for each in [check] if check else ["setup", "hold"]:
                uncertainty[(clock, each)] = float(value)
        elif command == "set_operating_conditions" and "-analysis_type" in line:
            # early and late derates mean what the table says only under on-chip variation
            match = OPERATING.match(line)
            if not match or match.group(1) != "on_chip_variation":
                raise ReportError(f"unparsed line in {path}: {line}")
    if not clocks:
        raise ReportError(f"{path} defines no clock")
    return derates, uncertainty, clocks


def parse_derate(line, path, derates):
    match = DERATE.match(line)
    if not match:
        raise ReportError(f"unparsed line in {path}: {line}")
    flags = set(match.group(1).split())
    value = float(match.group(2))
    if flags - DERATE_FLAGS:
        raise ReportError(f"unparsed line in {path}: {line}")

    edges = [flag[1:] for flag in ("-early", "-late") if flag in flags]
    types = [flag[1:] for flag in ("-cell_delay", "-net_delay") if flag in flags] or ["cell_delay", "net_delay"]
    paths = [flag[1:] for flag in ("-data", "-clock") if flag in flags] or list(PATHS)
    transitions = [flag[1:] for flag in ("-rise", "-fall") if flag in flags] or list(TRANSITIONS)
    if len(edges) != 1:
        raise ReportError(f"unparsed line in {path}: {line}")

    scope = "all"
    if match.group(3):
        kind = SCOPES[match.group(3)]
        name = (match.group(4) or match.group(5)).strip()
        if kind == "cell":
            name = name.split("/")[-1]
        if (kind == "net") != (types == ["net_delay"]) or len(types) != 1:
            raise ReportError(f"unparsed line in {path}: {line}")
        scope = f"{kind} {name}"
    for kind in types:
        for each_path in paths:
            for transition in transitions:
                derates[(kind, scope, edges[0], each_path, transition)] = value


def read_trunk(path):
    nets = {}
    wire = {}
    instances = {}
    for line in read_lines(path):
        words = line.split()
        try:
            if words[0] == "instances" and len(words) == 3:
                instances[words[1]] = int(words[2])
            elif words[0] == "nets" and len(words) == 4:
                nets[(words[1], words[2])] = int(words[3])
            elif words[0] == "wire" and len(words) == 5:
                wire.setdefault((words[1], words[2]), {})[words[3]] = float(words[4])
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise ReportError(f"unparsed line in {path}: {line}")
    clocks = sorted({clock for clock, _ in nets})
    if not clocks:
        raise ReportError(f"{path} holds no clock tree")
    return clocks, nets, wire, instances


def layer_order(layer):
    number = re.sub(r"\D", "", layer)
    return (int(number) if number else 99, layer)


def trunk_section(level, trunk, layers, target):
    clocks, nets, wire, _ = trunk
    lines = [
        "Clock trunks",
        "",
        "The trunk of a clock is every net of its tree from the clock port down to the inputs of the",
        "last buffer level, that is every net that drives only buffers and inverters. Nets that drive",
        "a register, SRAM, partition or clock gate clock pin are leaf nets and are counted apart.",
        f"The trunk layers of {level} are {'-'.join(layers)}, and at least {target:g}% of the trunk wire",
        "is to lie on them.",
        "",
    ]
    shares = {}
    for clock in clocks:
        length = wire.get((clock, "trunk"), {})
        total = sum(length.values())
        if total <= 0.0:
            raise ReportError(f"{clock} has no trunk wire")
        on_layers = sum(length.get(layer, 0.0) for layer in layers)
        share = 100.0 * on_layers / total
        shares[clock] = share
        leaf = sum(wire.get((clock, "leaf"), {}).values())
        lines.append(f"{clock}: {nets[(clock, 'trunk')]} trunk nets, {nets.get((clock, 'leaf'), 0)} leaf nets "
                     f"({leaf:.1f} um of leaf wire)")
        lines.append(f"  {'layer':<10}{'trunk (um)':>12}{'share':>9}")
        for layer in sorted(length, key=layer_order):
            lines.append(f"  {layer:<10}{length[layer]:>12.1f}{100.0 * length[layer] / total:>8.2f}%")
        lines.append(f"  {'total':<10}{total:>12.1f}")
        verdict = "met" if share >= target else "missed"
        lines.append(f"  {'on ' + '-'.join(layers):<10}{on_layers:>12.1f}{share:>8.2f}%   "
                     f"target at least {target:g}%, {verdict}")
        lines.append("")
    return lines, shares


def derate_rows(columns, tables):
    """Rows of the derate table: label fields and one value for each column."""
    keys = set()
    for derates, _, _ in tables.values():
        keys.update((kind, scope, edge, path) for kind, scope, edge, path, _ in derates)
    scopes = sorted({scope for _, scope, _, _ in keys if scope != "all"})

    def value(column, kind, scope, edge, path, transition):
        derates = tables[column][0]
        key = (kind, scope, edge, path, transition)
        if key in derates:
            return derates[key]
        # a factor that was never set is 1.0, and a scoped one falls back on the global factor
        return 1.0 if scope == "all" else None

    def rows_for(label, scope_label, edge, path, compute):
        split = any(compute(column, "rise") != compute(column, "fall") for column in columns)
        found = []
        for transition in (TRANSITIONS if split else (None,)):
            values = [compute(column, transition or "rise") for column in columns]
            if all(each is None for each in values):
                continue
            edge_label = f"{edge} {transition}" if transition else edge
            found.append((label, scope_label, edge_label, path, CHECKS[(edge, path)],
                          [f"{each:.2f}" if each is not None else "-" for each in values]))
        return found

    rows = []
    for kind, label in (("cell_delay", "cell delay derate"), ("net_delay", "net delay derate")):
        for scope in ["all"] + [scope for scope in scopes if (kind == "net_delay") == scope.startswith("net ")]:
            scope_label = {"cell_delay": "all cells", "net_delay": "all nets"}[kind] if scope == "all" else scope
            for edge in EDGES:
                for path in PATHS:
                    rows += rows_for(label, scope_label, edge, path,
                                     lambda column, transition, kind=kind, scope=scope, edge=edge, path=path:
                                     value(column, kind, scope, edge, path, transition))

    # Variation is taken as equal on both sides, so whatever a late cell factor holds beyond the
    # mirror of its early factor (2 - early) is aging.
    for scope in ["all"] + [scope for scope in scopes if not scope.startswith("net ")]:
        scope_label = "all cells" if scope == "all" else scope
        for path in PATHS:
            def aging(column, transition, scope=scope, path=path):
                early = value(column, "cell_delay", scope, "early", path, transition)
                late = value(column, "cell_delay", scope, "late", path, transition)
                if early is None or late is None:
                    return None
                return round(late - (2.0 - early), 6) + 0.0
            rows += rows_for("aging in late cell derate", scope_label, "late", path, aging)
    return rows


def uncertainty_rows(columns, tables):
    clocks = sorted({clock for _, _, defined in tables.values() for clock in defined})
    rows = []
    for clock in clocks:
        for check in ("setup", "hold"):
            values = [tables[column][1].get((clock, check), 0.0) for column in columns]
            rows.append((f"{check} uncertainty (ps)", clock, "", "", check, [f"{each:.1f}" for each in values]))
    # Aging at the fast corner is carried as uncertainty, so any uncertainty above the slow
    # corner's in the same mode is aging.
    for clock in clocks:
        for check in ("setup", "hold"):
            values = []
            for mode, corner in columns:
                if (mode, "SS") not in tables:
                    values.append("-")
                    continue
                slow = tables[(mode, "SS")][1].get((clock, check), 0.0)
                aged = tables[(mode, corner)][1].get((clock, check), 0.0) - slow
                values.append(f"{round(aged, 6) + 0.0:.1f}")
            rows.append((f"aging in {check} uncertainty (ps)", clock, "", "", check, values))
    return rows


def derate_section(columns, tables, instances, srams):
    lines = [
        "Derates, clock uncertainty and aging",
        "",
        "Each column is one timer session of the final layout with its extracted parasitics, in which",
        "the mode's constraints were read with the clock tree built and written back by the timer.",
        "SS, TT and FF take the slow, typical and fast sign-off roles. Derates are factors on delay,",
        "uncertainty is in ps. A scoped derate replaces the global one for its objects, and '-' marks",
        "a factor left to the global one. The aging rows are derived: a late cell factor above the",
        "mirror of its early factor (2 - early), and uncertainty above the slow corner's in the same",
        "mode.",
        "",
    ]
    for name, count in sorted(instances.items()):
        placed = f"{count} instances" if count else "no instance at this level"
        if name in srams:
            lines.append(f"The SRAM {name} has a typical view only and gets its own cell derate ({placed}).")
        else:
            lines.append(f"The hardened block {name} ({placed}) is timed by its timing views, and the global cell")
            lines.append("derates apply to their arcs as well.")
    if instances:
        lines.append("")

    rows = derate_rows(columns, tables) + uncertainty_rows(columns, tables)
    widths = [max(len(row[index]) for row in rows + [("term", "scope", "edge", "path", "check", [])])
              for index in range(5)]
    header = ["term", "scope", "edge", "path", "check"]
    labels = "  ".join(f"{field:<{width}}" for field, width in zip(header, widths))
    lines.append(labels + "".join(f"{mode:>9}" for mode, _ in columns))
    lines.append(" " * len(labels) + "".join(f"{corner:>9}" for _, corner in columns))
    for row in rows:
        fields = "  ".join(f"{field:<{width}}" for field, width in zip(row[:5], widths))
        lines.append(fields + "".join(f"{each:>9}" for each in row[5]))
    return lines


def file_line(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise ReportError(f"cannot read {path} ({error.strerror})")
    stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
    return f"{path} (sha256 {digest.hexdigest()[:16]}, written {stamp})"


def commit_line(paths):
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        changes = subprocess.run(["git", "status", "--porcelain", "--", *paths], capture_output=True, text=True,
                                 check=True)
    except (OSError, subprocess.CalledProcessError):
        return "not a git checkout"
    changed = sorted(line[3:] for line in changes.stdout.splitlines())
    if changed:
        return f"{head.stdout.strip()}, with local changes to {', '.join(changed)}"
    return head.stdout.strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sessions", required=True, help="folder of the written constraints and trunk wire")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--trunk-layers", required=True)
    parser.add_argument("--target", type=float, required=True)
    parser.add_argument("--sram", required=True, help="SRAM cells, which get their own cell derate")
    parser.add_argument("--sources", default="", help="files whose local changes the report names")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        layers = args.trunk_layers.split()
        if not layers:
            raise ReportError("no trunk layers given")
        columns = [(mode, corner) for mode in args.modes.split() for corner in args.corners.split()]
        for _, corner in columns:
            if corner not in ROLES:
                raise ReportError(f"no sign-off role for corner {corner}")
        layout = file_line(args.layout)
        parasitics = file_line(args.spef)

        tables = {}
        for mode, corner in columns:
            path = os.path.join(args.sessions, f"{mode}_{corner}.sdc")
            if os.path.exists(path) and os.path.getmtime(path) < os.path.getmtime(args.layout):
                raise ReportError(f"{path} was written before {args.layout}")
            tables[(mode, corner)] = parse_constraints(path)
        trunk = read_trunk(os.path.join(args.sessions, "trunk.txt"))

        trunk_lines, shares = trunk_section(args.level, trunk, layers, args.target)
        lines = [
            f"Clock trunk and derate report of {args.level}",
            "",
            f"layout      {layout}",
            f"parasitics  {parasitics}",
            f"commit      {commit_line(args.sources.split())}",
            "",
        ]
        lines += trunk_lines
        lines += derate_section(columns, tables, trunk[3], args.sram.split())
    except ReportError as error:
        print(f"FAIL clock_report {args.level}: {error}")
        return 1

    # an unchanged report keeps its date, for the targets that depend on it
    text = "\n".join(lines) + "\n"
    try:
        with open(args.output) as handle:
            unchanged = handle.read() == text
    except OSError:
        unchanged = False
    if not unchanged:
        os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
        with open(args.output + ".new", "w") as handle:
            handle.write(text)
        os.replace(args.output + ".new", args.output)
    for clock, share in shares.items():
        print(f"trunk share {args.level} {clock} {share:.2f}% on {'-'.join(layers)}")
    print(f"report written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
