source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl

# START
# The routed database of release 1.0, with its parasitics. Every output of
# this step goes to its own results folder.
set start_dir [file normalize [setting START_DIR $root_dir/build/pnr]]
set rc_rules $platform_dir/rcx_patterns.rules

read_corner_libraries
read_db $start_dir/final.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
foreach corner $corner_names {
  read_spef -corner $corner $start_dir/final.spef
}

proc report_step {title} {
  foreach corner $::corner_names {
    puts [format "%s, %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" \
      $title $corner \
      [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
}
report_step "Before ECO"

remove_fillers
global_route -start_incremental
set placed {}
foreach inst [$block getInsts] {
  dict set placed $inst [$inst getPlacementStatus]
}

# SYNC REQUEST THRESHOLD
# In each word assembler the D input of sync_request_q becomes
# NOR2(d5, NOR3(d4, d3, d2)), since_sync_d >= 4, from the D nets of the
# since_sync_q flops, which already hold the synchronous reset. The cells
# that drove the old D net and nothing else are removed.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc single_load_cone {net flop} {
  set cone {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [net_driver $net]
    if {$driver eq ""} {
      error "net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    set private 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $flop && [lsearch -exact $cone [$iterm getInst]] < 0} {
        set private 0
      }
    }
    if {!$private} {
      continue
    }
    lappend cone $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $cone
}

set db [ord::get_db]
set nor3_master [$db findMaster NOR3x1_ASAP7_75t_L]
set nor2_master [$db findMaster NOR2x1_ASAP7_75t_L]
set removed {}
set added {}

foreach core {0 1 2 3} {
  set prefix "g_core\[$core\].u_assembler"
  set flop [$block findInst "$prefix.sync_request_q\$_SDFF_PP0_"]
  if {$flop eq "NULL"} {
    error "no sync_request_q in $prefix"
  }
  set data_pin [$flop findITerm D]
  set old_net [$data_pin getNet]
  set count_nets {}
  foreach bit {2 3 4 5} {
    set count_flop [$block findInst "$prefix.since_sync_q\[$bit\]\$_SDFF_PP0_"]
    if {$count_flop eq "NULL"} {
      error "no since_sync_q\[$bit\] in $prefix"
    }
    dict set count_nets $bit [[$count_flop findITerm D] getNet]
  }

  set cone [single_load_cone $old_net $flop]
  foreach inst $cone {
    lappend removed [$inst getName]
  }
  $data_pin disconnect
  foreach inst $cone {
    dict unset placed $inst
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }

  set location [$flop getLocation]
  set nor3 [odb::dbInst_create $block $nor3_master "eco_sync_request_any_$core"]
  set nor2 [odb::dbInst_create $block $nor2_master "eco_sync_request_$core"]
  set any_net [odb::dbNet_create $block "eco_sync_request_low_$core"]
  set request_net [odb::dbNet_create $block "eco_sync_request_d_$core"]
  [$nor3 findITerm A] connect [dict get $count_nets 4]
  [$nor3 findITerm B] connect [dict get $count_nets 3]
  [$nor3 findITerm C] connect [dict get $count_nets 2]
  [$nor3 findITerm Y] connect $any_net
  [$nor2 findITerm A] connect [dict get $count_nets 5]
  [$nor2 findITerm B] connect $any_net
  [$nor2 findITerm Y] connect $request_net
  $data_pin connect $request_net
  foreach inst [list $nor3 $nor2] {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    lappend added [$inst getName]
  }
  puts "ECO $prefix: removed [llength $cone] cells, added 2"
}
puts "Removed cells: [join $removed { }]"
puts "Added cells: [join $added { }]"
global_connect

# PLACEMENT
# Every cell of release 1.0 is locked; only the new cells are legalised.
foreach inst [$block getInsts] {
  if {[dict exists $placed $inst]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $placed {
  $inst setPlacementStatus $status
}
check_placement
foreach name $added {
  set inst [$block findInst $name]
  puts "Placed $name at [$inst getLocation]"
}

# ROUTING
set drc_report $results_dir/eco_sync_drc.rpt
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
write_spef $results_dir/final.spef
foreach corner $corner_names {
  read_spef -corner $corner $results_dir/final.spef
}
report_step "After ECO, extracted"
foreach core {0 1 2 3} {
  report_checks -through [get_pins eco_sync_request_$core/Y] -path_delay max -format end -corner ss
}

# OUTPUTS
# The router's report of this step covers the whole design, so the final
# checks read it as the layout's.
file copy -force $drc_report $results_dir/7_eco_drc.rpt
file copy -force $start_dir/scan_chains.txt $results_dir/scan_chains.txt
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v
report_design_area
