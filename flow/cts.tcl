source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/corners.tcl

read_corner_libraries
read_db $results_dir/2_place.odb
read_constraints
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

# Clock wires are estimated as M5, where the trunk and upper tree levels run.
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*}
unset_dont_use {HB*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

source $flow_dir/clock_tree.tcl

# CLOCK CELLS
# Each clock port feeds its scan mux, the one cell on its net that also
# takes scan_clk.
proc root_mux {port} {
  set scan_insts {}
  foreach iterm [[[$::block findBTerm scan_clk] getNet] getITerms] {
    lappend scan_insts [[$iterm getInst] getName]
  }
  set muxes {}
  foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] in $scan_insts && $inst ni $muxes} {
      lappend muxes $inst
    }
  }
  if {[llength $muxes] != 1} {
    error "$port feeds [llength $muxes] cells that also take scan_clk, expected its one root mux"
  }
  return [lindex $muxes 0]
}
set core_mux [root_mux core_clk]
set fab_mux [root_mux fab_clk]
set ring_mux [root_mux ring_clk]

set gates [regional_gates]

# GATE SIZES
# Slice and packer gates drive the roots of large trees. Bank gates drive
# their four SRAM clock pins directly, so they get a tree of their own no
# deeper than the wire into the channel.
dict for {index gate} $gates {
  if {$index <= 4} {
    $gate swapMaster [$db findMaster ICGx5_ASAP7_75t_L]
  } else {
    $gate swapMaster [$db findMaster ICGx3_ASAP7_75t_L]
  }
}

set core_box [$block getCoreArea]
set core_left [expr {[$core_box xMin] / double($dbu)}]
set core_right [expr {[$core_box xMax] / double($dbu)}]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]
set core_top [expr {[$core_box yMax] / double($dbu)}]
set centre [expr {($core_left + $core_right) / 2}]
set row_height 0.27

# ROOT MUXES
# Each functional clock passes its scan mux next to its own pin.
proc pin_xy {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
lassign [pin_xy core_clk] core_pin_x core_pin_y
lassign [pin_xy fab_clk] fab_pin_x fab_pin_y
lassign [pin_xy ring_clk] ring_pin_x ring_pin_y
put $core_mux $core_pin_x [expr {$core_top - 2 * $row_height}]
put $fab_mux $fab_pin_x [expr {$core_bottom + 2 * $row_height}]
put $ring_mux [expr {$core_left + 3.0}] $ring_pin_y

# PORT BUFFERS
# A clock buffer stands between each clock port and its mux, so that no port
# drives logic directly. Buffer and mux take the fast flavour to win back
# most of the stage's delay ahead of the balanced trunk.
proc port_buffer {port x y} {
  set net [[$::block findBTerm $port] getNet]
  return [clock_buffer $net clk_${port}_port BUFx4f_ASAP7_75t_SL $x $y [input_iterms $net]]
}
foreach mux [list $core_mux $fab_mux $ring_mux] {
  $mux swapMaster [$db findMaster OA222x2_ASAP7_75t_SL]
}
set port_cells [list \
  [port_buffer core_clk [expr {$core_pin_x - 1.0}] [expr {$core_top - 0.5 * $row_height}]] \
  [port_buffer fab_clk [expr {$fab_pin_x - 1.0}] [expr {$core_bottom + 0.5 * $row_height}]] \
  [port_buffer ring_clk [expr {$core_left + 1.0}] [expr {$ring_pin_y - 2 * $row_height}]]]

# MUX SELECTS
# The select nets run from the mode logic in the middle of the die to muxes
# at three edges. Each select pin gets its own buffer beside the mux, so that
# repair sees one long two-pin net to buffer instead of a shared branch.
set select_cells {}
foreach mux [list $core_mux $fab_mux $ring_mux] {
  lassign [inst_xy $mux] mux_x mux_y
  foreach pin {A1 B1} {
    set iterm [$mux findITerm $pin]
    set net [$iterm getNet]
    set name [string map {. _} "[$mux getName]_select_$pin"]
    set cell [clock_buffer $net $name BUFx4f_ASAP7_75t_L [expr {$mux_x + 2.0}] $mux_y [list $iterm]]
    [output_net $cell Y] setSigType SIGNAL
    lappend select_cells $cell
  }
}

# CORE_CLK TRUNK
# Root buffer under the pin and one run south into the packer band, where the
# packer gate, the ungated tap and the east and west branches hang on it. The
# branches feed the slice gates directly and each bank gate through a tap.
# Delay for balance goes in front of a gate or a tap.
set core_root_net [output_net $core_mux Y]
set root [clock_buffer $core_root_net clk_core_root BUFx24_ASAP7_75t_L \
  $core_pin_x [expr {$core_top - 5 * $row_height}] [input_iterms $core_root_net]]
set trunk_net [output_net $root Y]

lassign [inst_xy [dict get $gates 4]] packer_x packer_y
set branch_y [expr {$packer_y + 4 * $row_height}]
set west_x [expr {$core_left + ($centre - $core_left) / 2}]
set east_x [expr {$centre + ($core_right - $centre) / 2}]
set west [clock_buffer $trunk_net clk_core_west BUFx16f_ASAP7_75t_L $west_x $branch_y]
set east [clock_buffer $trunk_net clk_core_east BUFx16f_ASAP7_75t_L $east_x $branch_y]
set trunk_cells [list $core_mux $root $west $east {*}$port_cells]

# Ungated sinks move to their own tap, gate clock pins to the branches.
set free_loads {}
foreach iterm [$trunk_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ni [list $west $east]} {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      $iterm disconnect
    } else {
      lappend free_loads $iterm
    }
  }
}
set free_tap [clock_buffer $trunk_net clk_core_tap_free BUFx12f_ASAP7_75t_L $centre \
  [expr {$branch_y + 2 * $row_height}] $free_loads]
