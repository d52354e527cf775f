#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

from file_list import check_files

ROOT = Path(__file__).resolve().parent.parent
NAME = "one_lane_order"
LANES_LINE = re.compile(r"^(\s*localparam int LANES = )\d+;", re.MULTILINE)
CELL_MODEL = "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
BENCH_FILES = ["tb/dtl_sram_fault_pkg.sv", "tb/fakeram_256x64.sv", "tb/dtl_ref_pkg.sv"]
CORE_PERIOD_NS = "0.714"
BUILD_SECONDS = 1200
RUN_SECONDS = 600

LEVELS = [
    ("dtl_partition", "tb/dtl_order_tb.sv", "dtl_order_tb"),
    ("katherine_dtl", "tb/dtl_order_top_tb.sv", "dtl_order_top_tb"),
]


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def copy_rtl(destination, lanes, patch, rtl):
    if destination.exists():
        shutil.rmtree(destination)
    shutil.copytree(rtl, destination / "rtl")
    package = destination / "rtl" / "dtl_pkg.sv"
    text = package.read_text()
    text, count = LANES_LINE.subn(rf"\g<1>{lanes};", text)
    if count != 1:
        fail(f"dtl_pkg has {count} LANES lines, expected 1")
    package.write_text(text)
    if patch:
        result = subprocess.run(["patch", "-p1", "-s", "-d", str(destination), "-i", str(patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"{patch.name} does not apply: {result.stdout.strip()} {result.stderr.strip()}")


def build(copy, level, bench, top, platform, tb):
    design = json.loads((ROOT / "designs" / f"{level}.json").read_text())
    sources = [str(copy / path) for path in design["files"]]
    bench_sources = [str(tb / Path(path).relative_to("tb")) for path in BENCH_FILES + [bench]]
    check_files(NAME, f"{level} RTL", sources)
    check_files(NAME, f"{level} bench", bench_sources)
    sources += bench_sources
    objects = copy / f"obj_{top}"
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps", "-j", "2", "--threads", "1",
               "--top-module", top, "-Mdir", str(objects), "-v", str(platform / CELL_MODEL)] + sources
    log = copy / f"{top}.build.log"
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=BUILD_SECONDS)
    except subprocess.TimeoutExpired:
        return None, f"build of {top} timed out after {BUILD_SECONDS} s"
    binary = objects / f"V{top}"
    if result.returncode != 0 or not binary.exists():
        return None, f"build of {top} failed, see {log}"
    return binary, ""


def run(binary, log):
    try:
        result = subprocess.run([str(binary), "+verilator+quiet", "+seed=1", f"+period_ns={CORE_PERIOD_NS}"], cwd=ROOT,
                                capture_output=True, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return False, f"run timed out after {RUN_SECONDS} s", ""
    log.write_text(result.stdout + result.stderr)
    # the simulator's own report lines start with "- "
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    summary = next((line for line in lines if line.startswith("LANES ")), "")
    errors = [line for line in lines if line.startswith("ERROR ")]
    if errors:
        return False, re.sub(r" \[[^]]*\]$", "", errors[0][len("ERROR "):]), summary
    if result.returncode != 0 or not lines or lines[-1].strip() != "BENCH PASS" or \
            any("BENCH FAIL" in line or "%Error" in line for line in lines):
        last = lines[-1] if lines else "no output"
        return False, f"run ended with '{last}' (exit {result.returncode})", summary
    return True, "", summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--patch", type=Path)
    parser.add_argument("--lanes", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="RTL folder to copy")
    parser.add_argument("--tb", type=Path, default=ROOT / "tb", help="bench folder")
    args = parser.parse_args()

    platform = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    if not (platform / CELL_MODEL).exists():
        fail(f"no cell model {platform / CELL_MODEL}")
    if shutil.which("verilator") is None:
        fail("verilator not found")
    patch = args.patch.resolve() if args.patch else None
    if patch and not patch.exists():
        fail(f"no patch {patch}")

    misses = []
    for lanes in args.lanes:
        copy = args.out.resolve() / f"lanes{lanes}"
        copy_rtl(copy, lanes, patch, args.rtl.resolve())
        for level, bench, top in LEVELS:
            binary, problem = build(copy, level, bench, top, platform, args.tb.resolve())
            if binary is None:
                misses.append(f"{level} at LANES={lanes}: {problem}")
                continue
            passed, problem, summary = run(binary, copy / f"{top}.log")
            if passed:
                print(f"pass {level} at LANES={lanes}: {summary}")
            else:
                misses.append(f"{level} at LANES={lanes}: {problem}")
                if summary:
                    print(f"{level} at LANES={lanes}: {summary}")

    for miss in misses:
        print(f"FAIL {NAME}: {miss}")
    if misses:
        sys.exit(1)
    print(f"{NAME}: output order holds at LANES = {', '.join(str(n) for n in args.lanes)}")


if __name__ == "__main__":
    main()
