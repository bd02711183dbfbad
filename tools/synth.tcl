# Arguments: output folder, library folder, threads, then the sources
set sources [lassign $argv out_dir lib_dir threads]

set_thread_count $threads

# LIBRARIES
# LVT comes first, so it sets the units and is the default flavour. The SRAM
# view is in ns and pF, so it must come last.
foreach flavour {LVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeram_256x64.lib

# CELLS
# Every flop must have a scan twin (SDFH, SDFL, both with QN) for the swap
# after the floorplan, so Q-output and set/reset flops and latches are barred.
# Scan flops themselves come only with that swap. The fractional-drive cells
# (*xp*, *x1p*) are barred as in the platform's own flow.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

# An SLVT cell is priced 4% above its LVT twin, so SLVT goes only where time
# is short. The synthesis has no cap on a flavour's share: the cell count
# after it fails the build above 32%.
set_layout_estimate -figures {leak_price 0.04}

# REGISTERS
# Registers keep their names and polarity for the equivalence and RTL checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top vte $sources

# The top's units keep their borders, each built in place with the whole
# design's timing, so the flat netlist names every cell by its unit.
set_keep_hierarchy -in_place {
    vte_core_slice vte_word_assembler vte_packer vte_drain vte_ring_node vte_clock_ctrl
}
read_sdc -read_dir /opt/signoff constraints/func.sdc

# BUILD
file mkdir $out_dir/stages
synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/vte.v
write_register_record -flat $out_dir/vte.registers.tsv

# REPORTS
report_results
report_cell_usage -flat
report_checks -path_count 20
report_estimate -path_count 4
