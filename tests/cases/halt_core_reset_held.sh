#!/bin/bash
# Bad input for the halt case of the reset_core run: a copy of the RTL in which the core
# side keeps halt over the copy that clears it after a core reset in halt. The run must
# fail on the checks that intake reopens and that something is accepted after halt is
# cleared.
#
# The core-side halt bit is held over a capture while a flag is set. A core reset sets
# the flag if it finds halt set, and the first copy that clears halt clears the flag, so
# that copy is the one held. Halt then stays set until the next CONTROL write. In the
# copy sweep a core reset follows each clearing write and clears halt itself, so only
# the halt case and the run's earlier halt test fail.
set -u
cd "$(dirname "$0")/../.."
work=${WORK:-build/halt_core_reset_held}
copy="$work/rtl"
rm -rf "$copy"
mkdir -p "$copy"
cp rtl/*.sv "$copy/"

perl -0pi -e '
  s/(  logic copy_capture;\n)/$1  logic halt_keep_q;\n/ or die "declaration pattern not found\n";
  s/(      copy_ask_q <= 1.b1;\n)/$1      halt_keep_q <= halt_keep_q || cfg_halt;\n/ or die "reset pattern not found\n";
  s/      cfg_halt <= copy_data_q\[1\];\n/      cfg_halt <= copy_data_q[1] || (cfg_halt && halt_keep_q);\n      if (!copy_data_q[1]) halt_keep_q <= 1\x27b0;\n/ or die "capture pattern not found\n";
' "$copy/vte_ring_node.sv" || exit 2
diff rtl/vte_ring_node.sv "$copy/vte_ring_node.sv"

RTL_DIR="$copy" SIM_WORK="$work" tools/sim_fourstate.sh reset_core
status=$?

# Only failures of the halt case's intake checks count, not a run that could not start.
open_line=$(grep -m 1 'ERROR.*core reset with halt set: intake stayed closed after halt was cleared' \
  "$work/reset_core.log" 2>/dev/null)
accept_line=$(grep -m 1 'ERROR.*core reset with halt set: nothing accepted after halt was cleared' \
  "$work/reset_core.log" 2>/dev/null)
if [ $status -eq 0 ] || [ -z "$open_line" ] || [ -z "$accept_line" ]; then
  echo "CASE FAIL: the reset_core run did not fail on intake after the halt case's clear (exit $status)"
  exit 1
fi
echo "$open_line"
echo "$accept_line"
echo "CASE PASS: the reset_core run failed as expected"
