#!/bin/bash
# Bad input for the reset X check: a copy of the RTL in which the slice's
# trace_ready register (all four cores) is not cleared by reset. The check must fail on it.
set -u
cd "$(dirname "$0")/../.."
work=${WORK:-build/reset_x}
copy="$work/rtl_ready_unreset"
rm -rf "$copy"
mkdir -p "$copy"
cp rtl/*.sv "$copy/"

# Only the reset branch of the ready register changes.
perl -0pi -e 's/(if \(rst_early \|\| rst\) begin\n)(\s*)trace_ready <= 1.b0;\n/$1/ or die "pattern not found\n"' \
  "$copy/vte_core_slice.sv" || exit 2
diff rtl/vte_core_slice.sv "$copy/vte_core_slice.sv"

if tools/reset_x.sh rtl "$copy"; then
  echo "CASE FAIL: the reset X check passed a ready register without reset"
  exit 1
fi
echo "CASE PASS: the reset X check failed as expected"
