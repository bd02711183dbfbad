source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl

set shift_sdc_file [file normalize [setting SHIFT_SDC_FILE $root_dir/constraints/shift.sdc]]
set rc_rules $platform_dir/rcx_patterns.rules
set max_rounds [setting ECO_ROUNDS 1]
set setup_margin_ps 2
set hold_margin_ps 3

read_corner_libraries
read_db $results_dir/6_final.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
unset_dont_use {HB*}

# MODES
# The session starts in functional mode. Shift mode takes over the same
# scenes later (the first set_mode renames the default mode and clears its
# constraints), and functional mode then comes back in scenes of its own.
set ::clock_tree_built 1
read_constraints
set mode func

proc enter_mode {name} {
  if {$::mode eq $name} {
    return
  }
  if {$name eq "shift" && ![info exists ::shift_ready]} {
    set_mode shift
    read_sdc $::shift_sdc_file
    set ::shift_ready 1
  } elseif {$name eq "func" && ![info exists ::func_ready]} {
    set_mode func
    read_sdc $::sdc_file
    foreach {corner code} $::corner_codes {
      define_scene func_$corner -mode func -liberty [corner_libraries $code]
    }
    foreach corner $::corner_names {
      read_spef -corner func_$corner $::spef_file
    }
    set ::func_ready 1
  } else {
    set_mode $name
  }
  set ::mode $name
}

proc scene_name {corner} {
  if {$::mode eq "func" && [info exists ::func_ready]} {
    return func_$corner
  }
  return $corner
}

proc read_parasitics {spef} {
  foreach corner $::corner_names {
    read_spef -corner $corner $spef
    if {[info exists ::func_ready]} {
      read_spef -corner func_$corner $spef
    }
  }
}

proc report_mode {title} {
  foreach corner $::corner_names {
    set scene [scene_name $corner]
    puts [format "%s, %s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
      $title $::mode $corner \
      [worst_slack -scene $scene -max] [total_negative_slack -scene $scene -max] \
      [worst_slack -scene $scene -min] [total_negative_slack -scene $scene -min]]
  }
}

proc hold_buffer_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
    }
  }
  return $count
}

proc worst_of_modes {} {
  set worst {}
  foreach name {func shift} {
    enter_mode $name
    foreach corner $::corner_names {
      set scene [scene_name $corner]
      lappend worst [worst_slack -scene $scene -min]
      if {$name eq "func"} {
        lappend worst [worst_slack -scene $scene -max]
      }
    }
  }
  return [tcl::mathfunc::min {*}$worst]
}

set spef_file $results_dir/6_final.spef
read_parasitics $spef_file
report_mode "Before ECO"
puts "Hold buffers before ECO: [hold_buffer_count]"

# ROUNDS
# A round repairs on the extracted wires, places only new and resized cells,
# routes what changed and extracts again. Rounds stop once every check meets
# its margin, or when the worst slack of a round is no better than the last.
set drc_report $results_dir/7_eco_drc.rpt
file delete $drc_report
# Shift mode is timed first in the round, so the start counts functional
# slack alone.
set last_worst [tcl::mathfunc::min {*}[lmap corner $corner_names {
  expr {min([worst_slack -scene $corner -max], [worst_slack -scene $corner -min])}}]]
set last_worst [expr {min($last_worst, -0.001)}]
for {set round 1} {$round <= $max_rounds} {incr round} {
  if {$last_worst >= 0} {
    break
  }
  remove_fillers
  global_route -start_incremental

  set placed {}
  foreach inst [$block getInsts] {
    dict set placed $inst [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
  }

  # Functional repair
  enter_mode func
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin_ps -skip_cell_moves -skip_last_gasp
  repair_timing -hold -hold_margin $hold_margin_ps -hold_missed_only -skip_cell_moves -skip_last_gasp

  # Shift hold repair
  # The tester's clock reaches every tree through the muxes, so its hold
  # paths differ from the functional ones. This repair can't see functional
  # setup, so it runs only when asked for (ECO_SHIFT_HOLD=1).
  enter_mode shift
  if {$round == 1} {
    report_mode "Before ECO"
  }
  if {[setting ECO_SHIFT_HOLD 0]} {
    repair_timing -hold -hold_margin $hold_margin_ps -hold_missed_only -skip_cell_moves -skip_last_gasp
  }
  report_mode "Round $round, after repair"
  enter_mode func
  report_mode "Round $round, after repair"

  # Only new and resized cells move. A cell kept as it was is locked and
  # takes its own status back after legalisation.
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

  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set violations [regexp -all -line {^\s*violation type} [read [open $drc_report]]]
  }
  puts "Round $round router DRC violations: $violations"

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
  set spef_file $results_dir/7_eco_round$round.spef
  write_spef $spef_file
  read_parasitics $spef_file
  enter_mode shift
  report_mode "Round $round, extracted"
  enter_mode func
  report_mode "Round $round, extracted"
  puts "Hold buffers after round $round: [hold_buffer_count]"

  set worst [worst_of_modes]
  if {$worst <= $last_worst} {
    puts [format "Round %d did not converge: worst slack %.1f ps after %.1f ps" $round $worst $last_worst]
    set last_worst $worst
    break
  }
  set last_worst $worst
}

# HAND-OFF
# With no round run, the routed design stands and so does its check.
if {![file exists $drc_report]} {
  file copy $results_dir/5_route_drc.rpt $drc_report
}
file copy -force $spef_file $results_dir/final.spef
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v

enter_mode shift
report_mode "After ECO"
enter_mode func
report_mode "After ECO"
report_clock_latency -clocks {core_clk fab_clk}
report_design_area