lappend trunk_cells $free_tap
set entries [dict create free [$free_tap findITerm A]]

dict for {index gate} $gates {
  lassign [inst_xy $gate] gate_x gate_y
  if {$index == 4} {
    set feed $trunk_net
  } elseif {$gate_x < $centre} {
    set feed [output_net $west Y]
  } else {
    set feed [output_net $east Y]
  }
  if {$index <= 4} {
    [$gate findITerm CLK] connect $feed
    dict set entries $index [$gate findITerm CLK]
    continue
  }
  set tap [clock_buffer $feed clk_core_tap_$index BUFx8_ASAP7_75t_L \
    [expr {$gate_x - 2.0}] [expr {$gate_y + $row_height}]]
  [$gate findITerm CLK] connect [output_net $tap Y]
  dict set entries $index [$tap findITerm A]
  lappend trunk_cells $tap
}

# A bank gate drives its four SRAM clock pins through one strong buffer at
# the mouth of the column; the ICG alone gave edges of over 150 ps.
dict for {index gate} $gates {
  if {$index > 4} {
    lassign [inst_xy $gate] gate_x gate_y
    set bank_net [output_net $gate GCLK]
    lappend trunk_cells [clock_buffer $bank_net clk_core_bank_$index BUFx16f_ASAP7_75t_L \
      [expr {$gate_x + 2.0}] $gate_y [input_iterms $bank_net]]
  }
}

# SCAN_CLK
# The scan clock runs from the west pin to the three muxes through repeaters.
# The southern run stays in the packer band and drops to the fab_clk mux from
# the mouth of a bank column, since the columns hold no cells.
proc repeaters {net name points} {
  set cells {}
  set step 0
  foreach point $points {
    lassign $point x y
    set cell [clock_buffer $net ${name}_[incr step] BUFx6f_ASAP7_75t_L $x $y]
    set net [output_net $cell Y]
    lappend cells $cell
  }
  return [list $net $cells]
}
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_loads [input_iterms $scan_net]
set scan_root [clock_buffer $scan_net clk_scan_root BUFx8_ASAP7_75t_L [expr {$core_left + 2.0}] \
  [expr {$ring_pin_y + 2 * $row_height}]]
