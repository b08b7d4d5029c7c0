#!/bin/bash
# The fast grade's bench with scaled filter settings (tb/grade), in Poppy at
# 10.000 ns, four-state.
# Usage: tools/grade_bench.sh [WORK [DESIGN.json]]
# The RTL is the file list of DESIGN (design_lpc100.json by default), in its
# order, so that an ECO's description brings its patched copy. The bench's own
# files and the cell models come from tb/grade/lpc_grade.f.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${1:-build/lpc100/grade_bench}
design=${2:-design_lpc100.json}
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref

command -v poppy >/dev/null || { echo "grade bench: poppy not found" >&2; exit 1; }
command -v python3 >/dev/null || { echo "grade bench: python3 not found" >&2; exit 1; }
[ -f tb/grade/lpc_grade.f ] || { echo "grade bench: tb/grade/lpc_grade.f is missing" >&2; exit 1; }
[ -f "$design" ] || { echo "grade bench: no design description at $design" >&2; exit 1; }
mkdir -p "$work"

# The SRAM models print every access unless VERBOSE is 0, so run from quiet copies.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  model="$kit/sky130_sram_macros/verilog/$macro.v"
  [ -f "$model" ] || { echo "grade bench: missing $model" >&2; exit 1; }
  sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$model" > "$work/$macro.v"
done

# lpc_grade.f with its rtl/ lines replaced by the description's files
python3 - tb/grade/lpc_grade.f "$design" > "$work/files.f" <<'PY'
import json
import os
import sys

option_file, design_name = sys.argv[1:3]
design = json.load(open(design_name))
files = list(design["files"])
missing = [name for name in files if not os.path.isfile(name)]
if missing:
    sys.exit("grade bench: %s names missing files: %s" % (design_name, " ".join(missing)))
for define in design.get("defines") or []:
    print("-D%s" % define)
placed = False
for line in open(option_file).read().splitlines():
    if line.startswith("rtl/"):
        if not placed:
            print("\n".join(files))
            placed = True
        continue
    print(line)
if not placed:
    sys.exit("grade bench: %s lists no RTL to replace" % option_file)
PY

status=0
poppy sim -f "$work/files.f" "$work"/sky130_sram_*.v --top lpc_grade_tb --seed 1 \
  --threads 4 --build-threads 4 +seed=1 +period_ns=10.0 > "$work/run.log" 2>&1 || status=$?
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/run.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
  echo "grade bench: fails (exit $status, ${verdict:-no verdict}); see $work/run.log"
  exit 1
fi
grep -E 'scaled|lines' "$work/run.log" | tail -n 6 || true
echo "grade bench: passes ($design)"
