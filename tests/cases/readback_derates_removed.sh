#!/bin/bash
# Bad input for the read-back: the hand-off SDC of func at SS with its derates
# taken out. The model's arcs carry no derate, so its clock-to-output figures
# then read better than the router's flat ones, and the read-back must fail
# on the model's tolerance.
set -u
cd "$(dirname "$0")/../.."
build=${1:-build}
pnr=$build/pnr
work=${READBACK_CASE_DIR:-$build/readback_cases/derates_removed}
for file in "$pnr/views/vte.lef" "$pnr/views/vte_ss.lib" "$pnr/handoff_sdc/func_ss.sdc" \
    "$pnr/handoff_sdc/func_ss.committed.tsv" "$build/readback/flat_ss.tsv"; do
  [ -e "$file" ] || { echo "CASE FAIL: missing $file, run make readback first"; exit 2; }
done
mkdir -p "$work"
cp "$build/readback/flat_ss.tsv" "$work/"

sdc=$work/func_ss.sdc
grep -v '^set_timing_derate' "$pnr/handoff_sdc/func_ss.sdc" > "$sdc"
cmp -s "$pnr/handoff_sdc/func_ss.sdc" "$sdc" && { echo "CASE FAIL: no derate in the hand-off SDC"; exit 2; }

READBACK_STEP=model READBACK_CORNER=SS READBACK_DIR="$work" PNR_DIR="$pnr" \
  READBACK_LEF="$pnr/views/vte.lef" READBACK_LIB="$pnr/views/vte_ss.lib" READBACK_SDC="$sdc" \
  READBACK_COMMITTED="$pnr/handoff_sdc/func_ss.committed.tsv" \
  openroad -no_init -exit -threads 4 scripts/readback.tcl > "$work/readback.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) model' "$work/readback.log"
if [ $status -eq 0 ]; then
  echo "CASE FAIL: the read-back passed a model timed without derates"
  exit 1
fi
if ! grep -q '^FAIL model against the router' "$work/readback.log"; then
  echo "CASE FAIL: the read-back stopped without the model's verdict"
  tail -n 5 "$work/readback.log"
  exit 1
fi
echo "CASE PASS: the read-back failed on the model's tolerance as expected (exit $status)"
