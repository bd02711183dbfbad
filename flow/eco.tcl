source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl

# STEP
# Each mode is repaired in a session of its own, with only its own
# constraints loaded and the parasitics extracted after the step before.
# Functional repair takes two rounds, since the first one's buffers and
# sizes are timed on estimated wires until they are routed.
set step [setting ECO_STEP func]
set step_files {
  func {func 6_final 7_eco_func}
  func2 {func 7_eco_func 7_eco_func2}
  shift {shift 7_eco_func2 final}
}
if {![dict exists $step_files $step]} {
  error "unknown ECO step $step"
}
lassign [dict get $step_files $step] mode input output
set mode_sdc [dict get [list func $sdc_file shift [setting SHIFT_SDC_FILE $root_dir/constraints/shift.sdc]] $mode]
set rc_rules $platform_dir/rcx_patterns.rules

read_corner_libraries
read_db $results_dir/$input.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
unset_dont_use {HB*}

set ::clock_tree_built 1
if {![file exists $mode_sdc]} {
  error "constraints file $mode_sdc is missing"
}
read_sdc $mode_sdc
source $platform_dir/setRC.tcl
foreach corner $corner_names {
  read_spef -corner $corner $results_dir/$input.spef
}

# CORE INPUTS IN SHIFT
# In shift the tester's inputs count from scan_clk's mean arrival over all
# three trees, which lies a few ps ahead of core_clk's mean at the skid
# entries (hold missed by up to 3 ps at FF on build/alt5). Repaired in the
# shift step, the hold cells went onto the port buffers and cost functional
# setup 60 ps. Functional repair therefore pads hold at the core inputs by
# 15 ps more, where setup is seen, and the shift step finds them met. With
# core_clk trimmed to 350 ps without derates, 10 ps left the entries 1.4 ps
# short of the shift step's margin (build/alt9).
if {$mode eq "func"} {
  set core_inputs [get_ports {
    cpu*_trace_valid cpu*_trace_tag[*] cpu*_trace_vlen[*] cpu*_trace_pred[*] cpu*_trace_type[*]
    cpu*_addr_valid cpu*_addr_data[*] cpu*_addr_count[*]
  }]
  set_input_delay {*}[at_mean_arrival core_clk] -min -15 $core_inputs
}

proc report_step {title} {
  foreach corner $::corner_names {
    puts [format "%s, %s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
      $title $::step $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}

proc report_slews {title} {
  puts [format "%s, %s: %d slew violations" $title $::step [sta::max_slew_violation_count]]
}

report_step "Before ECO"
report_slews "Before ECO"

# REPAIR
# Slews keep a margin below the Liberty limit, for the extraction of the
# sign-off. The setup margin keeps
# the flow's reading clear of zero. In shift, hold alone is repaired: the
# tester's ports and the scan_clk trees are timed only there, and setup has
# most of the 10 ns period in hand.
set eco_slew_margin 15
set eco_hold_margin 3
hook eco_repair

remove_fillers
global_route -start_incremental
set placed {}
foreach inst [$block getInsts] {
  dict set placed $inst [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# The timer gives nets held constant by case analysis no slew, so repair
# would leave the scan_mode and scan_en nets and the clock mux selects as
# they are, while sign-off judges their slew. The mode's constants are lifted
# while the nets are repaired, and set again for timing repair.
set mode_constants [dict get {
  func {scan_mode 0 scan_en 0 scan_clk 0}
  shift {scan_mode 1 scan_en 1 core_clk 0 fab_clk 0 ring_clk 0}
} $mode]
dict for {port value} $mode_constants {
  unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin -case_ports
dict for {port value} $mode_constants {
  set_case_analysis $value [get_ports $port]
}
report_slews "After design repair"

if {$mode eq "func"} {
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
} else {
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -skip_cell_moves
}
report_step "After repair"

# PLACEMENT
# Only new and resized cells move. A cell kept as it was is locked and takes
# its own status back after legalisation.
foreach inst [$block getInsts] {
  if {[dict exists $placed $inst]
      && [lindex [dict get $placed $inst] 1] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst state} $placed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex $state 0]
  }
}
check_placement

# ROUTING
set drc_report $results_dir/7_eco_${step}_drc.rpt
file delete $drc_report
global_route -end_incremental
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^\s*violation type} [read [open $drc_report]]]
}
puts "Router DRC violations: $violations"

# FILL AND EXTRACTION
set fillers {}
foreach flavor {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement

extract_parasitics -ext_model_file $rc_rules
write_spef $results_dir/$output.spef
foreach corner $corner_names {
  read_spef -corner $corner $results_dir/$output.spef
}
report_step "After ECO, extracted"
report_slews "After ECO, extracted"

# OUTPUTS
# The last step's router report covers the whole design, so the final
# checks read it as the layout's.
write_db $results_dir/$output.odb
if {$mode eq "shift"} {
  file copy -force $drc_report $results_dir/7_eco_drc.rpt
  write_def $results_dir/final.def
  write_verilog $results_dir/final.v
}
report_design_area
