#!/bin/bash
# Bad input for the halt case of the reset_core run: a copy of the RTL in which words
# written after a core reset that comes up halted never leave the drain. The run must
# fail on the check that records of the new epoch reach the drain after halt is cleared.
#
# The copy notes whether the first CONTROL copy after a core reset carries halt, and
# while that note is set the packer sees no free FIFO slot and issues no read. Clearing
# halt leaves the note set, and only the next core reset clears it. Intake is not
# affected.
set -u
cd "$(dirname "$0")/../.."
work=${WORK:-build/halt_core_reset_drain}
copy="$work/rtl"
rm -rf "$copy"
mkdir -p "$copy"
cp rtl/*.sv "$copy/"

perl -0pi -e '
  s/(  assign intake_en = [^\n]*\n)/$1\n  logic valid_q;\n  logic restart_halted_q;\n\n  always_ff \@(posedge core_clk_free) begin\n    valid_q <= cfg_valid;\n    if (core_rst) restart_halted_q <= 1\x27b0;\n    else if (cfg_valid && !valid_q) restart_halted_q <= cfg_halt;\n  end\n/ or die "configuration pattern not found\n";
  s/    \.fifo_free\(fifo_free\),\n(    \.fifo_flushing)/    .fifo_free(restart_halted_q ? 4\x27d0 : fifo_free),\n$1/ or die "packer port pattern not found\n";
' "$copy/vte.sv" || exit 2
diff rtl/vte.sv "$copy/vte.sv"

RTL_DIR="$copy" SIM_WORK="$work" tools/sim_fourstate.sh reset_core
status=$?

# Only a failure of the halt case's drain check counts, not a run that could not start.
line=$(grep -m 1 'ERROR.*core reset with halt set: no record of epoch .* decoded from the drain after halt was cleared' \
  "$work/reset_core.log" 2>/dev/null)
if [ $status -eq 0 ] || [ -z "$line" ]; then
  echo "CASE FAIL: the reset_core run did not fail on the drain after the halt case's clear (exit $status)"
  exit 1
fi
echo "$line"
echo "CASE PASS: the reset_core run failed as expected"
