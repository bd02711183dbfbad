#!/bin/bash
# Bad input for the assembler's item bound: a copy of the RTL whose stall
# fill is 240 bits higher, so that a segment can be taken at a base_q of up
# to 523 and its items can start in the last slot. The four-state runs with
# the internal checks must fail on the item bound.
set -u
cd "$(dirname "$0")/../.."
work=${WORK:-build/assembler_item_slot}
copy="$work/rtl_item_slot"
rm -rf "$copy" "$work/checks"
mkdir -p "$copy"
cp rtl/*.sv "$copy/"

perl -0pi -e 's/localparam int STALL_FILL = PAYLOAD_W \+ KEEP_MAX;/localparam int STALL_FILL = PAYLOAD_W + KEEP_MAX + PAYLOAD_W;/ or die "pattern not found\n"' \
  "$copy/vte_word_assembler.sv" || exit 2
diff rtl/vte_word_assembler.sv "$copy/vte_word_assembler.sv"

RTL_DIR="$copy" BENCH_EXTRA=tb/vte_internal_checks.sv SIM_WORK="$work/checks" tools/sim_fourstate.sh gathers \
  | tee "$work/checks.txt"

line=$(grep -m1 'item bound' "$work/checks/gathers.log")
if [ -z "$line" ]; then
  echo "CASE FAIL: the gathers run did not fail on the item bound"
  exit 1
fi
echo "CASE PASS: $line"
