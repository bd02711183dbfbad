source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/corners.tcl

set step [setting READBACK_STEP model]
set corner [string toupper [setting READBACK_CORNER SS]]
set name [string tolower $corner]
set readback_dir [file normalize [setting READBACK_DIR $root_dir/build/readback]]
file mkdir $readback_dir

set interfaces {
  core_in   input  {cpu*}
  core_out  output {cpu*}
  drain_in  input  {drain_ready}
  drain_out output {drain_*}
  ring_in   input  {ring_in_*}
  ring_out  output {ring_out_*}
}

proc read_logged {sdc log} {
  log_begin $log
  set status [catch {read_sdc $sdc} message]
  log_end
  if {$status} {
    error "reading $sdc failed: $message"
  }
  set text [read [open $log]]
  if {[regexp -line {^.*(not found|matches nothing|STA-0(3[0-9][0-9]|45[0-9])).*$} $text found]} {
    error "$sdc names an object that is missing: $found"
  }
}

proc interface_of {port direction} {
  foreach {interface side pattern} $::interfaces {
    if {$direction eq $side && [string match $pattern $port]} {
      return $interface
    }
  }
  return ""
}

# Worst setup and hold over each interface's ports: {interface {check {slack port}}}.
proc worst_by_interface {} {
  set worst {}
  foreach port [get_ports *] {
    set port_name [get_full_name $port]
    set interface [interface_of $port_name [get_property $port direction]]
    if {$interface eq ""} {
      continue
    }
    foreach check {setup hold} property {slack_max slack_min} {
      set slack [get_property $port $property]
      if {$slack eq "INF"} {
        continue
      }
      if {![dict exists $worst $interface $check] || $slack < [lindex [dict get $worst $interface $check] 0]} {
        dict set worst $interface $check [list $slack $port_name]
      }
    }
  }
  return $worst
}

proc path_text {port check} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  if {[get_property [get_ports $port] direction] eq "input"} {
    set through [list -from [get_ports $port]]
  } else {
    set through [list -to [get_ports $port]]
  }
  with_output_to_variable text [list report_checks {*}$through -path_delay $delay -digits 3]
  return $text
}

if {$step eq "flat"} {
  # FLAT LAYOUT
  # The routed DEF and its parasitics at one corner with the committed
  # constraints, as sign-off reads them.
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  foreach lib [corner_libraries $corner] {
    read_liberty $lib
  }
  read_def $results_dir/final.def
  read_spef $results_dir/final.spef
  set ::clock_tree_built 1
  read_logged $sdc_file $readback_dir/flat_${name}_sdc.log

  set table [open $readback_dir/flat_$name.tsv.new w]
  dict for {interface checks} [worst_by_interface] {
    dict for {check worst} $checks {
      lassign $worst slack port
      set text [path_text $port $check]
      set sram [expr {[string first $macro_master $text] >= 0}]
      puts $table [join [list $interface $check $port $slack $sram] "\t"]
      puts "$interface $check $port $slack"
      puts $text
    }
  }
  close $table
  file rename -force $readback_dir/flat_$name.tsv.new $readback_dir/flat_$name.tsv
  exit
}

set lef_file [file normalize [setting READBACK_LEF $results_dir/views/vte.lef]]
set lib_file [file normalize [setting READBACK_LIB $results_dir/views/vte_$name.lib]]
set view_sdc [file normalize [setting READBACK_SDC $results_dir/handoff_sdc/func_$name.sdc]]
set report_file $readback_dir/readback_$name.txt
set report [open $report_file.new w]
set failures 0

proc result {ok text} {
  puts $::report "[expr {$ok ? "PASS" : "FAIL"}] $text"
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr ::failures
  }
}

