#!/bin/bash
# Bad input for the drain's stale-word check: a copy of the RTL in which the
# FIFO read pointer returns to 0 only on a fab_clk reset and not through every
# flush, so after a core reset the fab side reads slots written before the
# write pointer was cleared. The four-state runs with the internal checks must
# fail on that check.
set -u
cd "$(dirname "$0")/../.."
work=${WORK:-build/flush_stale_read}
copy="$work/rtl_stale_read"
rm -rf "$copy" "$work/checks"
mkdir -p "$copy"
cp rtl/*.sv "$copy/"

perl -0pi -e 's/if \(fab_hold\) begin(\n\s*read_pointer_q <= 4.d0;)/if (fab_rst) begin$1/ or die "pattern not found\n"' \
  "$copy/vte_drain.sv" || exit 2
diff rtl/vte_drain.sv "$copy/vte_drain.sv"

RTL_DIR="$copy" BENCH_EXTRA=tb/vte_internal_checks.sv SIM_WORK="$work/checks" tools/sim_fourstate.sh \
  | tee "$work/checks.txt"

# The first stale-word error, in run order, of a run that failed.
first=""
for run in $(sed -n 's/^FAIL \([^ ]*\) .*/\1/p' "$work/checks.txt"); do
  line=$(grep -m1 'drain stale word' "$work/checks/$run.log")
  if [ -n "$line" ]; then
    first="$run: $line"
    break
  fi
done

if [ -z "$first" ]; then
  echo "CASE FAIL: no run failed on the stale-word check"
  exit 1
fi
echo "CASE PASS: $first"
