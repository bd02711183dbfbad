#!/bin/bash
# Runs the reset X bench in Poppy, four-state, on the RTL or on a netlist:
#   tools/reset_x.sh rtl [RTL_DIR]
#   tools/reset_x.sh netlist [NETLIST]
# WORK (default build/reset_x) takes the file lists, the cell models and the logs.
set -u
cd "$(dirname "$0")/.."
target=${1:-rtl}
work=${WORK:-build/reset_x}
threads=${THREADS:-2}
cell_dir=${ASAP7_CELL_DIR:-$FLOW_HOME/platforms/asap7/verilog/stdcell}
bench=tests/reset_x/vte_reset_x_tb.sv
mkdir -p "$work"

# CELL MODELS
# The kit has models of the RVT cells only. The netlist's LVT and SLVT cells
# (and the RTL's clock gate) behave alike, so each flavour gets a renamed copy
# outside the repository. The primitives are kept once, from the first file.
cells="$work/asap7_cells.v"
: > "$cells.new"
first=1
for flavour in L SL; do
  for model in "$cell_dir"/asap7sc7p5t_{INVBUF,SIMPLE,AO,OA,SEQ}_RVT_TT_*.v; do
    [ -e "$model" ] || { echo "RESET-X FAIL: missing cell model $model"; exit 1; }
    if [ $first -eq 1 ]; then
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" >> "$cells.new"
      first=0
    else
      sed -e '/^primitive /,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" >> "$cells.new"
    fi
  done
done
mv "$cells.new" "$cells"

# SOURCES
case $target in
  rtl)
    rtl_dir=${2:-rtl}
    name=rtl
    [ "$rtl_dir" != rtl ] && name=rtl_$(basename "$rtl_dir")
    {
      echo "$rtl_dir/vte_pkg.sv"
      ls "$rtl_dir"/*.sv | grep -v '/vte_pkg.sv$'
    } > "$work/$name.f"
    ;;
  netlist)
    netlist=${2:-build/synth/vte.v}
    name=netlist
    [ "$netlist" != build/synth/vte.v ] && name=netlist_$(basename "$netlist" .v)
    echo "$netlist" > "$work/$name.f"
    ;;
  *)
    echo "RESET-X FAIL: unknown target $target (rtl or netlist)"
    exit 1
    ;;
esac
for file in $(cat "$work/$name.f") model/fakeram_256x64.sv "$bench"; do
  [ -e "$file" ] || { echo "RESET-X FAIL: missing $file"; exit 1; }
done
{
  echo "-v $cells"
  echo model/fakeram_256x64.sv
  echo "$bench"
} >> "$work/$name.f"

# RUN
log="$work/$name.log"
start=$(date +%s)
poppy sim -f "$work/$name.f" --top vte_reset_x_tb -nospecify --seed 1 --threads "$threads" \
  --build-threads "$threads" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep '^RESET-X' "$log"
if [ $status -eq 0 ] && grep -q '^RESET-X PASS$' "$log" && ! grep -q 'RESET-X FAIL' "$log"; then
  echo "PASS reset-x $name ($seconds s)"
  exit 0
fi
echo "FAIL reset-x $name (exit $status, $seconds s): $(grep -v '^\s*$' "$log" | tail -n 1)"
exit 1
