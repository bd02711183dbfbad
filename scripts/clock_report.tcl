# Clock insertion, skew, pulse width, gating share, SLVT share and
# utilization of a layout, at one corner (CLOCK_CORNER ss or ff). Reads
# CLOCK_DEF and CLOCK_SPEF, or estimates wires from placement where CLOCK_SPEF
# is "estimate"; exits 1 on a missed target or on anything it cannot measure.

source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/corners.tcl

set failures 0
set clock_nets {}
proc verdict {pass text} {
  if {$pass} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failures
  }
}

proc give_up {text} {
  puts "FAIL cannot measure: $text"
  exit 1
}

# INPUTS
foreach name {CLOCK_CORNER CLOCK_DEF CLOCK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
if {![dict exists $corner_codes $corner]} {
  give_up "unknown corner $corner"
}
set spef $::env(CLOCK_SPEF)
foreach file [list $::env(CLOCK_DEF) $spef] {
  if {$file ne "estimate" && ![file exists $file]} {
    give_up "$file is missing"
  }
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libraries [dict get $corner_codes $corner]] {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $sdc_file
if {$spef eq "estimate"} {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif {[catch {read_spef $spef} message]} {
  give_up "parasitics: $message"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Clock report at corner $corner: $::env(CLOCK_DEF), parasitics $spef"

# CLOCK SINKS
# Flop, latch and SRAM clock pins reached from a clock port through buffers,
# inverters, muxes and gates.
proc is_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  return [expr {$pin in {CLK clk} && ([$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]])}]
}

proc clock_sinks {net} {
  set sinks {}
  set seen {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    lappend ::clock_nets $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_sink $iterm]} {
        lappend sinks $iterm
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
  return $sinks
}

# Falling-edge flops are measured from the falling edge of the clock.
proc insertion {iterm period} {
  set inst [$iterm getInst]
  set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq ""} {
    give_up "no timing pin for [$inst getName]"
  }
  if {[regexp {^(SDFL|DFFL)} [[$inst getMaster] getName]]} {
    set value [get_property $pin arrival_max_fall]
    set value [expr {$value - $period / 2.0}]
  } else {
    set value [get_property $pin arrival_max_rise]
  }
  if {![string is double -strict $value] || abs($value) > 1e6} {
    give_up "no clock arrival at [$inst getName]"
  }
  return $value
}

proc stats {values} {
  if {![llength $values]} {
    give_up "no sinks"
  }
  set sorted [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [list [lindex $sorted 0] [expr {$total / [llength $values]}] [lindex $sorted end]]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    give_up "no port $name"
  }
  return [$bterm getNet]
}

# CORE_CLK
# Insertion and skew are read without the constraints' derates, pulse width
# with them.
unset_timing_derate
set core_period 680.0
set core_sinks [clock_sinks [port_net core_clk]]

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]
      && [regexp {g_gate\\\[(\d+)\\\]} [$inst getName] -> index]} {
    dict set gates $index $inst
  }
}
if {[dict size $gates] != 13} {
  give_up "found [dict size $gates] regional gates, expected 13"
}

set region_of {}
set region_gate {}
set region_sinks {}
dict for {index gate} $gates {
  if {$index < 4} {
    set region "slice$index"
  } elseif {$index == 4} {
    set region packer
  } else {
    set region "bank[expr {$index - 5}]"
  }
  set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
  foreach iterm $sinks {
    dict set region_of [$iterm getId] $region
  }
  dict set region_gate $region $gate
  dict set region_sinks $region $sinks
}

set all_values {}
set regions {}
set flops 0
set gated_flops 0
foreach iterm $core_sinks {
  set value [insertion $iterm $core_period]
  lappend all_values $value
  set region ungated
  if {[dict exists $region_of [$iterm getId]]} {
    set region [dict get $region_of [$iterm getId]]
  }
  dict lappend regions $region $value
  if {![[[$iterm getInst] getMaster] isBlock]} {
    incr flops
    if {$region ne "ungated"} {
      incr gated_flops
    }
  }
}

puts ""
puts [format "%-9s %6s %9s %9s %9s %9s" region sinks "mean ps" "min ps" "max ps" "skew ps"]
foreach region [lsort -dictionary [dict keys $regions]] {
  set values [dict get $regions $region]
  lassign [stats $values] low mean high
  puts [format "%-9s %6d %9.1f %9.1f %9.1f %9.1f" $region [llength $values] $mean $low $high [expr {$high - $low}]]
}
lassign [stats $all_values] low mean high
set skew [expr {$high - $low}]
puts [format "%-9s %6d %9.1f %9.1f %9.1f %9.1f" all [llength $all_values] $mean $low $high $skew]
puts ""

