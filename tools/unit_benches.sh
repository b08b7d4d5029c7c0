#!/bin/bash
# Unit testbenches of tb/unit in Poppy, four-state, built with a level's RTL defines.
# Usage: tools/unit_benches.sh DESIGN.json WORK
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "unit benches: FAIL, usage: tools/unit_benches.sh DESIGN.json WORK"
  exit 1
fi
design=$(realpath -ms "$1")
work=$(realpath -ms "$2")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref

for tool in poppy python3 sed; do
  command -v "$tool" >/dev/null || { echo "unit benches: FAIL, $tool not found"; exit 1; }
done
for file in "$design" tb/unit/README.rst; do
  [ -f "$file" ] || { echo "unit benches: FAIL, missing $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# The SRAM models print every access unless VERBOSE is 0, so run from quiet copies.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  model="$kit/sky130_sram_macros/verilog/$macro.v"
  [ -f "$model" ] || { echo "unit benches: FAIL, missing $model"; exit 1; }
  sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$model" > "$work/$macro.v"
done

# One option file per bench, and the run list (bench, then its tests) from the
# README's table. A row of "one" runs without +test, and "all (or ...)" runs +test=all.
python3 - "$design" "$work" > "$work/runs.txt" <<'EOF'
import glob
import json
import os
import re
import sys

design_name, work = sys.argv[1:3]
design = json.load(open(design_name))

defines = design.get("defines") or []
if isinstance(defines, dict):
    defines = ["%s=%s" % (name, value) if value is not None else name for name, value in defines.items()]
if not defines:
    sys.exit("unit benches: FAIL, %s gives no RTL defines" % design_name)

# The description's own copy of each RTL file, so that a patched copy is the one simulated
by_name = {os.path.basename(name): name for name in design["files"]}

rows = []
lines = open("tb/unit/README.rst").read().splitlines()
for number, line in enumerate(lines):
    bench = re.match(r"^   \* - (lpc_\w+_tb)\s*$", line)
    if not bench:
        continue
    tests = re.match(r"^     - (.*)$", lines[number + 1]).group(1)
    following = number + 2
    while following < len(lines) and lines[following].startswith("       "):
        tests += " " + lines[following].strip()
        following += 1
    tests = tests.strip()
    if tests == "one":
        rows.append((bench.group(1), ["-"]))
    elif tests.startswith("all"):
        rows.append((bench.group(1), ["all"]))
    else:
        rows.append((bench.group(1), [name.strip() for name in tests.split(",")]))

listed = {bench for bench, _ in rows}
present = {os.path.basename(name)[:-3] for name in glob.glob("tb/unit/lpc_*_tb.sv")}
if listed != present:
    sys.exit("unit benches: FAIL, README rows and benches differ: %s" % " ".join(sorted(listed ^ present)))

quiet = {macro: os.path.join(work, macro + ".v") for macro in
         ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")}
for bench, tests in rows:
    unit = bench[:-3]
    option_file = "tb/unit/%s.f" % unit
    if not os.path.isfile(option_file):
        sys.exit("unit benches: FAIL, missing %s" % option_file)
    with open(os.path.join(work, unit + ".f"), "w") as out:
        for define in defines:
            out.write("-D%s\n" % define)
        for entry in open(option_file).read().splitlines():
            macro = os.path.basename(entry)[:-2]
            if entry.startswith("rtl/"):
                if os.path.basename(entry) not in by_name:
                    sys.exit("unit benches: FAIL, %s lists no %s" % (design_name, entry))
                entry = by_name[os.path.basename(entry)]
            elif entry.endswith(".v") and macro in quiet:
                entry = quiet[macro]
            out.write(entry + "\n")
    print(bench, " ".join(tests))
EOF

# Every test is a run of its own. It passes only with exit 0 and BENCH PASS as its
# last verdict.
failed=0
runs=0
while read -r bench tests; do
  unit=${bench%_tb}
  for test in $tests; do
    plusarg=()
    label=$bench
    if [ "$test" != "-" ]; then
      plusarg=(+test="$test")
      label="$bench $test"
    fi
    log="$work/$unit${plusarg:+.$test}.log"
    status=0
    poppy sim -f "$work/$unit.f" --top "$bench" --seed 1 --threads 4 --build-threads 4 \
      "${plusarg[@]}" > "$log" 2>&1 || status=$?
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
    runs=$((runs + 1))
    if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
      echo "$label: FAIL (exit $status, ${verdict:-no verdict}); see $log"
      failed=$((failed + 1))
    else
      echo "$label: passes"
    fi
  done
done < "$work/runs.txt"

defines=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' "$design")
if [ "$runs" -eq 0 ] || [ "$failed" -ne 0 ]; then
  echo "unit benches: FAIL, $failed of $runs runs ($(basename "$design"): $defines)"
  exit 1
fi
echo "unit benches: $runs runs pass ($(basename "$design"): $defines)"
