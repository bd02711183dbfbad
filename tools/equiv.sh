#!/bin/bash
# Proves a netlist of vte equal to the RTL with eqcheck:
#   tools/equiv.sh NETLIST STAGES_DIR WORK_DIR LIB_DIR THREADS RTL...
# Writes the reference and the job into WORK_DIR (resolved to a real path),
# with every input one folder below it in WORK_DIR/in, and exits with eqcheck's code.
set -u
netlist=$1 stages=$2 work=$3 lib_dir=$4 threads=$5
shift 5
sources=("$@")

for file in "$netlist" "$stages/hints.lec" "${sources[@]}"; do
  [ -e "$file" ] || { echo "EQUIV FAIL: missing input $file"; exit 5; }
done

# INPUTS
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so everything is copied one folder below the resolved work folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"
cp "$netlist" "$work/in/net.v"

libs=()
for flavour in LVT RVT SLVT; do
  for family in INVBUF_${flavour}_SS_nldm_220122.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
                AO_${flavour}_SS_nldm_211120.lib.gz OA_${flavour}_SS_nldm_211120.lib.gz \
                SEQ_${flavour}_SS_nldm_220123.lib; do
    libs+=("$lib_dir/asap7sc7p5t_$family")
  done
done
libs+=("$lib_dir/fakeram_256x64.lib")
for lib in "${libs[@]}"; do
  [ -e "$lib" ] || { echo "EQUIV FAIL: missing library $lib"; exit 5; }
  case $lib in
    *.gz) gzip -dc "$lib" > "$work/in/$(basename "${lib%.gz}")" ;;
    *) cp "$lib" "$work/in/" ;;
  esac
done

# SCAN
# A netlist with scan flops is compared in function mode: scan_en is held
# low and scan_out, which the RTL ties low, comes off both sides.
ref_options=()
constants=""
if grep -qE '^\s*SDF[HL]x[0-9]+_ASAP7' "$work/in/net.v"; then
  ref_options+=(--remove-port scan_out)
  constants="constants: {scan_en: 0}"
  perl -0pi -e 's/(module vte\s*\([^)]*?),\s*scan_out\)/$1)/; s/^(\s*)output(\s*\[15:0\]\s*scan_out;)/$1wire$2/m' "$work/in/net.v"
  grep -qE '^\s*wire\s*\[15:0\]\s*scan_out;' "$work/in/net.v" \
    || { echo "EQUIV FAIL: scan_out not removed from the netlist copy"; exit 5; }
fi

# REFERENCE
lib_args=()
for lib in "$work"/in/*.lib; do lib_args+=(--lib "$lib"); done
gatesyn ref --top vte "${lib_args[@]}" "${ref_options[@]}" --threads "$threads" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 \
  || { tail -n 20 "$work/ref.log"; echo "EQUIV FAIL: reference not written"; exit 4; }

# JOB
# Four clocks, so the pulse rule is off and crossings between them are not
# judged by this check. Synthesis rebuilt the skid buffers' slot registers
# (no register of the netlist pairs with them), so both sides start from the
# three resets held for 16 ticks, the longest minimum length. The skid
# entries have no reset, so registers that no reset sets may take any value
# that serves after it (the pass line names this).
lib_list=$(cd "$work" && ls in/*.lib | sed "s/.*/'&'/" | paste -sd, -)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'vte'
verilog_design2_top: 'vte'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'fab_clk', 'ring_clk', 'scan_clk']
control_rule: off
reset: {core_rst_n: 0, fab_rst_n: 0, ring_rst_n: 0}
reset_cycles: 16
unset_registers: chosen_after_reset
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
trace_vcd: 'difference.vcd'
threads: $threads
budget_wall_s: ${EQUIV_WALL_S:-1800}
JOB
[ -n "$constants" ] && echo "$constants" >> "$work/job.yaml"

# CHECK
cd "$work"
start=$(date +%s)
eqcheck --config job.yaml > run.log 2>&1
status=$?
tail -n 25 run.log
echo "eqcheck exit $status after $(( $(date +%s) - start )) s"
if [ $status -eq 0 ]; then
  echo "EQUIV PASS"
else
  echo "EQUIV FAIL"
fi
exit $status
