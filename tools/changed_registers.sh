#!/usr/bin/env bash
# Registers whose next state differs between a layout's netlist and a design
# description's RTL, by proof on each register's data input, held against the
# expected list. Fails unless the proof fails at exactly the expected points,
# every point decided.
# Usage: tools/changed_registers.sh LAYOUT.odb SYNTH_DIR WORK DESIGN.json EXPECTED.txt
set -euo pipefail
odb=$1
synth=$2
work=$(realpath -m "$3")
design=$4
expected=$(realpath "$5")
here=$(dirname "$(realpath "$0")")

[ -f "$expected" ] || { echo "changed registers: no expected list at $5"; exit 1; }

# The proof is expected to fail; only its report decides
"$here/equivalence.sh" "$odb" "$synth" "$work" "$design" || true
[ -f "$work/report.json" ] || { echo "changed registers: the proof left no report"; exit 1; }

python3 - "$work/report.json" "$expected" "$work/registers.txt" <<'PY'
import json, sys
report = json.load(open(sys.argv[1]))
if report.get("exit_code") != 1 or report.get("verdict") != "NOT-EQUIVALENT":
    sys.exit(f"changed registers: the proof ended {report.get('verdict')} (exit {report.get('exit_code')}), not with a difference")
diagnosis = report.get("diagnosis") or {}
failing = diagnosis.get("failing")
if failing is None or diagnosis.get("failing_found") != len(failing):
    sys.exit(f"changed registers: {diagnosis.get('failing_found')} points differ but {len(failing or [])} are listed")
if diagnosis.get("undecided") != 0 or diagnosis.get("open"):
    sys.exit(f"changed registers: {diagnosis.get('undecided')} points are undecided")
found = set()
for point in failing:
    name, _, kind = point["candidate"].rpartition(":")
    if kind != "data":
        sys.exit(f"changed registers: {point['candidate']} is not a register's data input")
    found.add(name)
expected = {line.split("#")[0].strip() for line in open(sys.argv[2])} - {""}
with open(sys.argv[3], "w") as out:
    out.writelines(f"{name}\n" for name in sorted(found))
print(f"changed registers: {len(found)} found, {len(expected)} expected")
for name in sorted(found - expected):
    print(f"  found, not expected: {name}")
for name in sorted(expected - found):
    print(f"  expected, not found: {name}")
if found != expected:
    sys.exit("changed registers: the proof found another set of registers; stopping")
print("changed registers: as expected")
PY
