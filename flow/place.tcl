source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_stitch.tcl

read_libraries
read_db $results_dir/1_floorplan.odb
read_constraints
set_dont_use [get_lib_cells $dont_use_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

proc report_timing_summary {stage} {
  estimate_parasitics -placement
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  puts [format "Timing after %s: WNS %.1f ps, TNS %.0f ps" $stage \
    [expr {[sta::time_sta_ui $wns]}] [expr {[sta::time_sta_ui $tns]}]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BANDS
# The bank band is found from the macros, the other bands from the core.
set macro_bottom Inf
set macro_top -Inf
set channels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set box [$inst getBBox]
  set macro_bottom [expr {min($macro_bottom, [$box yMin] / double($dbu))}]
  set macro_top [expr {max($macro_top, [$box yMax] / double($dbu))}]
  regexp {g_bank\D*(\d+)} [$inst getName] -> bank
  if {[$inst getOrient] eq "MY"} {
    dict set channels $bank west [expr {[$box xMax] / double($dbu)}]
  } else {
    dict set channels $bank east [expr {[$box xMin] / double($dbu)}]
  }
}
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set bank_top [expr {$macro_top + $bank_band_margin}]
set packer_top [expr {$bank_top + ($core_top - $bank_top) * $packer_share / ($packer_share + $slice_share)}]
set slice_width [expr {$core_width / 4}]

# CLOCK GATES
# The clock control orders its gates as slices 0 to 3, packer, banks 0 to 7.
# Each goes at the foot of its slice, the centre of the packer band or the
# mouth of its bank column. A bank gate that drives macros directly must drive
# its own bank's.
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_gate\D*(\d+)} $name -> index]} {
    error "clock gate $name has no gate index in its name"
  }
  if {$index < 4} {
    set x [expr {$core_left + ($index + 0.5) * $slice_width}]
    set y [expr {$packer_top + 1.0}]
  } elseif {$index == 4} {
    set x [expr {$core_left + $core_width / 2}]
    set y [expr {($bank_top + $packer_top) / 2}]
  } else {
    set bank [expr {$index - 5}]
    set clock_net [[$inst findITerm GCLK] getNet]
    foreach iterm [$clock_net getITerms] {
      set sink [$iterm getInst]
      if {[[$sink getMaster] getName] eq $macro_master
          && ![regexp "g_bank\\D*$bank\\D" [$sink getName]]} {
        error "clock gate $name of bank $bank clocks [$sink getName]"
      }
    }
    set x [expr {([dict get $channels $bank west] + [dict get $channels $bank east]) / 2}]
    set y [expr {$bank_top + 1.0}]
  }

  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_y [expr {[$row_box yMin] / double($dbu)}]
    if {$y >= $row_y && $y < $row_y + [$row_box dy] / double($dbu)
        && $x * $dbu >= [$row_box xMin] && $x * $dbu < [$row_box xMax]} {
      set site_width [[$row getSite] getWidth]
      set origin_x [expr {[$row_box xMin] + (int($x * $dbu - [$row_box xMin]) / $site_width) * $site_width}]
      $inst setOrient [$row getOrient]
      $inst setLocation $origin_x [$row_box yMin]
      $inst setPlacementStatus FIRM
      lappend gates $inst
      puts [format "Clock gate %s at (%.2f, %.2f)" $name [expr {$origin_x / double($dbu)}] $row_y]
      break
    }
  }
}
if {[llength $gates] != 13} {
  error "placed [llength $gates] clock gates, expected 13"
}

# GLOBAL PLACEMENT
# A first pass gives the flops the places by which the chains are ordered.
global_placement -density $place_density
report_timing_summary "global placement"

# SCAN CHAINS
stitch_scan_chains $results_dir/scan_chains.txt

global_placement -timing_driven -incremental -density $place_density
report_timing_summary "timing-driven placement"

# REPAIR
# scan_en is held at 0 by case analysis in this mode, so -case_ports is needed
# for it to get its buffer tree.
buffer_ports
repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
report_timing_summary "repair_design"

