source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl

# STAGE
# global: 3_cts to 4_global, detail: 4_global to 5_route, final: 5_route to 6_final.
set stage [setting ROUTE_STAGE global]
set stage_inputs {global 3_cts detail 4_global final 5_route}
if {![dict exists $stage_inputs $stage]} {
  error "unknown routing stage $stage"
}

read_corner_libraries
read_db $results_dir/[dict get $stage_inputs $stage].odb
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
unset_dont_use {HB*}
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set rc_rules $platform_dir/rcx_patterns.rules

proc report_slack {title} {
  puts "$title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# GLOBAL ROUTE
# M1 serves pin access only, and M8 and M9 hold the supply grid. The route
# must end with no gcell edge over its capacity: the congestion report lists
# each such edge, and any entry stops the flow here. The drain band and the
# bank mouths overflow with any track reservation (157 edges at 0.15), so no
# tracks are held back.
proc check_overflow {report} {
  set edges 0
  if {[file exists $report]} {
    set handle [open $report]
    set edges [regexp -all -line {^violation type} [read $handle]]
    close $handle
  }
  puts "Global route overflow: $edges gcell edges over capacity"
  if {$edges} {
    puts "Congestion report: $report"
    exit 1
  }
}

if {$stage eq "global"} {
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.0
  set congestion_report $results_dir/4_congestion.rpt
  file delete $congestion_report
  global_route -congestion_report_file $congestion_report -congestion_iterations 100 -verbose
  check_overflow $congestion_report

  estimate_parasitics -global_routing
  report_slack "Slack at global route, before repair"
  # Hold takes a margin for the extracted wires, which read up to 17 ps under
  # this estimate at the fast corner. The ECO stage repairs what is left on
  # the extracted parasitics, so the margin covers only part of that.
  repair_design
  hook repair
  repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
  repair_timing -hold -hold_margin 10 -skip_last_gasp

  # Repair moved and added cells, so their routes are redone.
  file delete $congestion_report
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  check_overflow $congestion_report

  # ANTENNAS
  repair_antennas
  check_antennas

  estimate_parasitics -global_routing
  report_slack "Slack at global route, after repair"
  report_design_area
  write_db $results_dir/4_global.odb
}

# DETAILED ROUTE
if {$stage eq "detail"} {
  set drc_report $results_dir/5_route_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1
  set violations 0
  if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
  }
  puts "Router DRC violations: $violations"
  write_db $results_dir/5_route.odb
}

# FILL, CLOCK TRIM AND HAND-OFF
# The regions' mean insertion is trimmed on the extracted wires at the slow
# corner. Trimming swaps flavours only, so the parasitics written before it
# stay valid, and the database and DEF are written after it. The ECO stage
# takes these as its input and writes the final views.
if {$stage eq "final"} {
  set fillers {}
  foreach flavor {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend fillers ${cell}_ASAP7_75t_$flavor
    }
  }
  filler_placement $fillers
  global_connect
  check_placement

  # Extraction fills the database only, so timing reads the written
  # parasitics back at each corner.
  extract_parasitics -ext_model_file $rc_rules
  write_spef $results_dir/6_final.spef
  foreach corner $corner_names {
    read_spef -corner $corner $results_dir/6_final.spef
  }

  source $flow_dir/clock_tree.tcl
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set entries [region_entries]
  set region_sinks [entry_sinks $entries]
  # SRAM clock pins are trimmed 10 ps later than the flops. Address and write
  # data reach them in half a cycle from falling-edge flops, while the read
  # data leaving them has a whole cycle.
  without_derates {
    dict for {name entry} $entries {
      set sinks [dict get $region_sinks $name]
      set target 350.0
      if {[llength [lsearch -all -glob $sinks *.u_macro/clk]] == [llength $sinks]} {
        set target 360.0
      }
      trim_region $name $entry $sinks $target 4.0
    }
  }

  write_db $results_dir/6_final.odb
  write_def $results_dir/6_final.def
  write_verilog $results_dir/6_final.v

  foreach corner $corner_names {
    puts "Corner $corner"
    report_checks -path_delay max -corner $corner -format end -group_path_count 1
    report_checks -path_delay min -corner $corner -format end -group_path_count 1
  }
  report_slack "Slack after routing, extracted"
  foreach corner $corner_names {
    puts [format "Corner %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  report_clock_latency -clocks {core_clk fab_clk}
  report_design_area
}
