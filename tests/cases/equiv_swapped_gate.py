#!/usr/bin/env python3

import re
import sys

DUALS = {
    "AND2": "OR2", "OR2": "AND2",
    "AND3": "OR3", "OR3": "AND3",
    "AND4": "OR4", "OR4": "AND4",
    "NAND2": "NOR2", "NOR2": "NAND2",
    "XOR2": "XNOR2", "XNOR2": "XOR2",
    "AO21": "OA21", "OA21": "AO21",
    "AOI21": "OAI21", "OAI21": "AOI21",
    "AO22": "OA22", "OA22": "AO22",
    "AOI22": "OAI22", "OAI22": "AOI22",
}
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN")
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def main():
    source, copy = sys.argv[1:3]
    port = "res_valid"
    with open(source) as netlist:
        text = netlist.read()

    drivers = {}
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, connections = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
        instances[name] = (master, pins, match)
        for pin in OUTPUT_PINS:
            if pin in pins:
                drivers[pins[pin]] = name

    # back from the port to the first gate with a dual, so that every netlist
    # of the level gives the same gate
    net = port
    seen = set()
    while True:
        name = drivers.get(net)
        if name is None or name in seen:
            sys.exit("error: no gate with a dual behind port %s (stopped at net %s)" % (port, net))
        seen.add(name)
        master, pins, match = instances[name]
        cell = re.match(r"([A-Z]+[0-9]*)x", master)
        if cell and cell.group(1) in DUALS:
            break
        net = pins.get("D") or pins.get("A") or pins.get("A1")
        if net is None:
            sys.exit("error: cannot follow %s %s back from port %s" % (master, name, port))

    swapped = DUALS[cell.group(1)] + master[len(cell.group(1)):]
    start = match.start(1)
    with open(copy, "w") as out:
        out.write(text[:start])
        out.write(swapped)
        out.write(text[start + len(master):])
    print("%s %s is now %s" % (master, name, swapped))


if __name__ == "__main__":
    main()
