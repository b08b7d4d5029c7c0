#!/bin/bash
# Four-state Poppy runs of each domain's reset alone in mid-traffic, of the resets
# swept across transfers, of the minimum-length resets and of the sign-off's run of
# every reset in mid-traffic.
#
# The testbench fails a run when any output of the block goes unknown after the
# first reset (out_data only on unflagged lines). The dump of each run is then read
# for any signal of the block that was known and goes unknown after the first fall
# of one of the run's reset pins.
# Usage: tools/fourstate_resets.sh [SEED [WORK [DESIGN [PERIOD_NS]]]]
# DESIGN is the grade's design description (design.json by default), and
# PERIOD_NS the core period of every run (the bench's own default if none).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
seed=${1:-1}
work=${2:-build/bench/fourstate}
design=${3:-design.json}
period=${4:-}
period_arg=""
[ -n "$period" ] && period_arg="+period_ns=$period"
kit=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref

for tool in poppy python3 sed; do
  if ! command -v "$tool" >/dev/null; then
    echo "fourstate: $tool not found" >&2
    exit 1
  fi
done

cells="$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
primitives="$kit/sky130_fd_sc_hd/verilog/primitives.v"
for file in "$design" "$cells" "$primitives"; do
  if [ ! -f "$file" ]; then
    echo "fourstate: missing $file" >&2
    exit 1
  fi
done

mkdir -p "$work"

# The SRAM models print every access unless VERBOSE is 0, so run from quiet copies.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  model="$kit/sky130_sram_macros/verilog/$macro.v"
  if [ ! -f "$model" ]; then
    echo "fourstate: missing $model" >&2
    exit 1
  fi
  sed 's/parameter VERBOSE = 1\b/parameter VERBOSE = 0/' "$model" > "$work/$macro.v"
done

# design files, then the bench's, as design.json lists them
python3 - "$work" "$design" > "$work/files.f" <<'EOF'
import json
import os
import sys

design = json.load(open(sys.argv[2]))
bench = design.get("bench") or {}
names = list(design["files"]) + list(bench.get("files", []))
missing = [name for name in names if not os.path.isfile(name)]
if missing or not bench:
    sys.exit("fourstate: %s names missing files or no bench: %s" % (sys.argv[2], " ".join(missing)))
print("--timescale %s" % bench.get("timescale", "1ns/1ps"))
for define in design.get("defines") or []:
    print("-D%s" % define)
work = sys.argv[1]
print(os.path.join(work, "sky130_sram_2kbyte_1rw1r_32x512_8.v"))
print(os.path.join(work, "sky130_sram_1kbyte_1rw1r_32x256_8.v"))
for name in names:
    print(name)
EOF

# Signals of the block that go unknown after the first fall of one of the run's
# reset pins. The SRAM models drive their outputs unknown in every read cycle, and a
# few reads of unwritten storage go unknown in normal traffic, so signals that did so
# before the reset are listed and left out. A run whose first reset comes before any
# traffic also leaves out those that the runs of one domain alone listed.
cat > "$work/unknown_check.py" <<'EOF'
import sys

dump_name, domains = sys.argv[1], sys.argv[2]
traffic_unknown = set()
if len(sys.argv) > 3:
    traffic_unknown = set(open(sys.argv[3]).read().split())
reset_pins = set("rst_%s_n" % domain for domain in domains.split(","))
units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
scale = None
names = {}
unknown_before = set()
reset_codes = {}
macro_codes = set()
scope = []
with open(dump_name) as dump:
    for line in dump:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            scale = float(words[1]) * units[words[2]]
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            code, name = words[3], words[4]
            if "u_sram" in scope:
                macro_codes.add(code)
            if scope[:2] == ["lpc_tb", "dut"] and words[1] != "parameter":
                names.setdefault(code, ".".join(scope[1:] + [name]))
                if names[code] in traffic_unknown:
                    unknown_before.add(code)
            if scope == ["lpc_tb"] and name in reset_pins:
                reset_codes[code] = name
        elif words[0] == "$enddefinitions":
            break

    time = 0
    begin = None
    last_reset = {}
    first_pin = None
    known = set()
    unknown_after = {}
    for line in dump:
        head = line[0]
        if head == "#":
            time = int(line[1:])
            continue
        if head in "01xzXZ":
            value, code = head, line[1:].strip()
        elif head in "bB":
            value, code = line[1:].split()
        else:
            continue
        if code in reset_codes:
            if value == "0" and last_reset.get(code) == "1" and begin is None:
                begin = time
                first_pin = reset_codes[code]
            last_reset[code] = value
        if code not in names or code in macro_codes:
            continue
        if any(bit in "xzXZ" for bit in value):
            if begin is None and code in known:
                unknown_before.add(code)
            elif begin is not None and code in known and code not in unknown_before and code not in unknown_after:
                unknown_after[code] = time
        else:
            known.add(code)

if scale is None or begin is None or not names:
    sys.exit("fourstate: %s has no time scale, no block signals or no fall of %s"
             % (dump_name, " ".join(sorted(reset_pins))))
print("fourstate: %s falls at %.3f ns; %d of %d block signals once known went unknown after it"
      % (first_pin, begin * scale, len(unknown_after), len(known)))
print("fourstate: left out, unknown in traffic before the reset: %s"
      % (" ".join(sorted(names[code] for code in unknown_before)) or "none"))
for code, at in sorted(unknown_after.items(), key=lambda item: item[1])[:40]:
    print("fourstate:   %s unknown at %.3f ns" % (names[code], at * scale))
sys.exit(1 if unknown_after else 0)
EOF

# Each run is a name, the bench's plusargs and the reset pins that it pulls.
runs=(
  "core|+test=reset_alone +domain=core +seed=$seed|core"
  "pix|+test=reset_alone +domain=pix +seed=$seed|pix"
  "ifm|+test=reset_alone +domain=ifm +seed=$seed|ifm"
  "reg|+test=reset_alone +domain=reg +seed=$seed|reg"
  "xfer|+test=reset_alone +domain=xfer +seed=$seed|xfer"
  "transfer|+test=reset_transfer +seed=11|core,reg,pix,ifm,xfer"
  "resets|+test=resets +seed=5|core,pix,ifm,reg,xfer"
  "short|+test=reset_short +seed=7|core,pix,ifm,reg,xfer"
)

traffic="$work/traffic_unknown.txt"
: > "$traffic"
failed=0
for run in "${runs[@]}"; do
  IFS='|' read -r name plusargs domains <<< "$run"
  log="$work/$name.log"
  dump="$work/$name.vcd"
  status=0
  poppy sim -f "$work/files.f" -DFUNCTIONAL -DUNIT_DELAY= "$primitives" "$cells" \
    --top lpc_tb --seed "$seed" --threads 4 --build-threads 4 -vcd "$dump" \
    $plusargs $period_arg > "$log" 2>&1 || status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ]; then
    echo "fourstate: $name run fails (exit $status, ${verdict:-no verdict}); see $log"
    grep -E 'BENCH ERROR' "$log" | head -n 5 || true
    failed=1
  elif ! python3 "$work/unknown_check.py" "$dump" "$domains" "$traffic" >> "$log" 2>&1; then
    echo "fourstate: $name run leaves signals unknown; see $log"
    grep -E '^fourstate' "$log" | head -n 8 || true
    failed=1
  else
    grep -E '^fourstate: left out' "$log" | cut -d: -f3 | tr ' ' '\n' | grep . >> "$traffic" || true
    grep -E '^fourstate: rst_' "$log" || true
    echo "fourstate: $name run passes"
    rm -f "$dump"
  fi
done
exit "$failed"
