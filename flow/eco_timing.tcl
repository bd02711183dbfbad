source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl

# ROUND
# ECO 1's routed database is repaired in two rounds, each timed with the
# parasitics that flow/extract.tcl wrote from the round before, as sign-off
# extracts them. The second round repairs what the first round's new wires
# took, and writes the final database, DEF and netlist; the report step
# times that with its extraction.
set round [setting ECO_ROUND first]
set start_dir [file normalize [setting START_DIR $root_dir/build/eco1/pnr]]
set round_files [list \
  first [list $start_dir/final.odb $results_dir/7_eco2_start.spef 7_eco2_first] \
  second [list $results_dir/7_eco2_first.odb $results_dir/7_eco2_first.spef final] \
  report [list $results_dir/final.odb $results_dir/final.spef {}]]
if {![dict exists $round_files $round]} {
  error "unknown ECO round $round"
}
lassign [dict get $round_files $round] input_db input_spef output
set setup_target [setting ECO_SETUP_MARGIN 30]
set hold_target [setting ECO_HOLD_MARGIN 6]
set hold_setup_floor [setting ECO_HOLD_SETUP_FLOOR 25]
set input_hold_target [setting ECO_INPUT_HOLD_TARGET 17]
set input_hold_cell [setting ECO_INPUT_HOLD_CELL HB1xp67_ASAP7_75t_R]
set input_hold_setup_cost 40     ;# ps, a hold cell's delay at SS with room to spare

read_corner_libraries
read_db $input_db
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
unset_dont_use {HB*}

# The constraints take the core ports' budgets against the mean clock
# arrival, which is right only once the parasitics are read.
source $platform_dir/setRC.tcl
foreach corner $corner_names {
  read_spef -corner $corner $input_spef
}
set ::clock_tree_built 1
read_sdc $sdc_file

