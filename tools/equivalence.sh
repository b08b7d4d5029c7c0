#!/usr/bin/env bash
# Proves the netlist of a layout equal to the RTL, in functional mode.
# Usage: tools/equivalence.sh LAYOUT.odb SYNTH_DIR [WORK [DESIGN.json]]
# DESIGN is the design description whose files are the reference (design.json by default).
set -euo pipefail
root=$(pwd)
odb=$(realpath "$1")
synth=$(realpath "$2")
pdk_libs=$PDK_ROOT/sky130A/libs.ref
slow_lib=$pdk_libs/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_libs=$(ls "$(dirname "$synth")"/views/*_TT_1p8V_25C.lib)
design=${4:-design.json}

for need in gatesyn eqcheck laypnr python3; do
  command -v $need >/dev/null || { echo "equivalence: $need is missing"; exit 1; }
done
[ -f "$odb" ] || { echo "equivalence: no layout at $odb"; exit 1; }
[ -d "$synth/stages" ] || { echo "equivalence: no synthesis stages in $synth"; exit 1; }
[ -f "$design" ] || { echo "equivalence: no design description at $design"; exit 1; }

# eqcheck refuses paths through links and inputs in its working folder
work=$(realpath -m "${3:-$(dirname "$synth")/equivalence}")
rm -rf "$work"
mkdir -p "$work/in"

# Reference from the RTL, without the scan outputs that only the layout drives
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t defines < <(python3 -c 'import json, sys; [print("-D" + d) for d in json.load(open(sys.argv[1])).get("defines") or []]' "$design")
lib_args="--lib $slow_lib"
for lib in $sram_libs; do lib_args="$lib_args --lib $lib"; done
gatesyn ref --top lpc $lib_args --remove-port scan_out -o "$work/in/ref.v" \
  --findings "$work/in/findings.txt" "${defines[@]}" $rtl > "$work/ref.log" 2>&1

# Netlist of the layout, with scan_out turned into an inner wire
LPC_ODB=$odb LPC_NETLIST=$work/in/placed_full.v \
  laypnr -exit -no_init -threads 4 "$root/tools/write_netlist.tcl" > "$work/netlist.log" 2>&1
python3 - "$work/in/placed_full.v" "$work/in/placed.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(");", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\bscan_out\s*,", "", head)
rest, count = re.subn(r"output\s*(\[9:0\])\s*scan_out\s*;", r"wire \1 scan_out;", rest, count=1)
if count != 1:
    sys.exit("equivalence: scan_out declaration not found")
open(sys.argv[2], "w").write(head + ");" + rest)
PY
rm "$work/in/placed_full.v"
cp -r "$synth/stages" "$work/in/stages"

liberty="['$slow_lib'"
for lib in $sram_libs; do liberty="$liberty, '$lib'"; done
liberty="$liberty]"
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/placed.v', 'in/ref.v.boxes']
verilog_design1_top: 'lpc'
verilog_design2_top: 'lpc'
liberty_files: $liberty
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, clk_pix, clk_ifm, clk_reg, clk_xfer]
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 1800
max_reported_differences: 1000
report_json: report.json
log_file: eqcheck.log
YAML

cd "$work"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -5 run.log
case $status in
  0) echo "equivalence: PASS" ;;
  *) echo "equivalence: FAIL (eqcheck exit $status)"; exit 1 ;;
esac
