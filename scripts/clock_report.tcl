# Clock insertion, skew, gating share, SLVT share and utilization of a
# layout, at one corner (CLOCK_CORNER ss or ff). Reads CLOCK_DEF and
# CLOCK_SPEF, or estimates wires from placement where CLOCK_SPEF is
# "estimate"; exits 1 on a missed target or on anything it cannot measure.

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
dict for {index gate} $gates {
  if {$index < 4} {
    set region "slice$index"
  } elseif {$index == 4} {
    set region packer
  } else {
    set region "bank[expr {$index - 5}]"
  }
  foreach iterm [clock_sinks [[$gate findITerm GCLK] getNet]] {
    dict set region_of [$iterm getId] $region
  }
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
