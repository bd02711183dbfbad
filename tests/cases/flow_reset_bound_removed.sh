#!/bin/bash
# Bad input for the flow checks: functional constraints without the bound on
# core_rst_n. Its synchronizer's first stage is then unconstrained, and the
# check must fail on it. Reads the final database of BUILD (default build).
set -u
cd "$(dirname "$0")/../.."
build=${BUILD:-build}
work="$build/cases/reset_bound_removed"
rm -rf "$work"
mkdir -p "$work/pnr"
for file in final.odb final.spef 7_eco_drc.rpt; do
  ln -s "$(realpath "$build/pnr/$file")" "$work/pnr/$file" || exit 2
done

grep -v '^set_max_delay .*get_ports core_rst_n' constraints/func.sdc > "$work/func.sdc"
if cmp -s constraints/func.sdc "$work/func.sdc"; then
  echo "CASE ERROR: no line removed"
  exit 2
fi
diff constraints/func.sdc "$work/func.sdc"

make -s "$work/pnr/final_checks_func.log" -o "$work/pnr/final.odb" PNR_DIR="$work/pnr" SDC_FILE="$(realpath "$work/func.sdc")" || exit 2
python3 scripts/check_flow.py "$work/pnr/final_checks_func.log" --pending /dev/null --name vte > "$work/check_flow.txt"
cat "$work/check_flow.txt"
if ! grep -q '^FAIL unconstrained_endpoints 1,' "$work/check_flow.txt"; then
  echo "CASE FAIL: the flow checks passed a reset input without a bound"
  exit 1
fi
echo "CASE PASS: the flow checks failed as they must"