proc report_step {title} {
  foreach corner $::corner_names {
    puts [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
      $title $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
  report_checks -path_delay max -corner ss -group_path_count 5 -format end
  report_checks -path_delay min -corner ff -group_path_count 5 -format end
  puts [format "%s: %d slew violations" $title [sta::max_slew_violation_count]]
}

# Worst setup at SS and hold at FF of the endpoints below each margin, by
# endpoint, for the run record.
proc count_endpoints {title} {
  foreach {check corner limit} [list max ss $::setup_target min ff $::hold_target] {
    set ends [sta::find_timing_paths -path_delay $check -corner $corner -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $limit]
    puts [format "%s: %d endpoints below %s ps (%s at %s)" $title [llength $ends] $limit \
      [expr {$check eq "max" ? "setup" : "hold"}] $corner]
  }
}

# The core input paths that compare the router's reading with sign-off's
report_checks -path_delay min -corner ff -from [get_ports {cpu2_addr_data[164]}] -format end
report_checks -path_delay max -corner ss -from [get_ports {cpu0_addr_valid}] -format end
report_step "Before round $round"
count_endpoints "Before round $round"
if {$round eq "report"} {
  exit
}

remove_fillers
global_route -start_incremental
set placed {}
foreach inst [$block getInsts] {
  dict set placed $inst [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}

# CORE INPUTS
# The router's timer takes the core inputs' budgets against another
# register near core_clk's mean arrival than sign-off does. On ECO 1's
# layout, with sign-off's parasitics, it read the worst core input setup
# path 8 ps worse than sign-off. The budgets are left as the constraints
# give them, so setup repair keeps that much more on the core inputs than
# sign-off asks: sign-off's reference register moves with the ECO's clock
# changes, and with it the core inputs' setup by up to 7 ps between trials.
set core_inputs [get_ports {
  cpu*_trace_valid cpu*_trace_tag[*] cpu*_trace_vlen[*] cpu*_trace_pred[*] cpu*_trace_type[*]
  cpu*_addr_valid cpu*_addr_data[*] cpu*_addr_count[*]
}]

# BANK CLOCK TRIM
# The bank regions were trimmed to a mean of 360 ps at SS on the router's own
# extraction, which reads the east trunk fast. On sign-off's parasitics 11
# SRAM clock pins of release 1.1 sit above 380 ps. Each bank region whose
# latest SRAM pin lies above the limit is trimmed again to its 360 ps target
# by flavour swaps of its own clock cells, which leave the wires as they are.
source $flow_dir/clock_tree.tcl
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set insertion_limit 376.0      ;# ps at SS without derates, inside the 380 ps limit

proc latest_sink {sinks} {
  set latest 0.0
  foreach sink $sinks {
    set latest [expr {max($latest, [sink_latency $sink 680.0])}]
  }
  return $latest
}

if {$round eq "first"} {
  set entries [region_entries]
  set region_sinks [entry_sinks $entries]
  without_derates {
    dict for {name entry} $entries {
      set sinks [dict get $region_sinks $name]
      if {[llength [lsearch -all -glob $sinks *.u_macro/clk]] != [llength $sinks]} {
        continue
      }
      set latest [latest_sink $sinks]
      if {$latest > $insertion_limit} {
        puts [format "Bank region %s: latest SRAM clock pin %.1f ps" $name $latest]
        trim_region $name $entry $sinks 360.0 2.0
        puts [format "Bank region %s: latest SRAM clock pin now %.1f ps" $name [latest_sink $sinks]]
      }
    }
  }
}

# DRAIN MEMORY CLOCK
# The drain's memory is written from the SRAM read mux in core_clk and read
# only through the crossing to fab_clk, whose constraint ignores clock
# latency. The registers of that memory whose SRAM read path misses the
# setup target take their clock through one more buffer, so that they are
# written later. The buffers drive at most a dozen of a leaf net's sinks
# each, and are sized up where a sink would pass the insertion limit.
set skew_masters {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set skew_group_size 12

proc resize_skew_buffers {buffers} {
  without_derates {
    foreach name $buffers {
      set inst [$::block findInst $name]
      set sinks {}
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend sinks "[[$iterm getInst] getName]/CLK"
        }
      }
      set sinks [lmap sink $sinks {string map {\[ \\[ \] \\]} $sink}]
      set latest [latest_sink $sinks]
      while {$latest > $::insertion_limit} {
        set index [lsearch -exact $::skew_masters [[$inst getMaster] getName]]
        if {$index < 0 || $index == [llength $::skew_masters] - 1} {
          puts [format "Drain clock buffer %s: latest sink %.1f ps, no larger size" $name $latest]
          break
        }
        replace_cell [get_cells [string map {\[ \\[ \] \\]} $name]] [lindex $::skew_masters [expr {$index + 1}]]
        set latest [latest_sink $sinks]
        puts [format "Drain clock buffer %s: %s, latest sink %.1f ps" $name [[$inst getMaster] getName] $latest]
      }
    }
  }
}

if {$round eq "first"} {
  set skewed {}
  foreach end [sta::find_timing_paths -path_delay max -corner ss -group_path_count 5000 \
      -endpoint_path_count 1 -slack_max $setup_target] {
    set end_name [get_full_name [get_property $end endpoint]]
    set start_name [get_full_name [get_property $end startpoint]]
    if {[regexp {^(u_drain\.memory\[\d+\]\S*)/D$} $end_name -> flop]
        && [string match "u_trace_buffer.*.u_macro/*" $start_name]} {
      dict set skewed $flop 1
    }
  }
  set skew_groups {}
  foreach flop [lsort [dict keys $skewed]] {
    set inst [$block findInst $flop]
    lassign [$inst getLocation] x y
    dict lappend skew_groups [[[$inst findITerm CLK] getNet] getName] [list $x $y $flop]
  }
  set skew_buffers {}
  set index 0
  dict for {net_name members} $skew_groups {
    set members [lsort -integer -index 0 [lsort -integer -index 1 $members]]
    while {[llength $members]} {
      set group [lrange $members 0 [expr {$skew_group_size - 1}]]
      set members [lrange $members $skew_group_size end]
      set pins [lmap member $group {get_pins [string map {\[ \\[ \] \\]} [lindex $member 2]]/CLK}]
      set buffer [insert_buffer -buffer_cell [lindex $skew_masters 0] -load_pins $pins \
        -buffer_name eco2_drain_clock_${index}_ -net_name eco2_drain_clock_${index}_]
      set buffer_inst [$block findInst [get_full_name $buffer]]
      [[$buffer_inst findITerm Y] getNet] setSigType CLOCK
      lappend skew_buffers [$buffer_inst getName]
      puts "Drain clock buffer [$buffer_inst getName] on $net_name: [llength $group] of its sinks"
      incr index
    }
  }
  puts "Drain memory registers clocked later: [dict size $skewed], through [llength $skew_buffers] buffers"
} else {
  set skew_buffers {}
  foreach inst [$block getInsts] {
    if {[string match eco2_drain_clock_* [$inst getName]]} {
      lappend skew_buffers [$inst getName]
    }
  }
}
resize_skew_buffers $skew_buffers
report_step "After clock changes"

# REPAIR
# Sizes and buffers only: no cell of ECO 1 moves unless it is resized.
hook eco_timing_repair
repair_timing -setup -setup_margin $setup_target -skip_cell_moves -skip_last_gasp
report_step "After setup repair"

# CORE INPUT HOLD
# In shift the tester's inputs count from scan_clk's mean arrival, and
# sign-off read shift hold at FF 11.75 ps below func hold at FF on every
# core input path of release 1.1, where the router's timer reads func hold
# 1.9 ps below sign-off. Each register input that a core input reaches with
# func hold at FF under the target here gets one hold cell in front of it,
# where its setup allows; a cell that leaves the pin under the setup target
# is taken out again. A cell on the port's own net would also slow the
# port's paths to other registers, which have less setup in hand.
proc remove_hold_cell {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

set input_hold_cells 0
foreach end [sta::find_timing_paths -from $core_inputs -path_delay min -corner ff \
    -group_path_count 5000 -endpoint_path_count 1 -slack_max $input_hold_target] {
  set pin [get_property $end endpoint]
  set pin_name [get_full_name $pin]
  set hold_slack [get_property $end slack]
  set setup_slack [get_property [lindex [sta::find_timing_paths -to $pin -path_delay max -corner ss \
    -group_path_count 1] 0] slack]
  if {$setup_slack < $setup_target + $input_hold_setup_cost} {
    puts "Core input hold at $pin_name: [format %.1f $hold_slack] ps, setup [format %.1f $setup_slack] ps, left as it is"
    continue
  }
  set cell [insert_buffer -load_pins [list $pin] -buffer_cell $input_hold_cell \
    -buffer_name eco2_input_hold_${round}_${input_hold_cells}_ -net_name eco2_input_hold_${round}_${input_hold_cells}_]
  set setup_after [get_property [lindex [sta::find_timing_paths -to $pin -path_delay max -corner ss \
    -group_path_count 1] 0] slack]
  if {$setup_after < $setup_target} {
    remove_hold_cell [$block findInst [get_full_name $cell]]
    puts "Core input hold at $pin_name: the cell left [format %.1f $setup_after] ps of setup, taken out"
    continue
  }
  incr input_hold_cells
}
puts "Core input register pins with a hold cell: $input_hold_cells"
report_step "After core input hold cells"

# With no end under the margin, hold repair would still pad ends that meet
# it narrowly, thousands of cells on the core inputs, so it runs only where
# an end misses. It keeps setup above the floor: a hold cell at
# g_core[2]'s groups_m1_q[0] took that register's setup from 24 to 3 ps.
set hold_misses [llength [sta::find_timing_paths -path_delay min -group_path_count 5000 \
  -endpoint_path_count 1 -slack_max $hold_target]]
puts "Ends under the hold margin: $hold_misses"
if {$hold_misses > 0} {
  repair_timing -hold -hold_margin $hold_target -setup_margin $hold_setup_floor -hold_missed_only -skip_cell_moves
}
report_step "After hold repair"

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

set added 0
set resized 0
foreach inst [$block getInsts] {
  if {![dict exists $placed $inst]} {
    incr added
  } elseif {[lindex [dict get $placed $inst] 1] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "Cells added $added, resized $resized"

# ROUTING
set drc_report $results_dir/eco_timing_${round}_drc.rpt
file delete $drc_report
global_route -end_incremental
detailed_route -output_drc $drc_report -verbose 1
set violations 0
if {[file exists $drc_report]} {
  set violations [regexp -all -line {^\s*violation type} [read [open $drc_report]]]
}
puts "Router DRC violations: $violations"

# FILL
set fillers {}
foreach flavor {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
global_connect
check_placement

# OUTPUTS
# The second round's router report covers the whole design, so the final
# checks read it as the layout's.
write_db $results_dir/$output.odb
write_def $results_dir/$output.def
if {$output eq "final"} {
  file copy -force $drc_report $results_dir/7_eco_drc.rpt
  file copy -force $start_dir/scan_chains.txt $results_dir/scan_chains.txt
  write_verilog $results_dir/final.v
}
report_design_area
