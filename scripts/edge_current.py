# Current into each rail per die edge, from the sign-off's drop analysis.
# Usage: edge_current.py SOURCES.toml IR_FOLDER
import csv
import sys
import tomllib

sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]
middle = sum(x for points in sources.values() for _, x, _ in points) / sum(len(points) for points in sources.values())

print(f"{'rail':6} {'edge':5} {'feeds':>5} {'current mA':>10} {'largest mA':>10}")
for rail, points in sources.items():
    segments = {}
    with open(f"{sys.argv[2]}/{rail}.current.csv") as table:
        for row in csv.DictReader(table):
            if row["Node0 Layer"] == row["Node1 Layer"] == "met5" and row["Node0 Y location"] == row["Node1 Y location"]:
                y = round(float(row["Node0 Y location"]), 3)
                ends = sorted((float(row["Node0 X location"]), float(row["Node1 X location"])))
                segments.setdefault(y, []).append((ends, abs(float(row["Current"]))))
    if not segments:
        sys.exit(f"{rail}: no met5 segments in {sys.argv[2]}/{rail}.current.csv")

    # The segment that starts nearest a feed point carries that point's current
    totals = {"west": [], "east": []}
    for _, x, y in points:
        strap = segments.get(round(y, 3))
        if not strap:
            sys.exit(f"{rail}: no met5 segment at y = {y}")
        gap, current = min((min(abs(x - ends[0]), abs(x - ends[1])), current) for ends, current in strap)
        if gap > 5.0:
            sys.exit(f"{rail}: the nearest met5 node to the feed at ({x}, {y}) is {gap:.2f} um away")
        totals["west" if x < middle else "east"].append(current * 1000)
    for edge, currents in totals.items():
        print(f"{rail:6} {edge:5} {len(currents):5d} {sum(currents):10.2f} {max(currents, default=0):10.3f}")
