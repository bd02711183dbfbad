#!/bin/bash
# Bad input for the assembler's fill-bound check: a copy of the RTL in which
# bit 357 of acc_kept is forced to 1 in core 3 whenever no word leaves, at the
# mux input where the sign-off's surviving mutant holds it at 0. The four-state
# runs with the internal checks must fail on that check.
set -u
cd "$(dirname "$0")/../.."
work=${WORK:-build/assembler_bit_set}
copy="$work/rtl_bit_set"
rm -rf "$copy" "$work/checks"
mkdir -p "$copy"
cp rtl/*.sv "$copy/"

perl -0pi -e 's/(\n(\s*)acc_kept   = acc_q;\n)/$1$2if (CORE == 3) acc_kept[357] = 1\x27b1;\n/ or die "pattern not found\n"' \
  "$copy/vte_word_assembler.sv" || exit 2
diff rtl/vte_word_assembler.sv "$copy/vte_word_assembler.sv"

RTL_DIR="$copy" BENCH_EXTRA=tb/vte_internal_checks.sv SIM_WORK="$work/checks" tools/sim_fourstate.sh \
  | tee "$work/checks.txt"

# The first fill-bound error of core 3, in run order, of a run that failed.
first=""
for run in $(sed -n 's/^FAIL \([^ ]*\) .*/\1/p' "$work/checks.txt"); do
  line=$(grep -m1 'assembler 3: fill bound' "$work/checks/$run.log")
  if [ -n "$line" ]; then
    first="$run: $line"
    break
  fi
done

if [ -z "$first" ]; then
  echo "CASE FAIL: no run failed on the fill-bound check"
  exit 1
fi
echo "CASE PASS: $first"