set macro_sinks 0
foreach iterm $core_sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    incr macro_sinks
  }
}
verdict [expr {$macro_sinks == 32}] "core_clk reaches $macro_sinks SRAM clock pins (32 expected)"
verdict [expr {$skew <= 60.0}] [format "core_clk skew %.1f ps at %s (at most 60)" $skew $corner]
if {$corner eq "ss"} {
  set outside 0
  foreach value $all_values {
    if {$value < 320.0 || $value > 380.0} {
      incr outside
    }
  }
  verdict [expr {abs($mean - 350.0) <= 10.0}] [format "core_clk mean insertion %.1f ps at ss (350, within 10)" $mean]
  verdict [expr {$outside == 0}] "core_clk sinks outside 320 to 380 ps at ss: $outside of [llength $all_values]"
}

# GATING SHARE
set share [expr {$flops ? double($gated_flops) / $flops : -1}]
if {$share < 0} {
  give_up "no core_clk flops"
}
verdict [expr {$share >= 0.85}] [format "core_clk flops behind regional gates %.1f%% (%d of %d, at least 85%%)" \
  [expr {100 * $share}] $gated_flops $flops]

# FAB_CLK
set fab_values {}
foreach iterm [clock_sinks [port_net fab_clk]] {
  lappend fab_values [insertion $iterm 1000.0]
}

# PARASITICS
# A clock net that the parasitics leave out is timed without its wire. The
# reader only warns of it, for instance where a net shares a cell's name.
if {$spef ne "estimate"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated {}
  foreach word [split [sta::redirect_string_end]] {
    dict set unannotated $word 1
  }
  set bare 0
  foreach net $::clock_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]
          && [dict exists $unannotated "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} {
        incr bare
      }
    }
  }
  verdict [expr {$bare == 0}] "clock nets without parasitics: $bare of [llength $::clock_nets]"
}
lassign [stats $fab_values] low mean high
puts [format "fab_clk: %d sinks, insertion %.1f to %.1f ps, mean %.1f ps" [llength $fab_values] $low $high $mean]
verdict [expr {$high <= 380.0}] [format "fab_clk insertion %.1f ps at %s (at most 380)" $high $corner]
verdict [expr {$high - $low <= 60.0}] [format "fab_clk skew %.1f ps at %s (at most 60)" [expr {$high - $low}] $corner]

# PULSE WIDTH
restore_derates
# Both edges of a pulse are taken from the late analysis, or both from the
# early one, and the narrower pulse is kept. OpenSTA's own pulse width report
# is empty for a clock that an exception starts from, as in this SDC, and it
# takes only the first of a pin's conditional limits, so widths and limits
# are read here. A limit is the largest over the cell's conditions at the
# pin's own slew.
set core_clock [get_clocks core_clk]
if {![get_property $core_clock is_propagated]} {
  give_up "core_clk is not propagated"
}
set period [get_property $core_clock period]

proc timing_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    give_up "no timing pin $name"
  }
  return $pin
}

proc pulse_widths {pin period} {
  set high $period
  set low $period
  foreach side {max min} {
    set rise [get_property $pin arrival_${side}_rise]
    set fall [get_property $pin arrival_${side}_fall]
    foreach value [list $rise $fall] {
      if {![string is double -strict $value] || abs($value) > 1e6} {
        give_up "no clock arrival at [get_full_name $pin]"
      }
    }
    set high [expr {min($high, $fall - $rise)}]
    set low [expr {min($low, $period - $fall + $rise)}]
  }
  return [list high $high low $low]
}

proc pulse_limits {pin} {
  set limits {}
  foreach edge [get_timing_edges -from $pin -to $pin] {
    if {[$edge role] ne "width"} {
      continue
    }
    foreach arc [$edge timing_arcs] {
      set sense [expr {[$arc from_edge_name] eq "rise" ? "high" : "low"}]
      foreach value [$edge arc_delays $arc] {
        set value [sta::time_sta_ui $value]
        if {![dict exists $limits $sense] || $value > [dict get $limits $sense]} {
          dict set limits $sense $value
        }
      }
    }
  }
  return $limits
}

# Returns {slack sense} of the worse pulse, or nothing where there is no limit.
proc pulse_slack {widths limits} {
  set worst {}
  dict for {sense limit} $limits {
    set slack [expr {[dict get $widths $sense] - $limit}]
    if {![llength $worst] || $slack < [lindex $worst 0]} {
      set worst [list $slack $sense]
    }
  }
  return $worst
}

proc keep_worst {name slack where} {
  upvar $name worst
  if {[llength $slack] && (![llength $worst] || [lindex $slack 0] < [lindex $worst 0])} {
    set worst [list {*}$slack $where]
  }
}

proc figure {value} {
  if {$value eq ""} {
    return -
  }
  return [format %.1f $value]
}

# The widths take a pin's rising edge from the rising edge at the root.
set tree_arcs {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
      continue
    }
    set arc "[$master getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $tree_arcs $arc]} {
      continue
    }
    set senses {}
    foreach edge [get_timing_edges -from [timing_pin $iterm]] {
      if {[$edge role] eq "combinational"} {
        lappend senses [$edge sense]
      }
    }
    dict set tree_arcs $arc [lsort -unique $senses]
  }
}
dict for {arc senses} $tree_arcs {
  if {$senses ne "positive_unate"} {
    give_up "clock tree cell $arc is not positive unate ($senses)"
  }
}

