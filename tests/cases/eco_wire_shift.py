#!/usr/bin/env python3
"""An untouched net's met2 wire moved by one track in a copy of an ECO's final DEF."""

import argparse
import os
import re
import subprocess
import sys

SEGMENT = re.compile(r"^(      NEW met2 \( )(\d+)( \d+ \) \( \* \d+ \))$")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--base", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--work", required=True)
options = parser.parse_args()

touched = {line.strip() for line in open(options.nets) if line.strip()}
os.makedirs(options.work, exist_ok=True)
shifted = os.path.join(options.work, "shifted.def")

in_nets = False
net = None
moved = None
with open(options.final) as source, open(shifted, "w") as target:
    for line in source:
        if line.startswith("NETS "):
            in_nets = True
        elif in_nets and line.startswith("    - "):
            net = line.split()[1]
        elif in_nets and moved is None and net not in touched:
            match = SEGMENT.match(line.rstrip("\n"))
            if match:
                x = int(match.group(2))
                line = "%s%d%s\n" % (match.group(1), x + 460, match.group(3))
                moved = (net, x, line.strip())
        target.write(line)

if moved is None:
    sys.exit("eco_wire_shift: no met2 wire of an untouched net found")
print("eco_wire_shift: net %s, met2 wire at x %d moved by 460 to: %s" % moved)

compare = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "eco", "compare_wires.py")
result = subprocess.run([sys.executable, compare, "--base", options.base, "--final", shifted, "--nets", options.nets])
sys.exit(result.returncode)
