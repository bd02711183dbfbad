#!/bin/bash
set -u
cd "$(dirname "$0")/.."
work=${POPPY_WORK:-build/poppy}
mkdir -p "$work"

# Behavioral ICG for the RTL's clock gates; the signoff bench brings its own.
cat > "$work/icg_model.sv" <<'MODEL'
module ICGx2_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL

{
  echo model/fakeram_256x64.sv
  echo rtl/vte_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/vte_pkg.sv$'
  echo "$work/icg_model.sv"
  echo model/vte_model_pkg.sv
  echo +incdir+tb
  echo tb/vte_tb.sv
} > "$work/files.f"

tests=("$@")
[ ${#tests[@]} -eq 0 ] && tests=(workload latency ring gathers wrap stop halt backpressure reset_core reset_fab_ring reset_sweep mixed)
period=$(grep -o '"core_clk", "period_ns": [0-9.]*' design.json | grep -o '[0-9.]*$')
failed=0
for test in "${tests[@]}"; do
  log="$work/$test.log"
  poppy sim -f "$work/files.f" --top vte_tb --timescale 1ns/1ps --seed 1 --threads 4 \
    +test="$test" +period_ns="${period:-0.68}" > "$log" 2>&1
  status=$?
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $test"
  else
    echo "FAIL $test (exit $status): $last"
    failed=1
  fi
done
exit $failed
