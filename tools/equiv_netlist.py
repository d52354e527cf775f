#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys

TOKEN = re.compile(r"(\\\S+)|(//[^\n]*)|(/\*.*?\*/)|(;)|([^;\\/]+|/)", re.S)
DECLARATION = re.compile(r"^(\s*)output(\s*(\[[^\]]*\])?\s*)(\\\S+|\w+)\s*$", re.S)
INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
LEADING_COMMENTS = re.compile(r"^(\s*(/\*.*?\*/|//[^\n]*))*", re.S)


def statements(text):
    current = []
    for match in TOKEN.finditer(text):
        current.append(match.group(0))
        if match.group(4):
            yield "".join(current)
            current = []
    if "".join(current).strip():
        yield "".join(current)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cells", action="append", default=[])
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()

    if not os.path.isfile(args.input):
        sys.exit("error: missing netlist %s" % args.input)
    with open(args.input) as netlist:
        text = netlist.read()
    if not text.strip():
        sys.exit("error: empty netlist %s" % args.input)

    removed = set()
    dropped = 0
    cells = 0
    in_top = False
    found_top = False
    output = []
    for statement in statements(text):
        body = LEADING_COMMENTS.sub("", statement).strip()
        header = re.match(r"module\s+(\\\S+|\w+)\s*\((.*)\)\s*;$", body, re.S)
        if header:
            in_top = header.group(1) == args.top
            found_top = found_top or in_top
            if in_top:
                ports = [port.strip() for port in header.group(2).split(",")]
                kept = [port for port in ports if port not in args.remove_port]
                removed |= set(ports) - set(kept)
                statement = statement.replace(header.group(2), ",\n    ".join(kept), 1)
            output.append(statement)
            continue
        if body.startswith("endmodule"):
            in_top = False
            output.append(statement)
            continue
        if not in_top:
            output.append(statement)
            continue

        declaration = DECLARATION.match(statement[:-1]) if statement.endswith(";") else None
        if declaration and declaration.group(4) in args.remove_port:
            statement = "%swire%s%s;" % (declaration.group(1), declaration.group(2), declaration.group(4))
            output.append(statement)
            continue

        instance = INSTANCE.match(statement[:-1]) if statement.endswith(";") else None
        if instance:
            master, name, connections = instance.groups()
            # a fill or tap cell with pins is an error, so that no logic is dropped unseen
            if any(fnmatch.fnmatchcase(master, pattern) for pattern in args.drop_cells):
                if connections.strip():
                    sys.exit("error: physical cell %s %s has connections" % (master, name))
                dropped += 1
                continue
            cells += 1
        output.append(statement)

    if not found_top:
        sys.exit("error: no module %s in %s" % (args.top, args.input))
    if not cells:
        sys.exit("error: no cell in module %s of %s" % (args.top, args.input))
    missing = set(args.remove_port) - removed
    if missing:
        sys.exit("error: no port %s in module %s" % (", ".join(sorted(missing)), args.top))

    with open(args.output, "w") as copy:
        copy.write("".join(output))
        copy.write("\n")
    print("%s: %d cells, removed ports %s, dropped %d physical cells"
          % (args.output, cells, " ".join(sorted(removed)) or "none", dropped))


if __name__ == "__main__":
    main()
