#!/bin/bash
# Bad input for the wrap sweep of the reset_core run: a copy of the RTL in which the
# core side keeps stop mode over a core reset while CONTROL reads wrap. The run must fail.
#
# The core-side stop bit loses its reset and is held over the capture that answers the
# core side's request. The ring side answers a request with two copies, and the second
# would clear a bit held over the first capture only, so the ring side is changed to take
# a request only while no copy is pending or in flight. The stop bit then stays set until
# the next CONTROL write. At power-up the held bit is unknown, and the simulator takes the
# else arm of the hold, so the first copy sets it. A core reset outside stop mode is
# unaffected.
set -u
cd "$(dirname "$0")/../.."
work=${WORK:-build/wrap_core_reset_stop}
copy="$work/rtl"
rm -rf "$copy"
mkdir -p "$copy"
cp rtl/*.sv "$copy/"

perl -0pi -e '
  s/\|\| control_write \|\| copy_ask_sync;/|| control_write || (copy_ask_sync && copy_idle && !copy_pending_q);/ or die "pending pattern not found\n";
  s/(      cfg_valid <= 1.b0;\n)      cfg_stop <= 1.b0;\n/$1/ or die "reset pattern not found\n";
  s/      cfg_stop <= copy_data_q\[0\];\n/      if (copy_ask_q && cfg_stop) cfg_stop <= 1\x27b1;\n      else cfg_stop <= copy_data_q[0];\n/ or die "capture pattern not found\n";
' "$copy/vte_ring_node.sv" || exit 2
diff rtl/vte_ring_node.sv "$copy/vte_ring_node.sv"

RTL_DIR="$copy" SIM_WORK="$work" tools/sim_fourstate.sh reset_core
status=$?

# Only a failure of the wrap sweep counts, not a run that could not start.
line=$(grep -m 1 'ERROR.*after CONTROL writes of stop and of wrap' "$work/reset_core.log" 2>/dev/null)
if [ $status -eq 0 ] || [ -z "$line" ]; then
  echo "CASE FAIL: the reset_core run did not fail in the wrap sweep (exit $status)"
  exit 1
fi
echo "$line"
echo "CASE PASS: the reset_core run failed as expected"