hook repair
repair_timing -setup -setup_margin $setup_margin
report_timing_summary "repair_timing"

# LEGALIZATION
# The gates may sit on a tap, so they are legalized with the rest and then held.
proc legalize {gates} {
  foreach inst $gates {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $gates {
    $inst setPlacementStatus FIRM
  }
}
legalize $gates
report_timing_summary "detailed placement"

# Repair puts buffers on the long read-data wires straight across the bank
# array, where there are no rows, and legalization moves them tens of microns
# off. A second round starts from legal places.
repair_timing -setup -setup_margin $setup_margin
legalize $gates
check_placement

# REPORTS
report_timing_summary "second repair"
report_design_area

# Flavours are counted over the standard cells, taps left out.
set flavours {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  regexp {_ASAP7_75t_(\w+)$} $master -> flavour
  dict incr flavours $flavour
}
set cell_count [tcl::mathop::+ {*}[dict values $flavours]]
dict for {flavour count} $flavours {
  puts [format "Flavour %s: %d of %d cells (%.1f%%)" $flavour $count $cell_count [expr {100.0 * $count / $cell_count}]]
}
set slvt_share [expr {double([expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]) / $cell_count}]
if {$slvt_share > $max_slvt_share} {
  error [format "SLVT holds %.1f%% of cells, over the limit of %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $max_slvt_share}]]
}

# Depth and size of the scan_en tree
set scan_enable_buffers 0
set scan_enable_depth 0
set scan_enable_loads 0
set level [list [$block findNet scan_en]]
while {[llength $level]} {
  incr scan_enable_depth
  set next {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr scan_enable_buffers
        lappend next [[$inst findITerm Y] getNet]
      } else {
        incr scan_enable_loads
      }
    }
  }
  set level $next
}
puts "scan_en tree: $scan_enable_buffers buffers in [expr {$scan_enable_depth - 1}] levels to $scan_enable_loads pins"

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $results_dir/2_place_paths.rpt
report_failing_paths -format tsv -bits -slack_max $rtl_path_slack -file $results_dir/2_place_failing.tsv

write_db $results_dir/2_place.odb
write_def $results_dir/2_place.def

# CONGESTION
# A trial global route after the database is written, read per band from the
# gcell grid.
global_route -allow_congestion
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set layers {}
foreach layer [[$block getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] <= 7} {
    lappend layers $layer
  }
}
set bands [list drain $core_bottom [expr {$core_bottom + $drain_band_height}] \
  banks [expr {$macro_bottom - $bank_band_margin}] $bank_top \
  packer $bank_top $packer_top slices $packer_top $core_top]
foreach {band low high} $bands {
  set usage 0.0
  set capacity 0.0
  set overflow 0.0
  set full 0
  set cells 0
  for {set row 0} {$row < [llength $grid_y]} {incr row} {
    set y [expr {[lindex $grid_y $row] / double($dbu)}]
    if {$y < $low || $y >= $high} {
      continue
    }
    for {set column 0} {$column < [llength $grid_x]} {incr column} {
      set cell_usage 0.0
      set cell_capacity 0.0
      foreach layer $layers {
        set used [$grid getUsage $layer $column $row]
        set room [$grid getCapacity $layer $column $row]
        set cell_usage [expr {$cell_usage + $used}]
        set cell_capacity [expr {$cell_capacity + $room}]
        if {$used > $room} {
          set overflow [expr {$overflow + $used - $room}]
        }
      }
      set usage [expr {$usage + $cell_usage}]
      set capacity [expr {$capacity + $cell_capacity}]
      if {$cell_capacity > 0 && $cell_usage > $cell_capacity} {
        incr full
      }
      incr cells
    }
  }
  puts [format "Congestion in the %s band (y %.1f to %.1f um): usage %.1f%% of capacity, overflow %.0f tracks, %d of %d gcells over capacity" \
    $band $low $high [expr {$capacity > 0 ? 100 * $usage / $capacity : 0}] $overflow $full $cells]
}
