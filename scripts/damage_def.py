#!/usr/bin/env python3
# Damaged copy of a placed DEF, for the floorplan check's own test

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Turn the first SRAM by 180 degrees
text, turned = re.subn(r"(fakeram_256x64 \+ FIXED \( \d+ \d+ \) )(N|FN|S|FS)( ;)", r"\1S\3", text, count=1)

# Move the first bus port from the north edge to the east edge
pin = re.search(r"- bus_valid\[0\] \+ NET .*?;", text, re.S)
moved = 0
if pin:
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    east = int(die.group(3))
    block = pin.group(0)
    placed = re.search(r"\+ PLACED \( (\d+) (\d+) \) (\w+)", block)
    changed = block.replace(placed.group(0), f"+ PLACED ( {east} {int(die.group(4)) // 2} ) W")
    text = text.replace(block, changed)
    moved = 1

if not turned or not moved:
    sys.exit("damage_def: found no SRAM to turn or no port to move")
open(target, "w").write(text)
print(f"damage_def: turned {turned} SRAM and moved {moved} port into {target}")
