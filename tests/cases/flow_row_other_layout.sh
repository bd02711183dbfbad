#!/bin/bash
# Bad input for the flow check's pending rows: a shift hold miss on one
# layout, with a pending row that names another layout, and with a row that
# names none. The check must fail both, and pass only where the row names
# the layout whose logs it reads. The logs are written here, every figure
# passing but shift hold at FF.
set -u
cd "$(dirname "$0")/../.."
work=${WORK:-build/cases/flow_row_other_layout}
rm -rf "$work"
mkdir -p "$work"
cat > "$work/final_checks_func.log" <<'LOG'
sdc_unmatched 0
unconstrained_endpoints 0
setup_wns_ps_ss 10.0
setup_wns_ps_ff 100.0
hold_wns_ps_ss 20.0
hold_wns_ps_ff 5.0
placement_errors 0
supply_errors 0
unrouted_nets 0
router_drc 0
LOG
cat > "$work/final_checks_shift.log" <<'LOG'
shift_sdc_unmatched 0
shift_unconstrained_endpoints 0
shift_setup_wns_ps_ss 500.0
shift_setup_wns_ps_ff 600.0
shift_hold_wns_ps_ss 20.0
shift_hold_wns_ps_ff -4.6
LOG
logs=("$work/final_checks_func.log" "$work/final_checks_shift.log")
echo "flow_shift_hold_slack/vte_eco2  shift hold at FF on that layout alone" > "$work/other.pending"
echo "flow_shift_hold_slack  shift hold at FF, no layout named" > "$work/unnamed.pending"
echo "flow_shift_hold_slack/vte  shift hold at FF on this layout" > "$work/own.pending"
status=0
python3 scripts/check_flow.py "${logs[@]}" --pending "$work/other.pending" --name vte > "$work/other.txt"
if [ $? -eq 1 ] && grep -q '^FAIL shift_hold_wns_ps_ff -4.6, not listed' "$work/other.txt"; then
  echo "row of another layout: failed as it must"
else
  cat "$work/other.txt"; echo "CASE FAIL: a row of another layout excused this one"; status=1
fi
python3 scripts/check_flow.py "${logs[@]}" --pending "$work/unnamed.pending" --name vte > "$work/unnamed.txt"
if [ $? -eq 1 ] && grep -q '^FAIL pending row flow_shift_hold_slack names no layout' "$work/unnamed.txt" \
    && grep -q '^FAIL shift_hold_wns_ps_ff -4.6, not listed' "$work/unnamed.txt"; then
  echo "row without a layout: failed as it must"
else
  cat "$work/unnamed.txt"; echo "CASE FAIL: a row without a layout passed"; status=1
fi
python3 scripts/check_flow.py "${logs[@]}" --pending "$work/own.pending" --name vte > "$work/own.txt"
if [ $? -eq 0 ] && grep -q '^OPEN shift_hold_wns_ps_ff -4.6 (listed as flow_shift_hold_slack/vte)' "$work/own.txt"; then
  echo "row of this layout: open, as it must"
else
  cat "$work/own.txt"; echo "CASE FAIL: the row of this layout did not excuse it"; status=1
fi
[ $status -eq 0 ] && echo "CASE PASS: the flow check keeps each row to its own layout"
exit $status
