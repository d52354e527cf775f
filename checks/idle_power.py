#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
import traceback


def fail(message):
    print(f"FAIL idle_power {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


# bench runs

def run_bench(bench, plusargs, folder, name, saif_ps=None):
    command = [bench] + plusargs
    if saif_ps is not None:
        command += [f"+saif_ps={saif_ps}", f"+saif_dir={folder}"]
    log = os.path.join(folder, f"{name}.log")
    run(command, log, timeout=900)
    figures = {}
    passed = False
    with open(log) as text:
        for line in text:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE":
                figures[fields[1]] = float(fields[2])
            if line.startswith("BENCH PASS"):
                passed = True
    if not passed:
        fail(f"the workload run did not pass, see {log}")
    return figures


# activity files

NET_LINE = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")


def read_saif(path, scope):
    nets = {}
    stack = []
    duration = 0
    with open(path) as text:
        for line in text:
            entry = line.strip()
            if entry.startswith("(INSTANCE "):
                stack.append(entry[len("(INSTANCE "):])
            elif entry == "(NET":
                stack.append(None)
            elif entry == ")":
                if stack:
                    stack.pop()
            elif entry.startswith("(DURATION "):
                duration = int(entry[len("(DURATION "):-1])
            else:
                match = NET_LINE.match(entry)
                if match:
                    path_name = ".".join(stack[:-1])
                    if path_name == scope or path_name.startswith(scope + "."):
                        name = (path_name[len(scope) + 1:] + "." if path_name != scope else "") + match.group(1).replace("\\", "")
                        nets[name] = (int(match.group(3)), int(match.group(4)))
                elif entry and not entry.startswith(("(SAIF", "(DIRECTION", "(PROGRAM", "(DIVIDER", "(TIMESCALE", "//")):
                    fail(f"unread line in {path}: {entry[:80]}")
    if duration == 0 or not nets:
        fail(f"{path} holds no activity under {scope}")
    return nets


# The trace numbers the bits of a vector from its right-hand index, so a
# vector declared [22:5] shows as bits 0 to 17. The elaborated tree gives
# every such range, by instance path.
def packed_ranges(tree_path, top, root):
    with open(tree_path) as text:
        tree = json.load(text)
    nodes = {}

    def index(node):
        if isinstance(node, dict):
            if "addr" in node:
                nodes[node["addr"]] = node
            for value in node.values():
                index(value)
        elif isinstance(node, list):
            for value in node:
                index(value)

    index(tree)

    def packed(address):
        node = nodes.get(address)
        while node is not None:
            kind = node["type"]
            if kind == "BASICDTYPE":
                if "range" not in node:
                    return None
                left, right = (int(value) for value in node["range"].split(":"))
                return left, right
            if kind in ("REFDTYPE", "UNPACKARRAYDTYPE"):
                node = nodes.get(node.get("refDTypep"))
            else:
                return None
        return None

    ranges = {}

    def walk(node, path):
        if isinstance(node, list):
            for value in node:
                walk(value, path)
            return
        if not isinstance(node, dict):
            return
        kind = node.get("type")
        if kind == "VAR":
            bounds = packed(node.get("dtypep"))
            if bounds and bounds[1] != 0:
                ranges[".".join([root] + path + [node["name"]])] = bounds
            return
        if kind == "CELL":
            walk(nodes[node["modp"]], path + [node["name"]])
            return
        if kind in ("GENBLOCK", "BEGIN") and node.get("name"):
            path = path + [node["name"]]
        for key, value in node.items():
            if isinstance(value, (list, dict)) and key not in ("dtypep", "modp"):
                walk(value, path)

    modules = [module for module in tree["modulesp"] if module["name"] == top]
    if not modules:
        fail(f"{tree_path} has no module {top}")
    walk(modules[0], [])
    return ranges


def declared_name(name, ranges):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if not match:
        return name
    bounds = ranges.get(re.sub(r"(\[\d+\])+$", "", match.group(1)))
    if bounds is None:
        return name
    left, right = bounds
    bit = int(match.group(2))
    return f"{match.group(1)}[{right + bit if left >= right else right - bit}]"


def window_table(start, early, end, late, ranges, path):
    length = end - start
    if length <= 0:
        fail(f"empty window from {start} to {end} ps")
    with open(path, "w") as table:
        for name, (high, toggles) in late.items():
            high_before, toggles_before = early.get(name, (0, 0))
            density = (toggles - toggles_before) / (length / 1000.0)
            duty = (high - high_before) / length
            table.write(f"{declared_name(name, ranges)} {density:.6g} {duty:.6g}\n")


# power per level

def start_power(level, block, libs, lefs, tables, folder):
    report = os.path.join(folder, level["name"])
    env = dict(os.environ)
    env.update({
        "POWER_TOP": level["name"],
        "POWER_BLOCK": block,
        "POWER_NETLIST": level["netlist"],
        "POWER_SPEF": level["spef"],
        "POWER_SDC": level["sdc"],
        "POWER_LIBS": " ".join(libs),
        "POWER_LEFS": " ".join(lefs),
        "POWER_TABLES": " ".join(tables),
        "POWER_REPORT": report,
    })
    for suffix in (".full.json", ".idle.json", ".annotation"):
        if os.path.exists(report + suffix):
            os.remove(report + suffix)
    log = report + ".log"
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "idle_power.tcl")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script]
    with open(log, "w") as output:
        process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, env=env)
    return process, log, report


