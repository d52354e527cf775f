import argparse
import os
import re
import sys

from file_list import check_files

CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
SRAM_MODEL = ["tb/dtl_sram_fault_pkg.sv", "tb/fakeram_256x64.sv"]
PARTITION = "dtl_partition"
TOP = "katherine_dtl"
check_name = "scan_shift"


def fail(message):
    print(f"FAIL {check_name}: {message}")
    sys.exit(1)


def cell_models(platform_dir):
    folder = os.path.join(platform_dir, "verilog", "stdcell")
    paths = [os.path.join(folder, name) for name in CELL_MODELS]
    for path in paths:
        if not os.path.isfile(path):
            fail(f"cell model {path} is missing")
    return paths


def read_text(path, what):
    if not os.path.isfile(path):
        fail(f"{what} {path} is missing")
    with open(path) as handle:
        return handle.read()


# The kit models only the regular threshold cells. The low and super-low
# threshold cells have the same function, so their instances take the
# regular model.
def regular_threshold(text):
    return re.sub(r"_ASAP7_75t_(?:L|SL)\b", "_ASAP7_75t_R", text)


# chain file
def read_chains(path):
    chains = {}
    ends = {}
    for number, line in enumerate(read_text(path, "chain file").splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in ("0", "1"):
            fail(f"unread line {number} of {path}: {line}")
        chain, position, name, polarity = int(fields[0]), int(fields[1]), fields[2], int(fields[3])
        flops = chains.setdefault(chain, [])
        if name.startswith("scan_out"):
            if name != f"scan_out[{chain}]" or position != len(flops):
                fail(f"chain {chain} ends at {name} after {position} flops in {path}")
            ends[chain] = polarity
            continue
        if position != len(flops):
            fail(f"chain {chain} skips from position {len(flops)} to {position} in {path}")
        flops.append((name.replace("\\", ""), polarity))
    for chain in chains:
        if chain not in ends:
            fail(f"chain {chain} has no scan_out line in {path}")
    if sorted(chains) != list(range(len(chains))):
        fail(f"chains {sorted(chains)} in {path} are not numbered from 0")
    return chains, ends


def escaped(name):
    return "\\" + name + " "


# bad inputs
def find_instance(lines, name):
    pattern = re.compile(r"^\s*\S+\s+" + re.escape(escaped(name)) + r"\s*\(")
    plain = re.compile(r"^\s*\S+\s+" + re.escape(name) + r"\s*\(")
    for index, line in enumerate(lines):
        if pattern.match(line) or plain.match(line):
            return index
    fail(f"instance {name} not found in the netlist")


def si_pin(lines, start):
    for index in range(start, min(start + 20, len(lines))):
        match = re.search(r"\.SI\(([^()]*)\)", lines[index])
        if match:
            return index, match
        if ");" in lines[index]:
            break
    fail(f"no SI pin in the instance at line {start + 1}")


def damage(text, chains, case_path):
    lines = text.split("\n")
    for number, line in enumerate(read_text(case_path, "case file").splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#") or fields[0] == "level":
            continue
        if fields[0] in ("swap", "break") and all(field.isdigit() for field in fields[1:]):
            picked = [chains[int(chain)][int(position)][0] for chain, position in zip(fields[1::2], fields[2::2])]
            if any(SEGMENT.match(name) for name in picked):
                fail(f"line {number} of {case_path} picks a partition chain, not a flop")
        if fields[0] == "swap" and len(fields) == 5:
            first = chains[int(fields[1])][int(fields[2])][0]
            second = chains[int(fields[3])][int(fields[4])][0]
            first_line, first_pin = si_pin(lines, find_instance(lines, first))
            second_line, second_pin = si_pin(lines, find_instance(lines, second))
            lines[first_line] = lines[first_line].replace(first_pin.group(0), f".SI({second_pin.group(1)})")
            lines[second_line] = lines[second_line].replace(second_pin.group(0), f".SI({first_pin.group(1)})")
            print(f"case: SI of {first} and {second} swapped")
        elif fields[0] == "break" and len(fields) == 3:
            flop = chains[int(fields[1])][int(fields[2])][0]
            pin_line, pin = si_pin(lines, find_instance(lines, flop))
            lines[pin_line] = lines[pin_line].replace(pin.group(0), ".SI()")
            print(f"case: SI of {flop} left open")
        else:
            fail(f"unread line {number} of {case_path}: {line}")
    return "\n".join(lines)


# Every scan flop of the netlist must be in a chain, or the flush misses it.
def unchained_flops(netlist, chains):
    chained = {name for flops in chains.values() for name, _ in flops}
    found = re.findall(r"^\s*SDF\w+\s+\\?(\S+)\s*\(", netlist, re.M)
    missing = [name for name in found if name not in chained]
    if missing:
        fail(f"{len(missing)} of {len(found)} scan flops are in no chain, first {missing[0]}")
    return len(found)


# A partition chain stands as one line in the top's chain file, at the
# partition's scan_in pin, and the top's trace does not count the inversions
# inside it. Each such line is replaced by the partition chain's own flops,
# and the inversions of every partition chain passed are added to what
# follows. A flop is a list of instance names from the level's top down.
SEGMENT = re.compile(r"^(.*)/scan_in\[(\d+)\]$")


def flatten(chains, ends, partition_chains, partition_ends):
    flat = {}
    flat_ends = {}
    for chain, entries in chains.items():
        flops = []
        offset = 0
        for name, polarity in entries:
            segment = SEGMENT.match(name)
            if not segment:
                flops.append(([name], polarity ^ offset))
                continue
            if partition_chains is None:
                fail(f"chain {chain} passes {name}, and no partition chain file is given")
            inner = int(segment.group(2))
            if inner not in partition_chains:
                fail(f"chain {chain} passes {name}, which the partition's chain file lacks")
            for inner_name, inner_polarity in partition_chains[inner]:
                flops.append(([segment.group(1), inner_name], polarity ^ offset ^ inner_polarity))
            offset ^= partition_ends[inner]
        flat[chain] = flops
        flat_ends[chain] = ends[chain] ^ offset
    return flat, flat_ends


def prepare(args):
    chains, ends = read_chains(args.chains)
    partition_chains = partition_ends = None
    if args.level == TOP:
        partition_chains, partition_ends = read_chains(args.partition_chains)
    netlist = regular_threshold(read_text(args.netlist, "netlist"))
    own = {chain: [entry for entry in entries if not SEGMENT.match(entry[0])] for chain, entries in chains.items()}
    scan_flops = unchained_flops(netlist, own)
    if args.case:
        netlist = damage(netlist, chains, args.case)
    flat, flat_ends = flatten(chains, ends, partition_chains, partition_ends)
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)

    with open(os.path.join(out, "netlist.v"), "w") as handle:
        handle.write(netlist)
    with open(os.path.join(out, "chains.txt"), "w") as handle:
        for chain in sorted(flat):
            handle.write(f"{chain} {len(flat[chain])} {flat_ends[chain]}\n")

    # reads of every chain flop's QN, for the flop map
    with open(os.path.join(out, "scan_flops.svh"), "w") as handle:
        for chain in sorted(flat):
            flops = flat[chain]
            handle.write(f"    captured[{chain}] = new[{len(flops)}];\n")
            handle.write(f"    flop_parity[{chain}] = new[{len(flops)}];\n")
            for position, (path, polarity) in enumerate(flops):
                reference = ".".join(escaped(name) for name in path)
                handle.write(f"    captured[{chain}][{position}] = dut.{reference}.QN;\n")
                handle.write(f"    flop_parity[{chain}][{position}] = {polarity};\n")

    # The top runs with the partition's netlist in all six places.
    files = cell_models(args.platform) + [os.path.abspath(path) for path in SRAM_MODEL]
    if args.level == TOP:
        with open(os.path.join(out, "partition.v"), "w") as handle:
            handle.write(regular_threshold(read_text(args.partition_netlist, "partition netlist")))
        files.append(os.path.join(out, "partition.v"))
    files.append(os.path.join(out, "netlist.v"))
    files.append(os.path.abspath(args.bench))
    check_files(check_name, "simulation", files)
    with open(os.path.join(out, "files.f"), "w") as handle:
        handle.write(f"+incdir+{out}\n")
        if args.level == TOP:
            handle.write("+define+LEVEL_TOP\n")
        handle.write("\n".join(files) + "\n")
    segments = sum(len(chains[chain]) - len(own[chain]) for chain in chains)
    print(f"{args.level}: {len(flat)} chains, {sum(len(flops) for flops in flat.values())} flops "
          f"({scan_flops} scan flops of this level, all chained, and {segments} partition chains), "
          f"lengths {' '.join(str(len(flat[chain])) for chain in sorted(flat))}")


def verdict(args):
    if not os.path.isfile(args.log):
        fail(f"no simulation log {args.log}")
    with open(args.log, errors="replace") as handle:
        lines = handle.read().splitlines()
    failures = [line for line in lines if line.startswith("FAIL")]
    passes = [line for line in lines if line.startswith("PASS scan_shift")]
    for line in lines:
        if line.startswith(("chain ", "FAIL", "PASS")):
            print(line)
    if failures:
        sys.exit(1)
    if args.status != 0:
        fail(f"the simulation exited with {args.status}")
    if not passes:
        tail = lines[-1] if lines else "empty log"
        fail(f"the simulation ended without a result ({tail})")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare")
    setup.add_argument("--level", required=True, choices=[PARTITION, TOP])
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--partition-netlist")
    setup.add_argument("--partition-chains")
    setup.add_argument("--platform", required=True)
    setup.add_argument("--bench", default="checks/scan_shift.sv")
    setup.add_argument("--case")
    setup.add_argument("--out", required=True)
    result = commands.add_parser("verdict")
    result.add_argument("--status", type=int, required=True)
    result.add_argument("log")
    args = parser.parse_args()
    if args.command == "prepare":
        if args.level == TOP and not (args.partition_netlist and args.partition_chains):
            fail("the top needs --partition-netlist and --partition-chains")
        prepare(args)
    else:
        verdict(args)


if __name__ == "__main__":
    main()
