#!/bin/bash
# Runs the scan shift bench in Poppy, four-state, on a netlist with stitched chains:
#   tools/scan_shift.sh NETLIST [NAME]
# SCAN_CHAINS (default build/pnr/scan_chains.txt) gives the stitched order.
# SCAN_TRACE_NETLIST (default NETLIST) is the netlist whose chains are traced
# for the expected lengths and polarities; the bad-input cases set it.
# WORK (default build/scan_shift) takes the chain include, the cell models and the logs.
set -u
cd "$(dirname "$0")/.."
netlist=${1:?netlist}
name=${2:-$(basename "$netlist" .v)}
chains=${SCAN_CHAINS:-build/pnr/scan_chains.txt}
trace_netlist=${SCAN_TRACE_NETLIST:-$netlist}
work=${WORK:-build/scan_shift}
threads=${THREADS:-2}
wall_limit=${SCAN_WALL_LIMIT:-1800}
cell_dir=${ASAP7_CELL_DIR:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
bench=tests/scan/vte_scan_tb.sv
run="$work/$name"
mkdir -p "$run"

for file in "$netlist" "$trace_netlist" "$chains" "$bench" model/fakeram_256x64.sv; do
  [ -e "$file" ] || { echo "SCAN FAIL: missing $file"; exit 1; }
done

# CELL MODELS
# The kit has models of the RVT cells only. Placed and routed netlists mix
# RVT, LVT and SLVT cells, so each flavour gets a copy outside the repository.
# The physical-only cells come from empty.v. The primitives are kept once.
cells="$work/asap7_cells.v"
: > "$cells.new"
first=1
for flavour in R L SL; do
  for model in "$cell_dir"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_RVT_TT_*.v "$cell_dir/empty.v"; do
    [ -e "$model" ] || { echo "SCAN FAIL: missing cell model $model"; exit 1; }
    if [ $first -eq 1 ]; then
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" >> "$cells.new"
      first=0
    else
      sed -e '/^primitive /,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" >> "$cells.new"
    fi
  done
done
mv "$cells.new" "$cells"

# CHAIN LENGTHS AND POLARITIES
rm -f "$run/scan_chain_info.svh"
python3 scripts/scan_chain_info.py --chains "$chains" --netlist "$trace_netlist" \
  --cells "$cell_dir"/asap7sc7p5t_*_RVT_TT_*.v "$cell_dir/empty.v" model/fakeram_256x64.sv \
  --out "$run/scan_chain_info.svh" > "$run/chain_info.log" 2>&1
status=$?
cat "$run/chain_info.log"
if [ $status -ne 0 ] || [ ! -s "$run/scan_chain_info.svh" ]; then
  echo "SCAN FAIL: chain lengths and polarities not found for $trace_netlist"
  exit 1
fi

# SOURCES
{
  echo "+incdir+$run"
  echo "$netlist"
  echo "-v $cells"
  echo model/fakeram_256x64.sv
  echo "$bench"
} > "$run/files.f"

# RUN
log="$run/sim.log"
start=$(date +%s)
timeout "$wall_limit" poppy sim -f "$run/files.f" --top vte_scan_tb -nospecify --seed 1 \
  --threads "$threads" --build-threads "$threads" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep '^SCAN' "$log"
if [ $status -eq 0 ] && grep -q '^SCAN PASS$' "$log" && ! grep -q 'SCAN FAIL' "$log"; then
  echo "PASS scan-shift $name ($seconds s)"
  exit 0
fi
[ $status -eq 124 ] && echo "SCAN FAIL: no result after $wall_limit s"
echo "FAIL scan-shift $name (exit $status, $seconds s): $(grep -v '^\s*$' "$log" | tail -n 1)"
exit 1