# BLOCK PORTS
# The netlist's own port declarations give the interface that the views
# must carry.
set netlist_file [open $results_dir/final.v]
set header ""
set declarations {}
while {[gets $netlist_file line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s} $line]} {
    lappend declarations [string trim $line]
  } elseif {[llength $declarations]} {
    break
  } else {
    append header $line
  }
}
close $netlist_file
if {![regexp {module\s+vte\s*\(([^)]*)\)} $header -> port_list]} {
  error "no module header for vte in $results_dir/final.v"
}
set ports [lmap port [split $port_list ","] {string trim $port}]
set port_bits {}
foreach declaration $declarations {
  if {[regexp {^(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+);} $declaration -> direction high low port]} {
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      dict set port_bits "$port\[$bit\]" $direction
    }
  } elseif {[regexp {^(input|output|inout)\s+(\S+);} $declaration -> direction port]} {
    dict set port_bits $port $direction
  } else {
    error "unread port declaration: $declaration"
  }
}

# WRAPPER
set wrapper_file $readback_dir/vte_top.v
set wrapper [open $wrapper_file w]
puts $wrapper "module vte_top ([join $ports {, }]);"
foreach declaration $declarations {
  puts $wrapper "  $declaration"
}
puts $wrapper "  vte u_vte ([join [lmap port $ports {format ".%s(%s)" $port $port}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

# VIEWS
read_lef $tech_lef
read_lef $lef_file
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_liberty $lib_file
read_verilog $wrapper_file
link_design vte_top

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set master [$db findMaster vte]
if {$master eq "NULL"} {
  error "the LEF has no macro vte"
}

# PORTS IN EVERY VIEW
set lef_pins {}
set supply_names {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  } else {
    lappend supply_names [$mterm getName]
  }
}
set instance [get_cells u_vte]
set lib_missing {}
set unconnected {}
foreach pin [get_pins -of_objects $instance] {
  if {[$pin liberty_port] eq "NULL"} {
    lappend lib_missing [get_full_name $pin]
  }
  if {[get_nets -quiet -of_objects $pin] eq ""} {
    lappend unconnected [get_full_name $pin]
  }
}
set lef_missing [lmap port [dict keys $port_bits] {expr {$port in $lef_pins ? [continue] : $port}}]
set lef_extra [lmap pin $lef_pins {expr {[dict exists $port_bits $pin] ? [continue] : $pin}}]
set lib_cell [get_lib_cells -quiet */vte]
result [expr {[llength $lib_cell] == 1}] "Liberty cell vte read from $lib_file"
set lib_names {}
if {[llength $lib_cell]} {
  set iterator [[lindex $lib_cell 0] liberty_port_iterator]
  while {[$iterator has_next]} {
    set lib_port [$iterator next]
    if {[get_name $lib_port] in $supply_names} {
      continue
    }
    if {[$lib_port is_bus]} {
      set members [$lib_port member_iterator]
      while {[$members has_next]} {
        lappend lib_names [get_name [$members next]]
      }
      $members finish
    } else {
      lappend lib_names [get_name $lib_port]
    }
  }
  $iterator finish
}
set lib_extra [lmap pin $lib_names {expr {[dict exists $port_bits $pin] ? [continue] : $pin}}]
set lib_absent [lmap port [dict keys $port_bits] {expr {$port in $lib_names ? [continue] : $port}}]
result [expr {![llength $lef_missing] && ![llength $lef_extra]}] \
  "LEF pins: [llength $lef_pins] signal pins for [dict size $port_bits] netlist ports; missing [lrange $lef_missing 0 4], extra [lrange $lef_extra 0 4]"
result [expr {![llength $lib_absent] && ![llength $lib_extra] && ![llength $lib_missing]}] \
  "Liberty pins: [llength $lib_names] for [dict size $port_bits] netlist ports; missing [lrange [concat $lib_absent $lib_missing] 0 4], extra [lrange $lib_extra 0 4]"
result [expr {![llength $unconnected]}] "wrapper: [llength [get_pins -of_objects $instance]] instance pins, [llength $unconnected] unconnected"

