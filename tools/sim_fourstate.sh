#!/bin/bash
set -u
cd "$(dirname "$0")/.."
work=${SIM_WORK:-build/sim_fourstate}
mkdir -p "$work"

# Behavioral ICG for the RTL's clock gates; the signoff bench brings its own.
cat > "$work/icg_model.sv" <<'MODEL'
module ICGx2_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL

# SOURCES
# The RTL and bench files are read from design.json, or from the file that
# DESIGN_JSON names (an ECO's patched copies). RTL_DIR takes a copy of
# the RTL in place of rtl/, for the bad-input cases, and BENCH_EXTRA adds
# files to the bench that the sign-off's bench does not take, and
# BENCH_PLUSARGS plusargs to every run.
rtl_dir=${RTL_DIR:-rtl}
design_json=${DESIGN_JSON:-design.json}
[ -e "$design_json" ] || { echo "FOURSTATE FAIL: missing $design_json"; exit 1; }
DESIGN_JSON="$design_json" python3 - "$rtl_dir" ${BENCH_EXTRA:-} > "$work/files.f" <<'LIST' || { echo "FOURSTATE FAIL: design.json unreadable"; exit 1; }
import json, os, sys
design = json.load(open(os.environ["DESIGN_JSON"]))
rtl_dir = sys.argv[1]
bench = design["bench"]["files"]
for name in [f for f in bench if f.startswith("model/fakeram")]:
    print(name)
for name in design["files"]:
    print(rtl_dir + name[len("rtl"):] if name.startswith("rtl/") else name)
print("ICG_MODEL")
for name in [f for f in bench if not f.startswith("model/fakeram")] + sys.argv[2:]:
    print(name)
for folder in sorted({os.path.dirname(f) or "." for f in bench if f.endswith(".sv")}):
    print("+incdir+" + folder)
LIST
sed -i "s|^ICG_MODEL$|$work/icg_model.sv|" "$work/files.f"
for file in $(grep -v '^+' "$work/files.f"); do
  [ -e "$file" ] || { echo "FOURSTATE FAIL: missing $file"; exit 1; }
done

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=($(python3 -c 'import json; print(" ".join(p.split("=", 1)[1] for p in json.load(open("'"$design_json"'"))["bench"]["plusargs"]))'))
fi
period=$(python3 -c 'import json; print(json.load(open("'"$design_json"'"))["clocks"][0]["period_ns"])')
failed=0
for test in "${tests[@]}"; do
  log="$work/$test.log"
  poppy sim -f "$work/files.f" --top vte_tb --timescale 1ns/1ps --seed 1 --threads 4 \
    +test="$test" +period_ns="$period" ${BENCH_PLUSARGS:-} > "$log" 2>&1
  status=$?
  last=$(grep -m 1 -E 'ERROR|BENCH FAIL' "$log" || grep -v '^\s*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $test"
  else
    echo "FAIL $test (exit $status): $last"
    failed=1
  fi
done
exit $failed
