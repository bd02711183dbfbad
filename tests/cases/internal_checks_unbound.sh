#!/bin/bash
# Bad input for the reading of the internal checks' lines: a copy of the
# checks file whose drain bind names a module that does not exist. Every run
# still passes in the simulator, which only warns, so the reading of the
# closing lines must fail on the missing drain line.
set -u
cd "$(dirname "$0")/../.."
work=${WORK:-build/internal_checks_unbound}
rm -rf "$work"
mkdir -p "$work"
sed 's/^bind vte_drain /bind vte_drain_renamed /' tb/vte_internal_checks.sv > "$work/checks.sv"
cmp -s tb/vte_internal_checks.sv "$work/checks.sv" && { echo "CASE FAIL: bind pattern not found"; exit 2; }
diff tb/vte_internal_checks.sv "$work/checks.sv"

BENCH_EXTRA="$work/checks.sv" SIM_WORK="$work/runs" tools/sim_fourstate.sh latency reset_sweep
if python3 scripts/check_internal_runs.py "$work/runs" > "$work/reading.txt"; then
  cat "$work/reading.txt"
  echo "CASE FAIL: the reading passed runs without the drain check"
  exit 1
fi
grep '^FAIL' "$work/reading.txt" | head -n 3
echo "CASE PASS: the reading failed as expected"
