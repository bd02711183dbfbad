#!/bin/bash
# Bad input for the pulse width check of the clock report: a copy of the
# functional SDC in which core_clk is low for only 20 ps of its 680 ps
# period. The report must fail on pulse width, on the routed layout as it is.
set -u
cd "$(dirname "$0")/../.."
pnr=${1:-build/pnr}
corner=${CLOCK_CORNER:-ss}
work=${CLOCK_CASE_DIR:-build/clock_cases/pulse_narrow}
for file in "$pnr/final.def" "$pnr/final.spef"; do
  [ -e "$file" ] || { echo "CASE FAIL: missing $file, run make eco first"; exit 2; }
done
mkdir -p "$work"

sdc=$work/func.sdc
sed 's/^\(create_clock -name core_clk -period 680\) \(\[get_ports core_clk\]\)$/\1 -waveform {0 660} \2/' \
  constraints/func.sdc > "$sdc"
cmp -s constraints/func.sdc "$sdc" && { echo "CASE FAIL: no core_clk create_clock line in constraints/func.sdc"; exit 2; }
diff constraints/func.sdc "$sdc"

report=$work/clock_report_$corner.txt
SDC_FILE=$(realpath "$sdc") PNR_DIR="$pnr" PNR_THREADS=4 CLOCK_CORNER=$corner \
  CLOCK_DEF="$pnr/final.def" CLOCK_SPEF="$pnr/final.spef" \
  openroad -no_init -exit -threads 4 scripts/clock_report.tcl > "$report" 2>&1
status=$?
grep -E '^(Pulse width|region|PASS pulse|FAIL pulse|FAIL cannot)|^(slice[0-9]|packer|bank[0-9]) ' "$report" | sed -n '/^Pulse width/,$p'
if [ $status -eq 0 ]; then
  echo "CASE FAIL: the clock report passed a 20 ps low pulse"
  exit 1
fi
if ! grep -q '^FAIL pulse width' "$report"; then
  echo "CASE FAIL: the clock report stopped without a pulse width verdict"
  exit 1
fi
echo "CASE PASS: the pulse width check failed as expected (exit $status)"
