#!/bin/bash
# Bad input for the halt case of the reset_core run: a copy of the RTL in which STATUS
# loses halted after a core reset during a halt that has finished. The run must fail on
# the check that STATUS reads halted after the release.
#
# The copy shows halted only for a halt that a copy turned on since halted was last
# reached. That is kept in a flag without a reset, set once halted is reached and cleared
# by a copy that clears halt. After a core reset the copies that bring halt back look
# like repeats, so halted stays low until halt is cleared and set again. Cases of the
# copy sweep whose reset comes after halted was reached fail as well.
set -u
cd "$(dirname "$0")/../.."
work=${WORK:-build/halt_core_reset_status}
copy="$work/rtl"
rm -rf "$copy"
mkdir -p "$copy"
cp rtl/*.sv "$copy/"

perl -0pi -e '
  s/(  logic copy_capture;\n)/$1  logic halt_done_q;\n  logic halt_shown_q;\n/ or die "declaration pattern not found\n";
  s/(  \/\/ STATUS COPY, CORE SIDE\n)/  always_ff \@(posedge clk_free) begin\n    if (copy_capture && !copy_data_q[1]) halt_done_q <= 1\x27b0;\n    else if (halted) halt_done_q <= 1\x27b1;\n  end\n\n  always_ff \@(posedge clk_free) begin\n    if (rst) halt_shown_q <= 1\x27b0;\n    else if (copy_capture) halt_shown_q <= copy_data_q[1] && (halt_shown_q || !halt_done_q);\n  end\n\n$1/ or die "status section not found\n";
  s/\{lost_seen, cfg_valid, halted, /{lost_seen, cfg_valid, halted && halt_shown_q, / or die "status copy pattern not found\n";
' "$copy/vte_ring_node.sv" || exit 2
diff rtl/vte_ring_node.sv "$copy/vte_ring_node.sv"

RTL_DIR="$copy" SIM_WORK="$work" tools/sim_fourstate.sh reset_core
status=$?

# Only the halt case's STATUS check counts, not a run that could not start.
line=$(grep -m 1 'ERROR.*core reset with halt set: STATUS reads .* after the release, not halted' \
  "$work/reset_core.log" 2>/dev/null)
if [ $status -eq 0 ] || [ -z "$line" ]; then
  echo "CASE FAIL: the reset_core run did not fail on STATUS after the halt case's release (exit $status)"
  exit 1
fi
echo "$line"
echo "CASE PASS: the reset_core run failed as expected"
