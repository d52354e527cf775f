#!/usr/bin/env python3
"""Copies a level's hand-off views with four faults that the readback must find."""

import hashlib
import os
import re
import sys

MOVED_PIN = "beat_valid"
SLOWER_PIN = "beat_valid"
SLOWER_PS = 5.0
SLOWER_CORNER = "SS"
FASTER_PIN = "res_data[0]"
FASTER_PS = 12.0
MISSING_PORT = ("res_valid", "res_ready")
MISSING_FILE = "shift_SS"


def damaged_lef(text, level):
    height = float(re.search(rf"MACRO {level}\b.*?SIZE\s+\S+\s+BY\s+(\S+)\s*;", text, re.S).group(1))
    start = text.index(f"PIN {MOVED_PIN}\n")
    end = text.index(f"END {MOVED_PIN}\n", start)

    def to_north(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return f"RECT  {x1:g} {height - (y2 - y1):g} {x2:g} {height:g} ;"

    moved = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", to_north, text[start:end])
    return text[:start] + moved + text[end:]


def damaged_liberty(text):
    lines = text.split("\n")
    pin = None
    arc = None
    table = None
    slower = faster = 0
    for number, line in enumerate(lines):
        if re.match(r'\s*pin\("', line):
            pin = re.match(r'\s*pin\("([^"]+)"\)', line).group(1)
        if "timing_type" in line:
            arc = line.split(":")[1].strip(" ;")
        table_start = re.match(r"\s*(\w+)\(", line)
        if table_start and table_start.group(1) not in ("values", "index_1", "index_2"):
            table = table_start.group(1)
        if not re.match(r'\s*(values\()?"', line):
            continue
        if pin == SLOWER_PIN and arc == "setup_rising":
            shift = SLOWER_PS
            slower += 1
        elif pin == FASTER_PIN and arc == "rising_edge" and table in ("cell_rise", "cell_fall"):
            shift = -FASTER_PS
            faster += 1
        else:
            continue
        lines[number] = re.sub(r"-?\d+(\.\d+)?(?=[,\"])",
                               lambda match: f"{float(match.group(0)) + shift:g}", line)
    if not slower:
        raise SystemExit(f"no setup arc of {SLOWER_PIN}")
    if not faster:
        raise SystemExit(f"no clock-to-output arc of {FASTER_PIN}")
    return "\n".join(lines)


def damaged_sdc(text):
    old, new = MISSING_PORT
    if f"{{{old}}}" not in text:
        raise SystemExit(f"no port {old} in the constraints")
    return text.replace(f"{{{old}}}", f"{{{new}}}", 1)


def main():
    source, target, level = sys.argv[1:4]
    names = open(os.path.join(source, "MANIFEST.sha256")).read().split()[1::2]
    changes = {
        f"{level}.lef": lambda text: damaged_lef(text, level),
        f"{level}_{SLOWER_CORNER}.lib": damaged_liberty,
        f"{level}_{MISSING_FILE}.sdc": damaged_sdc,
    }
    os.makedirs(target, exist_ok=True)
    manifest = []
    for name in names:
        path = os.path.join(target, name)
        if name in changes:
            with open(os.path.join(source, name)) as view:
                text = changes[name](view.read())
            with open(path, "w") as view:
                view.write(text)
        else:
            os.symlink(os.path.abspath(os.path.join(source, name)), path)
        digest = hashlib.sha256()
        with open(path, "rb") as view:
            for block in iter(lambda: view.read(1 << 20), b""):
                digest.update(block)
        manifest.append(f"{digest.hexdigest()}  {name}")
    with open(os.path.join(target, "MANIFEST.sha256"), "w") as listing:
        listing.write("\n".join(manifest) + "\n")
    print(f"{level}: {MOVED_PIN} moved to the north edge, the setup arc of {SLOWER_PIN} {SLOWER_PS:g} ps longer "
          f"and the clock-to-output arc of {FASTER_PIN} {FASTER_PS:g} ps shorter at {SLOWER_CORNER}, "
          f"{MISSING_PORT[1]} named in place of {MISSING_PORT[0]} in the {MISSING_FILE} constraints")


if __name__ == "__main__":
    main()
