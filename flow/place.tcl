source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_db $results_dir/1_floorplan.odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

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
global_placement -timing_driven -density $place_density

# LEGALIZATION
# The gates may sit on a tap, so they are legalized with the rest and then held.
foreach inst $gates {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $gates {
  $inst setPlacementStatus FIRM
}
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

write_db $results_dir/2_place.odb
write_def $results_dir/2_place.def
