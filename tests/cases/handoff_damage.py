#!/usr/bin/env python3
"""Copies a level's hand-off views with five faults that the readback must find."""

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
HOLD_PIN = "scan_in[0]"
HOLD_PS = 5.0
HOLD_VIEW = "shift_SS"
MISSING_PORT = ("res_valid", "res_ready")
MISSING_FILE = "shift_TT"


def damaged_lef(text, level):
    height = float(re.search(rf"MACRO {level}\b.*?SIZE\s+\S+\s+BY\s+(\S+)\s*;", text, re.S).group(1))
    start = text.index(f"PIN {MOVED_PIN}\n")
    end = text.index(f"END {MOVED_PIN}\n", start)

    def to_north(match):
        x1, y1, x2, y2 = (float(value) for value in match.groups())
        return f"RECT  {x1:g} {height - (y2 - y1):g} {x2:g} {height:g} ;"

    moved = re.sub(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", to_north, text[start:end])
    return text[:start] + moved + text[end:]


# Each fault is a pin, a timing type, the tables to change (all if None), a shift in ps and
# what the arc is called.
FUNCTIONAL_FAULTS = [
    (SLOWER_PIN, "setup_rising", None, SLOWER_PS, "setup arc"),
    (FASTER_PIN, "rising_edge", ("cell_rise", "cell_fall"), -FASTER_PS, "clock-to-output arc"),
]
SHIFT_FAULTS = [
    (HOLD_PIN, "hold_rising", None, HOLD_PS, "hold arc"),
]


def damaged_liberty(text, faults):
    lines = text.split("\n")
    pin = None
    arc = None
    table = None
    counts = [0] * len(faults)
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
        for index, (fault_pin, fault_arc, tables, shift, _) in enumerate(faults):
            if pin == fault_pin and arc == fault_arc and (tables is None or table in tables):
                counts[index] += 1
                lines[number] = re.sub(r"-?\d+(\.\d+)?(?=[,\"])",
                                       lambda match: f"{float(match.group(0)) + shift:g}", line)
                break
    for count, (fault_pin, _, _, _, name) in zip(counts, faults):
        if not count:
            raise SystemExit(f"no {name} of {fault_pin}")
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
        f"{level}_{SLOWER_CORNER}.lib": lambda text: damaged_liberty(text, FUNCTIONAL_FAULTS),
        f"{level}_{HOLD_VIEW}.lib": lambda text: damaged_liberty(text, SHIFT_FAULTS),
        f"{level}_{MISSING_FILE}.sdc": damaged_sdc,
    }
    missing = sorted(set(changes) - set(names))
    if missing:
        raise SystemExit(f"not in the manifest: {' '.join(missing)}")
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
          f"the hold arc of {HOLD_PIN} {HOLD_PS:g} ps longer in the {HOLD_VIEW} view, "
          f"{MISSING_PORT[1]} named in place of {MISSING_PORT[0]} in the {MISSING_FILE} constraints")


if __name__ == "__main__":
    main()
