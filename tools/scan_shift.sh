#!/usr/bin/env bash
# Shifts a pattern through every scan chain of a layout's netlist in the simulator.
# Usage: tools/scan_shift.sh LAYOUT.odb STITCH_LOG [WORK]
set -euo pipefail
root=$(pwd)
odb=$(realpath "$1")
stitch_log=$2
work=$(realpath -m "${3:-build/lpc/scan_shift}")
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

for need in laypnr poppy; do
  command -v $need >/dev/null || { echo "scan shift: $need is missing"; exit 1; }
done
[ -f "$odb" ] || { echo "scan shift: no layout at $odb"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# Chain lengths as the stitching reported them; all ten must be there
lengths=$(grep -h "^Scan: chain" "$stitch_log" | sed -E 's/^Scan: chain ([0-9]+) on [a-z_]+, ([0-9]+) flops/+length\1=\2/' | sort -u)
if [ "$(echo "$lengths" | grep -c length)" -ne 10 ]; then
  echo "scan shift: the stitching log does not give ten chains"
  exit 1
fi

LPC_ODB=$odb LPC_NETLIST=$work/lpc.v \
  laypnr -exit -no_init -threads 4 "$root/tools/write_netlist.tcl" > "$work/netlist.log" 2>&1

set +e
# Four-state, zero-delay run. The project's scan cell models come after the
# kit's, so they are the ones that stand.
poppy sim --top lpc_scan_tb -nospecify -DFUNCTIONAL -DUNIT_DELAY= --threads 4 \
  --timescale 1ns/1ps "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" tb/scan/lpc_scan_cells.v \
  "$srams/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$srams/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$work/lpc.v" tb/scan/lpc_scan_tb.sv $lengths ${LPC_SCAN_EXTRA:-} > "$work/run.log" 2>&1
status=$?
set -e
grep -E "SCAN (PASS|FAIL|ERROR)" "$work/run.log" | head -12
if [ $status -ne 0 ] || grep -q "SCAN FAIL" "$work/run.log" || ! grep -q "^SCAN PASS" "$work/run.log"; then
  echo "scan shift: FAIL"
  exit 1
fi
echo "scan shift: PASS"