def read_power(report, log):
    result = {"power": {}, "annotation": {}}
    for window in ("full", "idle"):
        path = f"{report}.{window}.json"
        if not os.path.isfile(path):
            fail(f"no power report {path}, see {log}")
        with open(path) as text:
            groups = json.load(text)
        try:
            # standard cells only, since the SRAMs and partition blocks are macros
            result["power"][window] = 1e3 * (groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"])
        except KeyError as missing:
            fail(f"{path} has no group {missing}")
    with open(f"{report}.annotation") as text:
        for line in text:
            fields = line.split()
            if len(fields) < 3 or len(fields) % 2 != 1:
                fail(f"unread line in {report}.annotation: {line.strip()}")
            result["annotation"][fields[0]] = {fields[index]: int(fields[index + 1]) for index in range(1, len(fields), 2)}
    if "design" not in result["annotation"]:
        fail(f"{report}.annotation is cut short, see {log}")
    with open(log) as text:
        found = re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", text.read(), re.MULTILINE)
    if len(found) != 2:
        fail(f"no parasitic annotation counts in {log}")
    result["parasitics"] = {kind: int(count) for count, kind in found}
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--tree", required=True)
    parser.add_argument("--windows", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--partition-scope", required=True)
    parser.add_argument("--top-scope", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--level", nargs=6, action="append", required=True,
                        metavar=("NAME", "NETLIST", "SPEF", "SDC", "LIB", "LEF"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    began = time.time()

    for name, netlist, spef, sdc, lib, lef in args.level:
        for path in (netlist, spef, sdc) + ((lib, lef) if lib != "-" else ()):
            if not os.path.isfile(path):
                fail(f"{path} is missing")
    os.makedirs(args.out, exist_ok=True)

    # windows from the bench's figures
    windows = {}
    with open(args.windows) as text:
        for line in text:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                if len(fields) != 3:
                    fail(f"unread line in {args.windows}: {line.strip()}")
                windows[fields[0]] = (fields[1], fields[2])
    if set(windows) != {"full", "idle"}:
        fail(f"{args.windows} must name the windows full and idle")
    plusargs = args.plusargs.split()
    figures = run_bench(args.bench, plusargs, args.out, "bench")
    bounds = {}
    for window, (first, last) in windows.items():
        for figure in (first, last):
            if figure not in figures:
                fail(f"the workload run printed no FIGURE {figure}")
        bounds[window] = (round(figures[first] * 1000), round(figures[last] * 1000))
        print(f"window {window}: {first} {figures[first]:.3f} ns to {last} {figures[last]:.3f} ns")

    # activity counted from time 0 to each window edge
    scopes = {"partition": args.partition_scope, "top": args.top_scope}
    activity = {}
    for edge in sorted({edge for pair in bounds.values() for edge in pair}):
        # every run must repeat the first, or the windows do not line up
        if run_bench(args.bench, plusargs, args.out, f"bench_{edge}", saif_ps=edge) != figures:
            fail(f"the run traced up to {edge} ps printed other figures than the first run")
        saif = os.path.join(args.out, f"activity_{edge}.saif")
        activity[edge] = {level: read_saif(saif, scope) for level, scope in scopes.items()}
        os.remove(saif)
    root, bench_top = args.top_scope.split(".")[:2]
    ranges = packed_ranges(args.tree, bench_top, f"{root}.{bench_top}")

    tables = {}
    for level, scope in scopes.items():
        level_ranges = {key[len(scope) + 1:]: value for key, value in ranges.items() if key.startswith(scope + ".")}
        for window, (start, end) in bounds.items():
            path = os.path.join(args.out, f"{level}_{window}.activity")
            window_table(start, activity[start][level], end, activity[end][level], level_ranges, path)
            tables[(level, window)] = path

    # both levels side by side, one thread each
    runs = []
    for (name, netlist, spef, sdc, lib, lef), level in zip(args.level, ("partition", "top")):
        definition = {"name": name, "netlist": netlist, "spef": spef, "sdc": sdc}
        libs = args.libs + ([lib] if lib != "-" else [])
        lefs = args.lefs + ([lef] if lef != "-" else [])
        tables_of_level = [tables[(level, "full")], tables[(level, "idle")]]
        runs.append((level, name, start_power(definition, args.level[0][0], libs, lefs, tables_of_level, args.out)))
    results = {}
    for level, name, (process, log, report) in runs:
        try:
            code = process.wait(timeout=3600)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"power run of {name} timed out, see {log}")
        if code != 0:
            fail(f"power run of {name} exited with {code}, see {log}")
        results[level] = read_power(report, log)

    # figures per level, annotated pins the same in both windows
    print(f"partition activity from {args.partition_scope}")
    for level, result in results.items():
        power = result["power"]
        if power["full"] <= 0.0:
            fail(f"full-load power of the {level} is zero")
        print(f"{level}: full load {power['full']:.3f} mW, idle {power['idle']:.3f} mW "
              f"({100.0 * power['idle'] / power['full']:.1f}%)")
        design = result["annotation"]["design"]
        full = result["annotation"]["full"]
        annotated = full["ports"] + full["pins"]
        print(f"{level}: {annotated} of {design['nets']} nets annotated ({100.0 * annotated / design['nets']:.1f}%), "
              f"{full['registers']} of {design['registers']} registers, "
              f"{full['ports']} of {design['ports']} inputs, the rest propagated; "
              f"{result['parasitics']['unannotated']} drivers without parasitics, "
              f"{result['parasitics']['partially unannotated']} partly annotated")

    # every partition and the top's own cells
    partitions = results["top"]["annotation"]["design"].get("blocks", 0)
    if partitions == 0:
        fail(f"the top netlist holds no {args.level[0][0]}")
    total = {}
    for window in ("full", "idle"):
        partition = results["partition"]["power"][window]
        top = results["top"]["power"][window]
        total[window] = partitions * partition + top
        print(f"{window}: partition {partition:.3f} mW, {partitions} partitions {partitions * partition:.3f} mW, "
              f"top {top:.3f} mW, standard cells {total[window]:.3f} mW")
    ratio = 100.0 * total["idle"] / total["full"]
    print(f"run time {time.time() - began:.0f} s")
    if ratio > args.limit_pct:
        fail(f"idle at {ratio:.1f}% of full load, above {args.limit_pct:g}% "
             f"(idle {total['idle']:.3f} mW, full load {total['full']:.3f} mW)")
    print(f"PASS idle_power idle at {ratio:.1f}% of full load, limit {args.limit_pct:g}% "
          f"(idle {total['idle']:.3f} mW, full load {total['full']:.3f} mW)")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        traceback.print_exc()
        fail(f"stopped on {type(error).__name__}: {error}")
