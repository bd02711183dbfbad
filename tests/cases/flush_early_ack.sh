#!/bin/bash
# Bad input for the drain's flush-order check: a copy of the RTL in which
# core_acknowledge_q no longer waits for cleared_q, so it rises one edge after
# the fab request is seen, before a gated edge has cleared the write pointer.
# The four-state runs with the internal checks must fail on that check.
set -u
cd "$(dirname "$0")/../.."
work=${WORK:-build/flush_early_ack}
copy="$work/rtl_early_ack"
rm -rf "$copy" "$work/bench" "$work/checks"
mkdir -p "$copy"
cp rtl/*.sv "$copy/"

perl -0pi -e 's/\n\s*&& \(core_acknowledge_q \|\| cleared_q\);/;/ or die "pattern not found\n"' \
  "$copy/vte_drain.sv" || exit 2
diff rtl/vte_drain.sv "$copy/vte_drain.sv"

# Without the internal checks the bench is expected to pass the copy, so this
# result is shown and not judged.
echo "bench alone:"
RTL_DIR="$copy" SIM_WORK="$work/bench" tools/sim_fourstate.sh

echo "bench with the internal checks:"
RTL_DIR="$copy" BENCH_EXTRA=tb/vte_internal_checks.sv SIM_WORK="$work/checks" tools/sim_fourstate.sh \
  | tee "$work/checks.txt"

# The first flush-order error, in run order, of a run that failed.
first=""
for run in $(sed -n 's/^FAIL \([^ ]*\) .*/\1/p' "$work/checks.txt"); do
  line=$(grep -m1 'drain flush order' "$work/checks/$run.log")
  if [ -n "$line" ]; then
    first="$run: $line"
    break
  fi
done

if [ -z "$first" ]; then
  echo "CASE FAIL: no run failed on the flush-order check"
  exit 1
fi
echo "CASE PASS: $first"