# ABSTRACT: OUTLINE AND SIGNAL PINS
# Sides and layers follow the floorplan: the core ports above their slice,
# core_clk and core_rst_n at the north centre, the drain and fab_clk pins at
# the south centre, the ring and scan pins on the west edge; north and south
# pins on the vertical pin layer, west pins on the horizontal one.
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
result [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
  [format "size %.2f x %.2f um, die %.2f x %.2f um" $width $height $die_width $die_height]

proc pin_rule {pin} {
  set width $::die_width
  set centre [expr {$width / 2}]
  if {[regexp {^cpu(\d)_} $pin -> core]} {
    return [list north [expr {$core * $width / 4}] [expr {($core + 1) * $width / 4}]]
  }
  if {$pin in {core_clk core_rst_n}} {
    return [list north [expr {$centre - $width / 16}] [expr {$centre + $width / 16}]]
  }
  if {[string match drain_* $pin] || $pin in {fab_clk fab_rst_n}} {
    return [list south [expr {$centre - $width / 4}] [expr {$centre + $width / 4}]]
  }
  if {[string match ring_* $pin] || [string match scan_* $pin]} {
    return [list west 0 $::die_height]
  }
  return {}
}

set misplaced {}
set side_count {north 0 south 0 west 0 east 0}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [$mterm getName]
  set rule [pin_rule [regsub {\[\d+\]$} $pin ""]]
  if {![llength $rule]} {
    lappend misplaced "$pin has no side in the pin plan"
    continue
  }
  lassign $rule side low high
  set expected_layer [expr {$side in {north south} ? $pin_ver_layer : $pin_hor_layer}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set x0 [expr {[$box xMin] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      set edge [dict create north [expr {abs($y1 - $height) < 0.001}] south [expr {abs($y0) < 0.001}] \
        west [expr {abs($x0) < 0.001}] east [expr {abs($x1 - $width) < 0.001}]]
      set along [expr {$side in {north south} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
      if {$layer ne $expected_layer || ![dict get $edge $side] || $along < $low || $along > $high} {
        lappend misplaced [format "%s on %s at (%.3f, %.3f), expected %s edge on %s" $pin $layer $x0 $y0 $side $expected_layer]
      } else {
        dict incr side_count $side
      }
    }
  }
}
result [expr {![llength $misplaced]}] \
  "signal pins: north [dict get $side_count north], south [dict get $side_count south], west [dict get $side_count west], east [dict get $side_count east]; [llength $misplaced] misplaced [lrange $misplaced 0 2]"

# PIN MAP
# Each port's side, layer and span along its edge, for the integration notes.
set spans {}
foreach mterm [$master getMTerms] {
  set pin [$mterm getName]
  set port [regsub {\[\d+\]$} $pin ""]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set layer [[$box getTechLayer] getName]
      if {$layer in {M8 M9}} {
        continue
      }
      set side [expr {$y > $height - 0.5 ? "north" : $y < 0.5 ? "south" : $x < 0.5 ? "west" : "east"}]
      set along [expr {$side in {north south} ? $x : $y}]
      if {[dict exists $spans $port]} {
        lassign [dict get $spans $port] - - low high count
        dict set spans $port [list $side $layer [expr {min($low, $along)}] [expr {max($high, $along)}] [incr count]]
      } else {
        dict set spans $port [list $side $layer $along $along 1]
      }
    }
  }
}
puts $report "pin map (port, side, layer, first and last position along the edge in um, pins):"
foreach port [lsort -dictionary [dict keys $spans]] {
  lassign [dict get $spans $port] side layer low high count
  puts $report [format "  %-18s %-5s %s %8.3f %8.3f %4d" $port $side $layer $low $high $count]
}

# SCAN CHAINS
set chain_file [open $results_dir/scan_chains.txt]
gets $chain_file
set chains {}
while {[gets $chain_file row] >= 0} {
  lassign [split $row "\t"] chain position instance cell
  set kind [expr {[string match SDF* $cell] ? "flops" : "latches"}]
  dict update chains $chain counts {
    dict incr counts $kind
  }
}
close $chain_file
puts $report "scan chains (chain, flops, lockup latches):"
dict for {chain counts} $chains {
  puts $report [format "  %2d %5d %3d" $chain [expr {[dict exists $counts flops] ? [dict get $counts flops] : 0}] \
    [expr {[dict exists $counts latches] ? [dict get $counts latches] : 0}]]
}

# ABSTRACT: OBSTRUCTIONS
# Every signal layer must be closed inside a band of 2 um along the edge,
# where the abstract keeps the shapes around the pins.
proc covered_area {boxes x0 y0 x1 y1} {
  set edges [list $x0 $x1]
  set clipped {}
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set bx0 [expr {max($bx0, $x0)}]
    set by0 [expr {max($by0, $y0)}]
    set bx1 [expr {min($bx1, $x1)}]
    set by1 [expr {min($by1, $y1)}]
    if {$bx0 < $bx1 && $by0 < $by1} {
      lappend clipped [list $bx0 $by0 $bx1 $by1]
      lappend edges $bx0 $bx1
    }
  }
  set edges [lsort -real -unique $edges]
  set area 0.0
  for {set index 0} {$index < [llength $edges] - 1} {incr index} {
    set left [lindex $edges $index]
    set right [lindex $edges $index+1]
    set spans {}
    foreach box $clipped {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 <= $left && $bx1 >= $right} {
        lappend spans [list $by0 $by1]
      }
    }
    set length 0.0
    set reach -1e9
    foreach span [lsort -real -index 0 $spans] {
      lassign $span low high
      if {$high > $reach} {
        set length [expr {$length + $high - max($low, $reach)}]
        set reach $high
      }
    }
    set area [expr {$area + $length * ($right - $left)}]
  }
  return $area
}

