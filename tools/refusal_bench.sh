#!/bin/bash
# Coefficient writes to every macro field of lpc5 (tb/eco), in Poppy, four-state.
# Usage: tools/refusal_bench.sh DESIGN.json WORK [NETLIST.v]
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "refusal bench: FAIL, usage: tools/refusal_bench.sh DESIGN.json WORK [NETLIST.v]"
  exit 1
fi
design=$(realpath -m "$1")
work=$(realpath -m "$2")
netlist=""
[ $# -eq 3 ] && netlist=$(realpath -m "$3")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/verilog
bench_files=tb/eco/lpc_refusal.f

for tool in poppy python3 sed; do
  command -v "$tool" >/dev/null || { echo "refusal bench: FAIL, $tool not found"; exit 1; }
done
for file in "$design" "$bench_files" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" ${netlist:+"$netlist"}; do
  [ -f "$file" ] || { echo "refusal bench: FAIL, missing $file"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# The SRAM models print every access unless VERBOSE is 0, so run from quiet copies.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  model="$kit/sky130_sram_macros/verilog/$macro.v"
  [ -f "$model" ] || { echo "refusal bench: FAIL, missing $model"; exit 1; }
  sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$model" > "$work/$macro.v"
done

# Option file from the description: its defines, its RTL in its own order (or the
# netlist, with the description's package for the model and the bench), the
# five clock periods and the bench's own files
python3 - "$design" "$work" "$netlist" "$bench_files" > "$work/files.f" <<'EOF'
import json
import os
import sys

design_name, work, netlist, bench_files = sys.argv[1:5]
design = json.load(open(design_name))

defines = design.get("defines") or []
if isinstance(defines, dict):
    defines = ["%s=%s" % (name, value) if value is not None else name for name, value in defines.items()]
if not any(str(entry).startswith("LPC_TAPS=") for entry in defines):
    sys.exit("refusal bench: FAIL, %s gives no LPC_TAPS in its defines" % design_name)

periods = {clock["port"]: clock["period_ns"] for clock in design.get("clocks", [])}
plusargs = {"clk_core": "period_ns", "clk_pix": "pix_period_ns", "clk_ifm": "ifm_period_ns",
            "clk_reg": "reg_period_ns", "clk_xfer": "xfer_period_ns"}
missing = [port for port in plusargs if periods.get(port) is None]
if missing:
    sys.exit("refusal bench: FAIL, %s gives no period for %s" % (design_name, " ".join(missing)))

if netlist:
    packages = [name for name in design["files"] if os.path.basename(name) == "lpc_pkg.sv"]
    if len(packages) != 1:
        sys.exit("refusal bench: FAIL, %s lists no single lpc_pkg.sv" % design_name)
    files = packages + [netlist]
else:
    files = list(design["files"])
files += [line.strip() for line in open(bench_files) if line.strip()]
absent = [name for name in files if not os.path.isfile(name)]
if absent:
    sys.exit("refusal bench: FAIL, missing %s" % " ".join(absent))

print("--timescale 1ns/1ps")
for entry in defines:
    print("-D%s" % entry)
for directory in design.get("inc") or []:
    print("-I%s" % directory)
for port, name in plusargs.items():
    print("+%s=%s" % (name, periods[port]))
print(os.path.join(work, "sky130_sram_2kbyte_1rw1r_32x512_8.v"))
print(os.path.join(work, "sky130_sram_1kbyte_1rw1r_32x256_8.v"))
for name in files:
    print(name)
EOF

if [ -n "$netlist" ]; then
  mode="netlist $netlist"
  extra=(-nospecify)
else
  mode="RTL of $(basename "$design")"
  extra=()
fi

status=0
poppy sim -f "$work/files.f" -DFUNCTIONAL -DUNIT_DELAY= "${extra[@]}" \
  -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  --top lpc_refusal_tb --seed 1 --threads 4 --build-threads 4 +seed=1 > "$work/run.log" 2>&1 || status=$?
grep -E '^refusal bench ERROR' "$work/run.log" | head -n 5 || true
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/run.log" | tail -n 1 || true)
if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
  echo "refusal bench: FAIL ($mode, exit $status, ${verdict:-no verdict}); see $work/run.log"
  exit 1
fi
grep -E '^refusal bench: [0-9]+ writes' "$work/run.log" || true
echo "refusal bench: passes ($mode)"
