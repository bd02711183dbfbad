#!/bin/bash
# Bad input for the read-back: a copy of the LEF abstract whose supply pins
# have lost their M8 shapes, so that the chip grid could join the block on M9
# only. The read-back must fail on the M8 supply pins.
set -u
cd "$(dirname "$0")/../.."
build=${1:-build}
pnr=$build/pnr
work=${READBACK_CASE_DIR:-$build/readback_cases/m8_pins_removed}
for file in "$pnr/views/vte.lef" "$pnr/views/vte_ss.lib" "$pnr/handoff_sdc/func_ss.sdc" \
    "$pnr/handoff_sdc/func_ss.committed.tsv" "$build/readback/flat_ss.tsv"; do
  [ -e "$file" ] || { echo "CASE FAIL: missing $file, run make readback first"; exit 2; }
done
mkdir -p "$work"
cp "$build/readback/flat_ss.tsv" "$work/"

lef=$work/vte.lef
awk '
  /^  PIN (VDD|VSS)$/ { supply = 1 }
  supply && /^      LAYER / { skip = ($2 == "M8") }
  supply && /^    END$/ { skip = 0 }
  /^  END (VDD|VSS)$/ { supply = 0; skip = 0 }
  !skip { print }
' "$pnr/views/vte.lef" > "$lef"
removed=$(( $(wc -l < "$pnr/views/vte.lef") - $(wc -l < "$lef") ))
[ "$removed" -gt 0 ] || { echo "CASE FAIL: the abstract has no M8 supply shapes to remove"; exit 2; }
echo "removed $removed lines of M8 supply pin shapes"

READBACK_STEP=model READBACK_CORNER=SS READBACK_DIR="$work" PNR_DIR="$pnr" \
  READBACK_LEF="$lef" READBACK_LIB="$pnr/views/vte_ss.lib" READBACK_SDC="$pnr/handoff_sdc/func_ss.sdc" \
  READBACK_COMMITTED="$pnr/handoff_sdc/func_ss.committed.tsv" \
  openroad -no_init -exit -threads 4 scripts/readback.tcl > "$work/readback.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) supply pins' "$work/readback.log"
if [ $status -eq 0 ]; then
  echo "CASE FAIL: the read-back passed an abstract without M8 supply pins"
  exit 1
fi
if ! grep -q '^FAIL supply pins on M8' "$work/readback.log"; then
  echo "CASE FAIL: the read-back stopped without the M8 supply pin verdict"
  tail -n 5 "$work/readback.log"
  exit 1
fi
echo "CASE PASS: the read-back failed on the M8 supply pins as expected (exit $status)"
