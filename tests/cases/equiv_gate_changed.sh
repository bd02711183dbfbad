#!/bin/bash
# Bad input for the equivalence check: a copy of the synthesized netlist in
# which one AND2 of the ring node (one input is ring_in_valid)
# becomes an OR2 with the same pins. The check must not pass it.
set -u
cd "$(dirname "$0")/../.."
netlist=build/synth/vte.v
copy=build/equiv_cases/vte_gate_changed.v
[ -e "$netlist" ] || { echo "CASE FAIL: no netlist, run synthesis first"; exit 2; }
mkdir -p "$(dirname "$copy")"

# Cell names change from run to run, so the cell is found by its pins: the
# first ring node AND2 with ring_in_valid on pin B.
python3 - "$netlist" "$copy" <<'EDIT'
import re
import sys

lines = open(sys.argv[1]).read().split("\n")
head = re.compile(r"^(\s*)AND2x2_ASAP7_75t_L (\\u_ring_node\.\S+\s+\()\s*$")
for index, line in enumerate(lines):
    match = head.match(line)
    if match and any(".B(ring_in_valid)" in pin for pin in lines[index + 1:index + 4]):
        lines[index] = f"{match.group(1)}OR2x2_ASAP7_75t_L {match.group(2)}"
        break
open(sys.argv[2], "w").write("\n".join(lines))
EDIT
cmp -s "$netlist" "$copy" && { echo "CASE FAIL: no ring node AND2 on ring_in_valid in $netlist"; exit 2; }
diff "$netlist" "$copy"

make --no-print-directory equiv EQUIV_NETLIST="$copy" EQUIV_DIR=build/equiv_cases/gate_changed
status=$?
if [ $status -eq 0 ]; then
  echo "CASE FAIL: the equivalence check passed a changed gate"
  exit 1
fi
echo "CASE PASS: the equivalence check failed as expected (make exit $status)"
