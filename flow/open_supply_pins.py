# Opens met5 over each supply pin of an abstract, grown by the met5 spacing.
# Usage: open_supply_pins.py BLOCK.lef TECH.lef OUT.lef
import re
import sys

import klayout.db as db

LAYER = "met5"
GRID = 1000


def met5_spacing(tech):
    text = open(tech).read()
    body = re.search(r"^LAYER %s\b(.*?)^END %s" % (LAYER, LAYER), text, re.S | re.M)
    table = body and re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?WIDTH\s+0\s+([\d.]+)", body.group(1))
    if not table:
        sys.exit(f"{tech}: no spacing table for {LAYER}")
    return round(float(table.group(1)) * GRID)


def box(values):
    x1, y1, x2, y2 = (round(float(value) * GRID) for value in values)
    return db.Box(x1, y1, x2, y2)


lines = open(sys.argv[1]).read().split("\n")
spacing = met5_spacing(sys.argv[2])
size = next(re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line) for line in lines if re.match(r"\s*SIZE ", line))
outline = db.Box(0, 0, round(float(size.group(1)) * GRID), round(float(size.group(2)) * GRID))

# Supply pin shapes on met5
pins = db.Region()
pin, use, layer = None, None, None
for line in lines:
    if match := re.match(r"\s*PIN (\S+)", line):
        pin, use = match.group(1), None
    elif pin and (match := re.match(r"\s*USE (\S+) ;", line)):
        use = match.group(1)
    elif pin and re.match(r"\s*END %s\s*$" % re.escape(pin), line):
        pin = None
    elif pin and (match := re.match(r"\s*LAYER (\S+) ;", line)):
        layer = match.group(1)
    elif pin and use in ("POWER", "GROUND") and layer == LAYER and (match := re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) ;", line)):
        pins.insert(box(match.groups()))
if pins.is_empty():
    sys.exit(f"{sys.argv[1]}: no supply pin shapes on {LAYER}")

opening = pins.sized(spacing) & db.Region(outline)
obstruction = (db.Region(outline) - opening).merged()
rectangles = sorted(obstruction.decompose_trapezoids_to_region(db.TrapezoidDecompositionMode.TD_htrapezoids.to_i()).each(), key=lambda p: (p.bbox().bottom, p.bbox().left))

# The obstruction of met5 in the OBS section is replaced, every other layer kept
start = lines.index("  OBS")
end = next(index for index in range(start, len(lines)) if lines[index] == "  END")
obs_lines, current = [], None
for line in lines[start + 1:end]:
    if match := re.match(r"\s*LAYER (\S+) ;", line):
        current = match.group(1)
    if current != LAYER:
        obs_lines.append(line)
obs_lines.append(f"    LAYER {LAYER} ;")
for polygon in rectangles:
    if not polygon.is_box():
        sys.exit(f"{sys.argv[1]}: the {LAYER} obstruction has a shape that is not a rectangle")
    b = polygon.bbox()
    obs_lines.append(f"     RECT  {b.left / GRID:g} {b.bottom / GRID:g} {b.right / GRID:g} {b.top / GRID:g} ;")

with open(sys.argv[3], "w") as out:
    out.write("\n".join(lines[:start + 1] + obs_lines + lines[end:]))
print(f"{LAYER}: {pins.count()} supply pin shapes opened by {spacing / GRID:g} um, {len(rectangles)} obstruction rectangles")