set scan_root_net [output_net $scan_root Y]
lassign [inst_xy $core_mux] core_mux_x core_mux_y
lassign [inst_xy $fab_mux] fab_mux_x fab_mux_y
set north_points {}
foreach share {0.25 0.5 0.75} {
  lappend north_points [list [expr {$core_left + ($core_mux_x - $core_left) * $share}] \
    [expr {$ring_pin_y + ($core_mux_y - $ring_pin_y) * $share}]]
}
lassign [repeaters $scan_root_net clk_scan_north $north_points] north_net north_cells
lassign [inst_xy [dict get $gates 7]] drop_x drop_y
lassign [repeaters $scan_root_net clk_scan_south [list \
  [list [expr {($core_left + $drop_x) / 2}] $drop_y] [list [expr {$drop_x + 4.0}] $drop_y]]] south_net south_cells
lappend trunk_cells $scan_root {*}$north_cells {*}$south_cells
foreach iterm $scan_loads {
  set mux [$iterm getInst]
  $iterm disconnect
  if {$mux eq $core_mux} {
    $iterm connect $north_net
  } elseif {$mux eq $fab_mux} {
    $iterm connect $south_net
  } else {
    $iterm connect $scan_root_net
  }
}
global_connect

# TRUNK RULE
# Double width and spacing on the trunk nets, which run long on the upper layers.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
foreach net [list $core_root_net $trunk_net [output_net $west Y] [output_net $east Y]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# LOCAL TREES
# One tree below each regional gate, one for the ungated sinks, and the trees
# of the other clocks behind their muxes. The trunk above stays as placed.
set local_nets {}
dict for {index gate} $gates {
  if {$index <= 4} {
    lappend local_nets [[output_net $gate GCLK] getName]
  }
}
lappend local_nets [[output_net $free_tap Y] getName]
lappend local_nets [[output_net $fab_mux Y] getName] [[output_net $ring_mux Y] getName]
clock_tree_synthesis -clk_nets $local_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -max_skew 40 -apply_ndr root_only
estimate_parasitics -placement

# BALANCE
# A coarse balance on placement estimates. These miss the extracted insertion
# by up to 40 ps, so the final stage trims each region on its extracted wires.
set region_sinks [entry_sinks $entries]
set target_insertion 350.0
set delay_count 0
without_derates {
  for {set round 0} {$round < 40} {incr round} {
    if {![balance_step $entries $region_sinks $target_insertion 6.0 [expr {$round == 0}]]} {
      break
    }
  }
  dict for {name entry} $entries {
    puts [format "Region %-5s mean insertion %.1f ps after balancing" $name [region_mean [dict get $region_sinks $name]]]
  }
}
foreach inst [$block getInsts] {
  if {[string match clk_core_delay_* [$inst getName]]} {
    lappend trunk_cells $inst
  }
}
foreach pin [list [$core_mux getName]/Y clk_core_root/Y clk_core_west/Y clk_core_east/Y] {
  puts [format "Trunk %-24s %.1f ps" $pin [get_property [get_pins $pin] arrival_max_rise]]
}
dict for {index gate} $gates {
  set name [$gate getName]
  puts [format "Gate %-2d clock %.1f ps, gated clock %.1f ps" $index \
    [get_property [get_pins $name/CLK] arrival_max_rise] [get_property [get_pins $name/GCLK] arrival_max_rise]]
}
if {[info exists ::env(CTS_STOP_AFTER_BALANCE)]} { exit }
puts "Delay cells in the trunk: [llength [lsearch -all -glob [lmap inst $trunk_cells {$inst getName}] clk_core_delay_*]]"
global_connect
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# TIMING REPAIR
# The constraints are read again with the tree built, so that port budgets
# follow the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_latency -clocks {core_clk fab_clk}

repair_design
hook repair
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin
repair_timing -hold -hold_margin 10 -skip_last_gasp
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_latency -clocks {core_clk fab_clk}
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $results_dir/3_cts.odb
write_def $results_dir/3_cts.def
