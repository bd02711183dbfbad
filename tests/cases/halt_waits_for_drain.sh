#!/bin/bash
# Bad input for the halt case of the reset_core run: a copy of the RTL in which halted
# waits for the drain. The run must fail on the check that STATUS shows halted before
# the core reset.
#
# The copy takes the packer's gate term in place of the bank register flag, so halted
# also waits for every unread buffer word, read and marker to leave. The halt case
# starts behind the words that the last wrap case left unread, and the drain does not
# empty the buffer within the 20 STATUS reads.
set -u
cd "$(dirname "$0")/../.."
work=${WORK:-build/halt_waits_for_drain}
copy="$work/rtl"
rm -rf "$copy"
mkdir -p "$copy"
cp rtl/*.sv "$copy/"

perl -0pi -e '
  s/(assign halted = cfg_halt && [^\n]*)&& !bank_busy;\n/$1&& !packer_busy_next;\n/ or die "halted pattern not found\n";
' "$copy/vte.sv" || exit 2
diff rtl/vte.sv "$copy/vte.sv"

RTL_DIR="$copy" SIM_WORK="$work" tools/sim_fourstate.sh reset_core
status=$?

# Only the halt case's check ahead of the reset counts, not a run that could not start.
line=$(grep -m 1 'ERROR.*halt set ahead of a core reset: STATUS reads .*, not halted' \
  "$work/reset_core.log" 2>/dev/null)
if [ $status -eq 0 ] || [ -z "$line" ]; then
  echo "CASE FAIL: the reset_core run did not fail on STATUS ahead of the halt case's reset (exit $status)"
  exit 1
fi
echo "$line"
echo "CASE PASS: the reset_core run failed as expected"
