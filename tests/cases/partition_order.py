# Writes a top layout that the floorplan check must reject: partitions 2 and 3
# trade places, so the channel order breaks.
#   python3 tests/cases/partition_order.py build/katherine_dtl/final.def OUT.def
import re
import sys

source, target = sys.argv[1:3]
pattern = re.compile(r"^(\s*- g_part\\\[([23])\\\]\.u_partition dtl_partition \+ \w+ )(\( -?\d+ -?\d+ \) \w+)(.*)$")
with open(source) as handle:
    lines = handle.readlines()

places = {}
for number, line in enumerate(lines):
    match = pattern.match(line)
    if match:
        places[match.group(2)] = (number, match)
if sorted(places) != ["2", "3"]:
    sys.exit(f"{source} does not place partitions 2 and 3 on lines of their own")

for channel, other in (("2", "3"), ("3", "2")):
    number, match = places[channel]
    lines[number] = match.group(1) + places[other][1].group(3) + match.group(4) + "\n"
with open(target, "w") as handle:
    handle.writelines(lines)
