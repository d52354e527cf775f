#!/usr/bin/env python3
"""Reads a level's hand-off views back against its final layout and timing."""

import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    return 1


# LEF and DEF

def lef_macro(path, level):
    size = None
    pins = {}
    obstructions = set()
    pin = None
    section = None
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == level
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
                pins[words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                if section == "obs":
                    obstructions.add(layer)
            elif words[0] == "RECT" and section == "pin":
                box = tuple(float(value) for value in words[1:5])
                pin["shapes"].append((layer, box))
            elif words[0] == "END" and len(words) > 1 and words[1] == level:
                break
    if size is None:
        raise ValueError(f"no macro {level} in {path}")
    return size, pins, obstructions


def def_pins(path):
    unit = None
    die = None
    pins = {}
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("PINS"):
                break
        if unit is None or die is None:
            raise ValueError(f"no units or die area in {path}")
        die = ((die[2] - die[0]) / unit, (die[3] - die[1]) / unit)
        text = []
        for line in layout:
            if line.startswith("END PINS"):
                break
            text.append(line)
    for entry in " ".join(text).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place:
            raise ValueError(f"pin {name.group(1)} has no placement in {path}")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(
                r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            corners = [(int(x1), int(y1)), (int(x2), int(y2))]
            if orient in ("S", "FS"):
                corners = [(-cx, -cy) for cx, cy in corners]
            elif orient in ("E", "FE"):
                corners = [(-cy, cx) for cx, cy in corners]
            elif orient in ("W", "FW"):
                corners = [(cy, -cx) for cx, cy in corners]
            if orient.startswith("F"):
                corners = [(-cx, cy) for cx, cy in corners]
            xs = [x + cx for cx, _ in corners]
            ys = [y + cy for _, cy in corners]
            shapes.append((layer, (min(xs) / unit, min(ys) / unit, max(xs) / unit, max(ys) / unit)))
        pins[name.group(1)] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return die, pins


def sides(shapes, size):
    found = set()
    width, height = size
    for _, (x1, y1, x2, y2) in shapes:
        if x1 <= 1e-3:
            found.add("west")
        if x2 >= width - 1e-3:
            found.add("east")
        if y1 <= 1e-3:
            found.add("south")
        if y2 >= height - 1e-3:
            found.add("north")
    return found


def check_lef(args):
    size, lef, obstructions = lef_macro(args.lef, args.level)
    die, layout = def_pins(args.def_file)
    failures = 0
    if abs(size[0] - die[0]) > 1e-3 or abs(size[1] - die[1]) > 1e-3:
        failures += fail(f"lef {args.level}: size {size[0]} by {size[1]} um, the layout's die {die[0]} by {die[1]} um")
    signal_lef = {name for name, pin in lef.items() if pin["use"] not in ("POWER", "GROUND")}
    signal_def = {name for name, pin in layout.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(signal_def - signal_lef):
        failures += fail(f"lef {args.level}: pin {name} of the layout is missing")
    for name in sorted(signal_lef - signal_def):
        failures += fail(f"lef {args.level}: pin {name} is not a pin of the layout")
    for name in sorted(signal_lef & signal_def):
        lef_sides, def_sides = sides(lef[name]["shapes"], size), sides(layout[name]["shapes"], die)
        if lef_sides != def_sides:
            failures += fail(f"lef {args.level}: pin {name} on the {'/'.join(sorted(lef_sides)) or 'no'} edge, "
                             f"in the layout on the {'/'.join(sorted(def_sides)) or 'no'} edge")
        lef_layers = {layer for layer, _ in lef[name]["shapes"]}
        def_layers = {layer for layer, _ in layout[name]["shapes"]}
        if lef_layers != def_layers:
            failures += fail(f"lef {args.level}: pin {name} on {' '.join(sorted(lef_layers))}, "
                             f"in the layout on {' '.join(sorted(def_layers))}")
    for use in ("POWER", "GROUND"):
        supplies = [name for name, pin in lef.items() if pin["use"] == use]
        if not supplies:
            failures += fail(f"lef {args.level}: no {use.lower()} pin")
            continue
        for name in supplies:
            layers = {layer for layer, _ in lef[name]["shapes"]}
            for layer in args.supply_layers.split():
                if layer not in layers:
                    failures += fail(f"lef {args.level}: supply pin {name} has no shape on {layer}")
    for layer in args.obstruction_layers.split():
        if layer not in obstructions:
            failures += fail(f"lef {args.level}: no obstruction on {layer}")
    print(f"lef {args.level}: {size[0]} by {size[1]} um, {len(signal_lef)} signal pins "
          f"against {len(signal_def)} in the layout, {failures} mismatches")
    return failures


# standalone constraints

def check_sdc(args):
    failures = 0
    for path in args.sdc:
        with open(path) as sdc:
            lines = sdc.read().splitlines()
        if not lines or not lines[0].startswith("#"):
            failures += fail(f"sdc {path}: the first line is not a comment")
        for number, line in enumerate(lines, 1):
            command = line.split("#")[0]
            if re.search(r"(^|[\[;\s])source\s", command) or "/opt/signoff" in line:
                failures += fail(f"sdc {path} line {number}: reads another file: {line.strip()}")
        if not any(line.startswith("create_clock") for line in lines):
            failures += fail(f"sdc {path}: no clock")
    with open(args.log) as log:
        text = log.read()
    for path in args.sdc:
        name = path.split("/")[-1]
        block = re.search(rf"^reading {re.escape(name)}$(.*?)^read {re.escape(name)} (\d+) commands$",
                          text, re.M | re.S)
        if not block:
            failures += fail(f"sdc {name}: not read to the end")
            continue
        for line in block.group(1).splitlines():
            if re.match(r"^(\[?(WARNING|ERROR)|Error|Warning)", line):
                failures += fail(f"sdc {name}: {line.strip()}")
    print(f"sdc: {len(args.sdc)} files read, {failures} faults")
    return failures


# timing view against the layout

def figures(path):
    found = {}
    with open(path) as table:
        for line in table:
            words = line.split()
            if len(words) != 4:
                raise ValueError(f"unparsed line in {path}: {line.strip()}")
            found[words[0]] = (words[1], words[2], words[3])
    if not found:
        raise ValueError(f"no figures in {path}")
    return found


def sdc_commands(path):
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.startswith("#")]


def late_derate_spread(commands):
    """Share of a late arc by which a view can read later than its layout.

    A view's delay arcs are nominal, and the level above derates each of them whole as a
    data cell. Inside the level, the clock tree's cells and every net take their own late
    derates, so a view's late arrival at an output exceeds the layout's by at most the data
    cell derate less the smaller of those two, over the data cell derate."""
    late = {"data": 1.0, "clock": 1.0, "net": 1.0}
    for command in commands:
        words = command.split()
        if words[0] != "set_timing_derate" or "-late" not in words or "[" in command:
            continue
        value = float(words[-1])
        if "-net_delay" in words:
            late["net"] = value
        elif "-clock" in words:
            late["clock"] = value
        elif "-data" in words:
            late["data"] = value
        else:
            late["data"] = late["clock"] = value
    return (late["data"] - min(late["clock"], late["net"])) / late["data"]


def latency_free_ports(commands):
    """Ports whose bound is a maximum delay that ignores clock latency, which no view holds."""
    ports = set()
    for command in commands:
        if command.startswith("set_max_delay") and "-ignore_clock_latency" in command:
            start = command.find("-from")
            end = command.find("-to", start)
            if start >= 0:
                ports.update(re.findall(r"get_ports \{([^}]+)\}", command[start:end if end > 0 else None]))
    return ports


def check_liberty(args):
    layout = figures(args.layout)
    view = figures(args.view)
    commands = sdc_commands(args.sdc)
    spread = late_derate_spread(commands)
    latency_free = latency_free_ports(commands)
    label = f"{args.level} {args.corner}" if args.mode == "func" else f"{args.level} {args.mode} {args.corner}"
    failures = 0
    largest = {}
    compared = 0
    pessimistic = []
    for port in sorted(layout):
        if port not in view:
            failures += fail(f"liberty {label}: no figure for {port} from the view")
            continue
        kind = layout[port][0]
        if port in latency_free:
            print(f"liberty {label}: {port} is bounded by a maximum delay that ignores clock "
                  f"latency, which the constraints hold and the view cannot (late {kind} {layout[port][1]} ps in "
                  f"the layout, {view[port][1]} ps from the view)")
            continue
        for side, expected, found in zip(("late", "early"), layout[port][1:], view[port][1:]):
            if expected == "none" and found == "none":
                continue
            if "none" in (expected, found):
                failures += fail(f"liberty {label}: {port} {side} {kind} {expected} in the "
                                 f"layout, {found} from the view")
                continue
            compared += 1
            signed = float(found) - float(expected)
            difference = abs(signed)
            if difference > largest.get(f"{side} {kind}", (-1.0, None))[0]:
                largest[f"{side} {kind}"] = (difference, port)
            if difference <= args.tolerance_ps or difference <= abs(float(expected)) * args.tolerance_pct / 100:
                continue
            if side == "late" and kind == "arrival" and 0 < signed <= spread * float(found):
                pessimistic.append((signed, port))
                continue
            failures += fail(f"liberty {label}: {port} {side} {kind} {expected} ps in "
                             f"the layout, {found} ps from the view")
    print(f"liberty {label}: {compared} figures of {len(layout)} ports, {failures} beyond "
          f"{args.tolerance_ps} ps and {args.tolerance_pct}%")
    if pessimistic:
        worst, port = max(pessimistic)
        print(f"liberty {label}: {len(pessimistic)} late output arrivals read later from the "
              f"view, by up to {worst:.3f} ps ({port}), within the {100 * spread:.1f}% that the level above's "
              f"data cell derate adds to the level's clock tree and nets")
    for name, (difference, port) in sorted(largest.items()):
        print(f"liberty {label}: largest difference of {name} {difference:.3f} ps ({port})")
    worst = max((difference for difference, _ in largest.values()), default=0.0)
    key = args.corner if args.mode == "func" else f"{args.mode}_{args.corner}"
    print(f"figure handoff_liberty_difference_ps {args.level} {key} {worst:.3f}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("--level", required=True)
    lef.add_argument("--lef", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--supply-layers", required=True)
    lef.add_argument("--obstruction-layers", required=True)
    sdc = commands.add_parser("sdc")
    sdc.add_argument("--log", required=True)
    sdc.add_argument("sdc", nargs="+")
    liberty = commands.add_parser("liberty")
    liberty.add_argument("--level", required=True)
    liberty.add_argument("--mode", choices=("func", "shift"), default="func")
    liberty.add_argument("--corner", required=True)
    liberty.add_argument("--layout", required=True)
    liberty.add_argument("--view", required=True)
    liberty.add_argument("--sdc", required=True)
    liberty.add_argument("--tolerance-ps", type=float, required=True)
    liberty.add_argument("--tolerance-pct", type=float, required=True)
    args = parser.parse_args()
    check = {"lef": check_lef, "sdc": check_sdc, "liberty": check_liberty}[args.command]
    try:
        failures = check(args)
    except (OSError, ValueError) as error:
        failures = fail(f"{args.command}: {error}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
