# Probe: which cells does ECO 2's setup repair move by itself, before any
# placement step? It loads ECO 1's routed database with the parasitics that
# ECO 2's first round starts from, runs the first round's setup repair
# exactly as flow/eco_timing.tcl does (no clock changes and no hold cells
# before it), and writes the DEF that it leaves, untouched by any placement
# command. make eco2-repair-moves compares that DEF with ECO 1's by
# scripts/cell_moves.py (runs/eco-timing.rst, Cells moved).
source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/corners.tcl

set start_dir [file normalize [setting START_DIR $root_dir/build/eco1/pnr]]
set start_spef [file normalize [setting START_SPEF $root_dir/build/eco2/pnr/7_eco2_start.spef]]
set out_def [file normalize [setting OUT_DEF $results_dir/after_repair.def]]
set setup_target [setting ECO_SETUP_MARGIN 30]

read_corner_libraries
read_db $start_dir/final.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
unset_dont_use {HB*}
source $platform_dir/setRC.tcl
foreach corner $corner_names {
  read_spef -corner $corner $start_spef
}
set ::clock_tree_built 1
read_sdc $sdc_file

remove_fillers
global_route -start_incremental
hook eco_timing_repair
repair_timing -setup -setup_margin $setup_target -skip_cell_moves -skip_last_gasp
write_def $out_def
