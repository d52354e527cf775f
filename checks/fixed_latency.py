#!/usr/bin/env python3
import argparse
import ast
import json
import re
import subprocess
import sys
from pathlib import Path

from file_list import check_files

CHECK = "fixed_latency"


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


def evaluate(node, values):
    if isinstance(node, ast.Constant) and isinstance(node.value, int):
        return node.value
    if isinstance(node, ast.Name) and node.id in values:
        return values[node.id]
    if isinstance(node, ast.BinOp):
        left = evaluate(node.left, values)
        right = evaluate(node.right, values)
        if isinstance(node.op, ast.Add):
            return left + right
        if isinstance(node.op, ast.Sub):
            return left - right
        if isinstance(node.op, ast.Mult):
            return left * right
        if isinstance(node.op, ast.Div):
            return left // right
    raise ValueError


def package_latency(path):
    # integer parameters of dtl_pkg that LATENCY is built from
    values = {}
    pattern = re.compile(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);")
    for name, expression in pattern.findall(path.read_text()):
        try:
            values[name] = evaluate(ast.parse(expression.strip(), mode="eval").body, values)
        except (SyntaxError, ValueError, ZeroDivisionError):
            continue
    if "LATENCY" not in values:
        fail(f"LATENCY not found in {path}")
    return values["LATENCY"]


def source_list(design, rtl):
    files = []
    for name in design["files"]:
        path = rtl / name[len("rtl/"):] if name.startswith("rtl/") else Path(name)
        files.append(path)
    return files


def bench_path(name, tb):
    return tb / name[len("tb/"):] if name.startswith("tb/") else Path(name)


def build(args, design):
    bench = design["bench"]
    tb = Path(args.tb)
    check_files(CHECK, "RTL", source_list(design, Path(args.rtl)))
    check_files(CHECK, "bench", [bench_path(name, tb) for name in bench["files"]])
    files = [Path("checks/clock_gate_cell.sv"), tb / "fakeram_256x64.sv"]
    files += [bench_path(name, tb) for name in bench["files"] if name != "tb/" + bench["top"] + ".sv"]
    files += source_list(design, Path(args.rtl))
    files += [bench_path(name, tb) for name in bench["files"] if name == "tb/" + bench["top"] + ".sv"]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        fail("missing source " + ", ".join(missing))

    objects = Path(args.out) / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs),
               "--timescale", bench.get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", bench["top"], "-Mdir", str(objects), "-o", "bench"]
    command += [str(path) for path in files]
    log = Path(args.out) / "build.log"
    try:
        with log.open("w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=args.build_timeout)
    except subprocess.TimeoutExpired:
        fail(f"bench build timed out after {args.build_timeout} s")
    except OSError as error:
        fail(f"bench build could not start: {error}")
    if result.returncode != 0:
        print("\n".join(log.read_text().splitlines()[-20:]))
        fail(f"bench build failed, see {log}")
    return objects / "bench"


def run(args, executable):
    command = [str(executable), "+test=latency", f"+seed={args.seed}", f"+period_ns={args.period_ns}"]
    log = Path(args.out) / "latency.log"
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.run_timeout)
    except subprocess.TimeoutExpired:
        fail(f"latency run timed out after {args.run_timeout} s")
    except OSError as error:
        fail(f"latency run could not start: {error}")
    log.write_text(result.stdout + result.stderr)
    return result.returncode, result.stdout.splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--tb", default="tb")
    parser.add_argument("--out", required=True)
    parser.add_argument("--design", default="designs/katherine_dtl.json")
    parser.add_argument("--package", default="rtl/dtl_pkg.sv")
    parser.add_argument("--limit", type=int, required=True)
    parser.add_argument("--period-ns", default="0.714")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--build-timeout", type=int, default=2400)
    parser.add_argument("--run-timeout", type=int, default=300)
    args = parser.parse_args()

    Path(args.out).mkdir(parents=True, exist_ok=True)
    design = json.loads(Path(args.design).read_text())
    specified = package_latency(Path(args.package))
    executable = build(args, design)
    code, lines = run(args, executable)

    figures = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 3 and fields[0] == "FIGURE":
            figures[fields[1]] = float(fields[2])
    names = ["pop_latency_min_cycles", "pop_latency_max_cycles", "pop_latency_beats"]
    absent = [name for name in names if name not in figures]
    if absent:
        fail("latency run printed no " + ", ".join(absent))
    low = int(figures["pop_latency_min_cycles"])
    high = int(figures["pop_latency_max_cycles"])
    beats = int(figures["pop_latency_beats"])
    if beats == 0:
        fail("latency run measured no beat")

    print(f"pop to output latency {low} to {high} cycles over {beats} beats, "
          f"specified {specified}, limit {args.limit}")
    if low != high or low != specified or high > args.limit:
        fail(f"pop to output latency {low} to {high} cycles, specified {specified} and at most {args.limit}")
    if specified > args.limit:
        fail(f"specified latency {specified} cycles above the limit of {args.limit}")
    # the simulator's closing report starts with "- "
    bench_lines = [line for line in lines if not line.startswith("- ")]
    last = bench_lines[-1] if bench_lines else ""
    errors = [line for line in lines if "BENCH FAIL" in line or line.startswith("%Error")]
    if code != 0 or last.strip() != "BENCH PASS" or errors:
        fail(f"latency run did not pass (exit {code}, last line '{last}')")
    print(f"PASS {CHECK}: {high} cycles for every one of {beats} beats")


if __name__ == "__main__":
    main()
