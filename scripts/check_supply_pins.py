# Supply pins of the block abstract, as the chip's router must reach them.
# Usage: check_supply_pins.py BLOCK.lef TECH.lef
import re
import sys

import klayout.db as db

LAYER = "met5"
GRID = 1000


def fail(message):
    print(f"supply pins: {message}")
    sys.exit(1)


def number(value):
    return round(float(value) * GRID)


block, tech = sys.argv[1], sys.argv[2]
body = re.search(r"^LAYER %s\b(.*?)^END %s" % (LAYER, LAYER), open(tech).read(), re.S | re.M)
table = body and re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?WIDTH\s+0\s+([\d.]+)", body.group(1))
if not table:
    fail(f"{tech} gives no spacing for {LAYER}")
spacing = number(table.group(1))

pins, obstruction = [], []
size, origin = None, (0, 0)
section, pin, use, layer = None, None, None, None
for line in open(block):
    words = line.split()
    if not words:
        continue
    if words[0] == "SIZE":
        size = (number(words[1]), number(words[3]))
    elif words[0] == "ORIGIN":
        origin = (number(words[1]), number(words[2]))
    elif words[0] == "PIN":
        section, pin, use = "pin", words[1], None
    elif words[0] == "OBS":
        section = "obs"
    elif words[0] == "END" and (section == "obs" and len(words) == 1 or section == "pin" and words[1:] == [pin]):
        section = None
    elif words[0] == "USE" and section == "pin":
        use = words[1]
    elif words[0] == "LAYER" and section:
        layer = words[1]
    elif words[0] == "RECT" and section and layer == LAYER:
        rect = db.Box(*(number(value) for value in words[1:5]))
        if section == "obs":
            obstruction.append(rect)
        elif use in ("POWER", "GROUND"):
            pins.append((pin, rect))
    elif words[0] in ("POLYGON", "VIA") and section and layer == LAYER:
        fail(f"{block}: a {words[0]} on {LAYER}, which this check does not read")
if size is None:
    fail(f"{block}: no SIZE")
if origin != (0, 0):
    fail(f"{block}: origin {origin}, expected 0 0")
if not pins:
    fail(f"{block}: no supply pin shapes on {LAYER}")
outline = db.Box(0, 0, *size)

# Every supply pin shape runs from the west to the east edge
misses = 0
for name, rect in pins:
    if rect.left != outline.left or rect.right != outline.right:
        misses += 1
        print(f"  {name} at y {rect.bottom / GRID:g}: x {rect.left / GRID:g} to {rect.right / GRID:g}, "
              f"not {outline.left / GRID:g} to {outline.right / GRID:g}")
print(f"{len(pins) - misses} of {len(pins)} supply pin shapes touch both the west and the east edge")

# No obstruction on or within the spacing of a pin, and every other part of
# met5 obstructed
blocked = db.Region()
for rect in obstruction:
    blocked.insert(rect)
open_area = db.Region()
for _, rect in pins:
    open_area.insert(rect.enlarged(spacing, spacing))
open_area &= db.Region(outline)
close = (blocked & open_area.sized(-1)).merged()
print(f"{close.count()} obstruction shapes within {spacing / GRID:g} um of a supply pin")
uncovered = (db.Region(outline) - open_area - blocked).merged()
print(f"{uncovered.count()} parts of {LAYER} neither obstructed nor open for a pin")
for polygon in list(close.each())[:5] + list(uncovered.each())[:5]:
    print(f"  at {polygon.bbox().to_dtype(1 / GRID)}")

if misses or not close.is_empty() or not uncovered.is_empty():
    fail(f"{block} FAILS")
print(f"supply pins: {block} passes")