puts ""
puts [format "Pulse width at %s (core_clk %.0f ps): each gate output against the largest limit behind it" $corner $period]
puts [format "%-9s %8s %8s %9s %9s %9s %9s %9s" region "high ps" "low ps" "need high" "need low" "out slack" "in slack" "pin slack"]
set no_limit {}
set sink_pins 0
set gate_inputs 0
set worst_out {}
set worst_in {}
set worst_sink {}
set sram_rows {}
foreach region [lsort -dictionary [dict keys $region_gate]] {
  set gate [dict get $region_gate $region]
  set input [timing_pin [$gate findITerm CLK]]
  set limits [pulse_limits $input]
  if {[dict size $limits]} {
    incr gate_inputs
  } else {
    dict incr no_limit [[$gate getMaster] getName]
  }
  set in_slack [pulse_slack [pulse_widths $input $period] $limits]
  keep_worst worst_in $in_slack $region

  set need {}
  set region_worst {}
  set sram_high {}
  set sram_low {}
  foreach iterm [dict get $region_sinks $region] {
    set pin [timing_pin $iterm]
    set widths [pulse_widths $pin $period]
    set limits [pulse_limits $pin]
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lappend sram_high [dict get $widths high]
      lappend sram_low [dict get $widths low]
    }
    if {![dict size $limits]} {
      dict incr no_limit [$master getName]
      continue
    }
    incr sink_pins
    dict for {sense limit} $limits {
      if {![dict exists $need $sense] || $limit > [dict get $need $sense]} {
        dict set need $sense $limit
      }
    }
    set slack [pulse_slack $widths $limits]
    keep_worst region_worst $slack [get_full_name $pin]
    keep_worst worst_sink $slack [get_full_name $pin]
  }

  # A gate output that drives an SRAM clock pin is loaded by the macro's typical view.
  set output [$gate findITerm GCLK]
  set note ""
  foreach iterm [[$output getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set note " estimate"
    }
  }
  set widths [pulse_widths [timing_pin $output] $period]
  set out_slack [pulse_slack $widths $need]
  keep_worst worst_out $out_slack $region
  set need_high [expr {[dict exists $need high] ? [dict get $need high] : ""}]
  set need_low [expr {[dict exists $need low] ? [dict get $need low] : ""}]
  puts [format "%-9s %8.1f %8.1f %9s %9s %9s %9s %9s%s" $region [dict get $widths high] [dict get $widths low] \
    [figure $need_high] [figure $need_low] [figure [lindex $out_slack 0]] [figure [lindex $in_slack 0]] \
    [figure [lindex $region_worst 0]] $note]
  if {[llength $sram_high]} {
    lappend sram_rows [format "%-9s %9d %8.1f %8.1f" $region [llength $sram_high] \
      [tcl::mathfunc::min {*}$sram_high] [tcl::mathfunc::min {*}$sram_low]]
  }
}

# The SRAM has a typical view only, so its pin load and any limit are estimates.
puts ""
puts [format "%-9s %9s %8s %8s" bank "SRAM pins" "high ps" "low ps"]
foreach row $sram_rows {
  puts "$row estimate"
}
puts ""

if {![llength $worst_out] || ![llength $worst_sink] || ![llength $worst_in]} {
  give_up "no pulse width limit at the regional gates or behind them"
}
verdict [expr {[lindex $worst_out 0] >= 0}] [format "pulse width at the %d regional gate outputs at %s: worst slack %.1f ps (%s, %s)" \
  [dict size $region_gate] $corner [lindex $worst_out 0] [lindex $worst_out 2] [lindex $worst_out 1]]
verdict [expr {[lindex $worst_in 0] >= 0}] [format "pulse width at %d regional gate clock inputs at %s: worst slack %.1f ps (%s, %s)" \
  $gate_inputs $corner [lindex $worst_in 0] [lindex $worst_in 2] [lindex $worst_in 1]]
verdict [expr {[lindex $worst_sink 0] >= 0}] [format "pulse width at %d clock pins behind the regional gates at %s: worst slack %.1f ps at %s (%s)" \
  $sink_pins $corner [lindex $worst_sink 0] [lindex $worst_sink 2] [lindex $worst_sink 1]]
dict for {master count} $no_limit {
  puts "No min_pulse_width in the Liberty of $master: $count clock pins measured, not compared"
}

# CELLS AND UTILIZATION
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {!$cells} {
  give_up "no standard cells"
}
verdict [expr {$slvt <= 0.32 * $cells}] [format "SLVT share %.1f%% (%d of %d cells, at most 32%%)" \
  [expr {100.0 * $slvt / $cells}] $slvt $cells]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "Utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2; fill, decap and taps left out)" \
  [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

if {$failures} {
  puts "$failures target(s) missed at $corner"
  exit 1
}
exit 0