set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] \
    [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set band 2.1
set inner_area [expr {($width - 2 * $band) * ($height - 2 * $band)}]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set open [expr {$inner_area - [covered_area $boxes $band $band [expr {$width - $band}] [expr {$height - $band}]]}]
  set whole [covered_area $boxes 0 0 $width $height]
  result [expr {$open < 0.001}] [format "%s obstruction: %.1f%% of the block, %.3f um2 open inside the edge band" \
    $layer [expr {100 * $whole / ($width * $height)}] $open]
}

# ABSTRACT: SUPPLY PINS
# The M8 and M9 straps of the block's grid are its supply pins: M9 runs
# north-south from the core's west edge, M8 east-west from its south edge,
# each layer with one VSS and VDD pair at every pitch, and a strap wherever
# its centre lies inside the core.
set pdn_text [read [open $flow_dir/pdn.tcl]]
foreach layer {M8 M9} {
  if {![regexp -line "^add_pdn_stripe -grid core -layer $layer -width (\\S+) -spacing (\\S+) -pitch (\\S+) -offset (\\S+)" \
        $pdn_text -> strap_width strap_spacing strap_pitch strap_offset]} {
    error "no core stripe on $layer in $flow_dir/pdn.tcl"
  }
  dict set grid $layer [list $strap_width $strap_spacing $strap_pitch $strap_offset]
}

# Each strap as {centre width net start end}, across and along its run.
set straps {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set x0 [expr {[$box xMin] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      if {$layer eq "M8"} {
        dict lappend straps $layer [list [expr {($y0 + $y1) / 2}] [expr {$y1 - $y0}] [$mterm getName] $x0 $x1]
      } else {
        dict lappend straps $layer [list [expr {($x0 + $x1) / 2}] [expr {$x1 - $x0}] [$mterm getName] $y0 $y1]
      }
    }
  }
}
set stray_layers [lmap layer [dict keys $straps] {
  if {$layer in {M8 M9}} {
    continue
  }
  set layer
}]
result [expr {![llength $stray_layers]}] "supply pins on no layer but M8 and M9: [expr {[llength $stray_layers] ? $stray_layers : "none"}]"

