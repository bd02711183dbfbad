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
perl -0pe 's/^(\s*)AND2x2_ASAP7_75t_L (\\u_ring_node\.\S+\s+\(\s*\.Y\([^)]*\),\s*\.A\([^)]*\),\s*\.B\(ring_in_valid\))/$1OR2x2_ASAP7_75t_L $2/m' \
  "$netlist" > "$copy"
cmp -s "$netlist" "$copy" && { echo "CASE FAIL: no ring node AND2 on ring_in_valid in $netlist"; exit 2; }
diff "$netlist" "$copy"

make --no-print-directory equiv EQUIV_NETLIST="$copy" EQUIV_DIR=build/equiv_cases/gate_changed
status=$?
if [ $status -eq 0 ]; then
  echo "CASE FAIL: the equivalence check passed a changed gate"
  exit 1
fi
echo "CASE PASS: the equivalence check failed as expected (exit $status)"
