source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/scan_swap.tcl

read_libraries
read_verilog $netlist
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

# OUTLINE
# The die is frozen at the figures of RTL freeze, so that a new netlist or an
# ECO can't move it. The cells (counted as their scan twins), taps and macros
# must still fill the core to the target utilization within its tolerance.
set site_width 0.054
set row_height 0.27
set column_width [expr {ceil((2 * $macro_width + $channel_width) / 0.108) * 0.108}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set array_width [expr {8 * $column_width}]
if {$array_width + 2 * $array_margin > $core_width + $site_width} {
  error [format "bank array %.2f um does not fit the frozen core width %.2f um" $array_width $core_width]
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {double([$tap getWidth]) * [$tap getHeight] / $dbu / $dbu}]
set rows [expr {$core_height / $row_height}]
set tap_count [expr {$rows * ($core_width / $tap_distance + 2)}]
set utilization [expr {($macro_area + $cell_area + $tap_count * $tap_area) / ($core_width * $core_height)}]
puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {100 * $utilization}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  error [format "utilization %.1f%% is outside %.0f%% +- %.0f points in the frozen core" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# BANDS, SOUTH TO NORTH
set core_left $core_margin
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]
set bank_band_height [expr {2 * $macro_height + $macro_gap + 2 * $bank_band_margin}]
set bank_bottom [expr {$core_bottom + $drain_band_height}]
set bank_top [expr {$bank_bottom + $bank_band_height}]
set rest [expr {$core_top - $bank_top}]
if {$rest < 40} {
  error "core height $core_height leaves only $rest um for slices and packer"
}
set packer_top [expr {$bank_top + $rest * $packer_share / ($packer_share + $slice_share)}]
set slice_width [expr {$core_width / 4}]
puts [format "Bands: drain %.1f, banks %.1f, packer %.1f, slices %.1f um" \
  $drain_band_height $bank_band_height [expr {$packer_top - $bank_top}] [expr {$core_top - $packer_top}]]

# BANK ARRAY
# Bank b is column b, west to east. Macro m of a bank holds word bits
# 64m+63..64m: m = 0 and 1 in the lower row, 2 and 3 in the upper, even m in the
# west. West macros are mirrored so that every pin faces the column's channel.
# Macros sit on the M4 track pitch in y, and each column's west edge on a site
# pair. The upper macros stand off the lower ones by a gap: the lower macros'
# top pins lie within 0.4 um of their edge, and an abutting macro's M4
# obstruction left them reachable only through it.
set array_left [snap [expr {$core_left + $array_margin}] 0.108]
set found 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  if {![regexp {g_bank\D*(\d+).*g_macro\D*(\d+)} [$inst getName] -> bank macro]} {
    error "macro [$inst getName] has no bank and macro index in its name"
  }
  set column_left [expr {$array_left + $bank * $column_width}]
  if {$macro % 2 == 0} {
    set x $column_left
    set orientation MY
  } else {
    set x [expr {$column_left + $column_width - $macro_width}]
    set orientation R0
  }
  set y [expr {$bank_bottom + $bank_band_margin + ($macro / 2) * ($macro_height + $macro_gap)}]
  place_inst -name [$inst getName] -location [list $x [snap $y 0.048]] \
    -orientation $orientation -status FIRM
  incr found
}
if {$found != 32} {
  error "expected 32 $macro_master macros, found $found"
}

# CHANNELS
# Channels are narrower than a tapped row needs, so they hold no cells.
for {set bank 0} {$bank < 8} {incr bank} {
  set column_left [expr {$array_left + $bank * $column_width}]
  set west_edge [expr {$column_left + $macro_width}]
  set east_edge [expr {$column_left + $column_width - $macro_width}]
  create_blockage -region [list $west_edge $bank_bottom $east_edge $bank_top]
}

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $row_halo -halo_width_y $row_halo -row_min_width $row_min_width

# PINS
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

set centre [expr {$die_width / 2}]
set clock_window 3.0
for {set core 0} {$core < 4} {incr core} {
  set left [expr {$core_left + $core * $slice_width + 1}]
  set right [expr {$core_left + ($core + 1) * $slice_width - 1}]
  if {$core == 1} {
    set right [expr {$centre - $clock_window}]
  }
  if {$core == 2} {
    set left [expr {$centre + $clock_window}]
  }
  set_io_pin_constraint -pin_names [ports_matching cpu${core}_*] -region top:$left-$right
}
set_io_pin_constraint -pin_names [ports_matching {core_clk core_rst_n}] \
  -region top:[expr {$centre - $clock_window}]-[expr {$centre + $clock_window}]
set_io_pin_constraint -pin_names [ports_matching {drain_* fab_clk fab_rst_n}] \
  -region bottom:[expr {$centre - 40}]-[expr {$centre + 40}]
set_io_pin_constraint -pin_names [ports_matching {ring_* scan_*}] \
  -region left:$bank_top-[expr {$core_top - 1}]
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 2

# SCAN FLOPS
swap_scan_flops

# POWER
source $flow_dir/pdn.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