foreach layer {M8 M9} across {height width} along {width height} axis {y x} {
  lassign [dict get $grid $layer] strap_width strap_spacing strap_pitch strap_offset
  set extent [set $across]
  set run [set $along]
  set expected {}
  for {set centre [expr {$core_margin + $strap_offset}]} {$centre <= $extent - $core_margin} \
      {set centre [expr {$centre + $strap_pitch}]} {
    foreach position [list $centre [expr {$centre + $strap_width + $strap_spacing}]] {
      if {$position <= $extent - $core_margin} {
        lappend expected [format %.3f $position]
      }
    }
  }
  set layer_straps [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}]
  set found [lsort -real [lmap strap $layer_straps {format %.3f [lindex $strap 0]}]]
  set bad_straps {}
  set previous_net ""
  foreach strap [lsort -real -index 0 $layer_straps] {
    lassign $strap centre strap_size net start end
    if {abs($strap_size - $strap_width) > 0.001 || $start > $core_margin + 0.01 || $end < $run - $core_margin - 0.01} {
      lappend bad_straps [format "%s at %s %.3f, %.3f wide, from %.3f to %.3f" $net $axis $centre $strap_size $start $end]
    }
    if {$net eq $previous_net} {
      lappend bad_straps [format "%s twice in a row at %s %.3f" $net $axis $centre]
    }
    set previous_net $net
  }
  set stray [lmap position $found {
    if {$position in $expected} {
      continue
    }
    set position
  }]
  set absent [lmap position $expected {
    if {$position in $found} {
      continue
    }
    set position
  }]
  if {[llength $stray] || [llength $absent]} {
    lappend bad_straps "straps at $axis [lrange $stray 0 3] off the grid, none at $axis [lrange $absent 0 3]"
  }
  result [expr {[llength $found] && ![llength $bad_straps]}] \
    [format "supply pins on %s: %d straps, %.2f um wide, pitch %.2f um, first at %s %s; expected %d; %s" \
      $layer [llength $found] $strap_width $strap_pitch $axis [lindex $found 0] [llength $expected] \
      [expr {[llength $bad_straps] ? [lrange $bad_straps 0 2] : "each spans the core"}]]
}

# TIMING
# The hand-off SDC at this corner as it stands. The model's arcs carry no
# derate, so the top's derates apply to them as to any cell.
if {[catch {read_logged $view_sdc $readback_dir/readback_${name}_sdc.log} message]} {
  result 0 "hand-off SDC on the wrapper: $message"
} else {
  result 1 "hand-off SDC reads on the wrapper with every object found"
}

# The router's own flat reading of the committed constraints, without the
# reconvergence credit that the hand-off SDC can't give, is the reading
# that the model was written to match.
set router {}
set table [open [setting READBACK_COMMITTED $results_dir/handoff_sdc/func_$name.committed.tsv]]
gets $table
while {[gets $table row] >= 0} {
  lassign [split $row "\t"] port direction - - setup hold
  dict set router $port [list $setup $hold]
}
close $table

set flat {}
set table [open $readback_dir/flat_$name.tsv]
while {[gets $table row] >= 0} {
  lassign [split $row "\t"] interface check port slack sram
  dict set flat $interface $check [list $slack $port $sram]
}
close $table

# The model must give the router's figure within this many ps.
set model_tolerance 3.0
set model [worst_by_interface]
set worst_gap {}
puts $report ""
puts $report [format "%-10s %-6s %-20s %8s %-20s %8s %8s %8s" interface check "flat port" "flat" "model port" "router" "model" "diff"]
foreach {interface side pattern} $interfaces {
  foreach check {setup hold} {
    if {![dict exists $model $interface $check]} {
      result 0 "$interface $check: no path timed through the model"
      continue
    }
    if {![dict exists $flat $interface $check]} {
      result 0 "$interface $check: no flat figure"
      continue
    }
    lassign [dict get $model $interface $check] slack port
    lassign [dict get $flat $interface $check] flat_slack flat_port sram
    set router_slack [lindex [dict get $router $port] [expr {$check eq "setup" ? 0 : 1}]]
    puts $report [format "%-10s %-6s %-20s %8.1f %-20s %8.1f %8.1f %8.1f%s" $interface $check $flat_port $flat_slack \
      $port $router_slack $slack [expr {$slack - $router_slack}] [expr {$sram ? " SRAM path, estimate" : ""}]]
    puts [path_text $port $check]
    set gap [expr {abs($slack - $router_slack)}]
    if {![llength $worst_gap] || $gap > [lindex $worst_gap 0]} {
      set worst_gap [list $gap "$interface $check"]
    }
  }
}
if {[llength $worst_gap]} {
  lassign $worst_gap gap where
  result [expr {$gap <= $model_tolerance}] \
    [format "model against the router's flat reading: largest gap %.1f ps (%s), at most %.1f" $gap $where $model_tolerance]
}
close $report
if {$failures} {
  puts "read-back at $corner: $failures checks fail, see $report_file.new"
  exit 1
}
file rename -force $report_file.new $report_file
puts "read-back at $corner passes"
