import argparse
import os
import re
import sys

import scan_shift
from file_list import check_files
from scan_shift import PARTITION, TOP, SRAM_MODEL, cell_models, fail, read_text, regular_threshold

OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+ |\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def drivers(text):
    found = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = dict(PIN.findall(body))
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                found[net] = (cell, name, pins, match)
    return found


# The flop behind a port is reached through buffers and inverters. Its D pin
# then takes the inverted QN through an added inverter, so it holds whatever
# it started with and no reset reaches it.
def hold_port(text, port):
    found = drivers(text)
    net = port
    for _ in range(32):
        if net not in found:
            fail(f"no driver of {net} on the way back from port {port}")
        cell, name, pins, match = found[net]
        if re.match(r"(BUF|HB|INV)", cell):
            net = pins["A"]
            continue
        if re.match(r"(SDF|DFF)", cell) and "QN" in pins and "D" in pins:
            break
        fail(f"port {port} is driven by {cell} {name}, not from a flop")
    else:
        fail(f"port {port} is more than 32 buffers from its flop")

    statement = match.group(0)
    held = statement.replace(f".D({pins['D']})", ".D(reset_x_case_held)", 1)
    if held == statement:
        fail(f"cannot move the D pin of {name}")
    inverter = (f" wire reset_x_case_held;\n"
                f" INVx1_ASAP7_75t_R reset_x_case_inverter (.A({pins['QN']}), .Y(reset_x_case_held));\n")
    text = text[:match.start()] + held + text[match.end():]
    end = text.rfind("endmodule")
    print(f"case: {name} ({cell}) behind port {port} holds its own value")
    return text[:end] + inverter + text[end:]


def damage(text, case_path):
    for number, line in enumerate(read_text(case_path, "case file").splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "level":
            continue
        if fields[0] == "hold" and len(fields) == 2:
            text = hold_port(text, fields[1])
        else:
            fail(f"unread line {number} of {case_path}: {line}")
    return text


def prepare(args):
    netlist = regular_threshold(read_text(args.netlist, "netlist"))
    if args.case:
        netlist = damage(netlist, args.case)
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    with open(os.path.join(out, "netlist.v"), "w") as handle:
        handle.write(netlist)

    # The top runs with the partition's own netlist in all six places.
    files = cell_models(args.platform) + [os.path.abspath(path) for path in SRAM_MODEL]
    if args.level == TOP:
        with open(os.path.join(out, "partition.v"), "w") as handle:
            handle.write(regular_threshold(read_text(args.partition_netlist, "partition netlist")))
        files.append(os.path.join(out, "partition.v"))
    files.append(os.path.join(out, "netlist.v"))
    files.append(os.path.abspath(args.bench))
    check_files(scan_shift.check_name, "simulation", files)
    with open(os.path.join(out, "files.f"), "w") as handle:
        if args.level == TOP:
            handle.write("+define+LEVEL_TOP\n")
        handle.write("\n".join(files) + "\n")
    print(f"{args.level}: {args.netlist}" + (f" with {args.partition_netlist}" if args.level == TOP else ""))


def verdict(args):
    if not os.path.isfile(args.log):
        fail(f"no simulation log {args.log}")
    with open(args.log, errors="replace") as handle:
        lines = handle.read().splitlines()
    report = [line for line in lines if line.startswith(("FAIL", "PASS", "control ", "core "))]
    for line in report:
        print(line)
    if any(line.startswith("FAIL") for line in report):
        sys.exit(1)
    if args.status != 0:
        fail(f"the simulation exited with {args.status}")
    if not any(line.startswith("PASS reset_x") for line in report):
        tail = lines[-1] if lines else "empty log"
        fail(f"the simulation ended without a result ({tail})")


def main():
    scan_shift.check_name = "reset_x"
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", required=True, choices=[PARTITION, TOP])
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--partition-netlist")
    setup.add_argument("--platform", required=True)
    setup.add_argument("--bench", default="checks/reset_x.sv")
    setup.add_argument("--case")
    setup.add_argument("--out", required=True)
    result = commands.add_parser("verdict")
    result.add_argument("--status", type=int, required=True)
    result.add_argument("log")
    args = parser.parse_args()
    if args.command == "prepare":
        if args.level == TOP and not args.partition_netlist:
            fail("the top needs --partition-netlist")
        prepare(args)
    else:
        verdict(args)


if __name__ == "__main__":
    main()
