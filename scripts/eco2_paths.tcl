# Worst timing endpoints of a routed layout in one mode at one corner, with
# the clock arrival at each path's launch and capture pins, and the clock
# region (regional gate) and unit of both ends. Written for ECO 2
# (doc/eco-timing.rst) to find where the margin goes before choosing a fix.
#
#   PATHS_MODE=func PATHS_CORNER=SS PATHS_CHECK=max openroad -no_init -exit -threads 4 scripts/eco2_paths.tcl
#
# PATHS_DEF and PATHS_SPEF name the layout (build/eco1/pnr/final.def and
# .spef); PATHS_COUNT the endpoints (200); PATHS_OUT the table written
# (build/eco2_paths/MODE_CORNER_CHECK.tsv), with a summary by region pair
# printed. Exits 1 when it reads no path or cannot place a clock pin.
source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/corners.tcl

set mode [setting PATHS_MODE func]
set corner [setting PATHS_CORNER SS]
set check [setting PATHS_CHECK max]
set count [setting PATHS_COUNT 200]
set def_file [file normalize [setting PATHS_DEF $root_dir/build/eco1/pnr/final.def]]
set spef_file [file normalize [setting PATHS_SPEF $root_dir/build/eco1/pnr/final.spef]]
set out_file [file normalize [setting PATHS_OUT \
  $root_dir/build/eco2_paths/${mode}_[string tolower $corner]_$check.tsv]]
file mkdir [file dirname $out_file]
if {$mode ni {func shift} || $check ni {max min} || $corner ni {SS TT FF}} {
  puts "FAIL bad PATHS_MODE, PATHS_CHECK or PATHS_CORNER"
  exit 1
}

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib [corner_libraries $corner] { read_liberty $lib }
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $root_dir/constraints/$mode.sdc
set block [ord::get_db_block]

# CLOCK REGIONS
# Every register or SRAM clock pin behind one of the 13 regional gates takes
# that gate's region; the rest are ungated.
proc is_sink_master {master} {
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}
set region_of {}
proc mark_region {net region} {
  set todo [list $net]
  set seen {}
  while {[llength $todo]} {
    set todo [lassign $todo current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_sink_master [$inst getMaster]]} {
        dict set ::region_of [$inst getName] $region
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend todo [$output getNet]
        }
      }
    }
  }
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]
      && [regexp {g_gate\\\[(\d+)\\\]} [$inst getName] -> index]} {
    if {$index < 4} {
      set region "slice$index"
    } elseif {$index == 4} {
      set region packer
    } else {
      set region "bank[expr {$index - 5}]"
    }
    mark_region [[$inst findITerm GCLK] getNet] $region
    incr gates
  }
}
if {$gates != 13} {
  puts "FAIL found $gates regional gates, expected 13"
  exit 1
}

proc unit_of {name} {
  foreach {pattern unit} {
    {^u_trace_buffer\.g_bank\[(\d+)\]\.g_macro\[\d+\]\.u_sram\.u_macro} sram
    {^u_trace_buffer\.g_bank\[(\d+)\]} bank
    {^g_core\[(\d+)\]\.u_assembler} assembler
    {^g_core\[(\d+)\]\.u_slice} slice
    {^g_core\[(\d+)\]} core
  } {
    if {[regexp $pattern $name -> index]} {
      return "$unit$index"
    }
  }
  if {[regexp {^(u_[a-z_]+)\.} $name -> top]} {
    return $top
  }
  return other
}

proc pin_place {pin} {
  if {[$pin is_top_level_port]} {
    return [list port port]
  }
  set inst [get_full_name [$pin instance]]
  set region ungated
  if {[dict exists $::region_of $inst]} {
    set region [dict get $::region_of $inst]
  }
  return [list [unit_of $inst] $region]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_full_name $clock]
}

proc ps {value} {
  if {$value eq "" || ![string is double -strict $value]} {
    return "-"
  }
  return [format %.1f $value]
}

# A path end's own time, in ps; "" where it has none.
proc raw_ps {end method} {
  if {[catch {$end $method} value] || ![string is double -strict $value]} {
    return ""
  }
  if {abs($value) < 1e-6} {
    set value [expr {$value * 1e12}]
  }
  return $value
}

# PATHS
set ends [sta::find_timing_paths -path_delay $check -group_path_count $count \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
set rows {}
foreach end $ends {
  set slack [get_property $end slack]
  if {![string is double -strict $slack]} continue
  set points [get_property $end points]
  set start_pin [get_property [lindex $points 0] pin]
  set launch [get_property [lindex $points 0] arrival]
  set end_pin [get_property $end endpoint]
  set capture [raw_ps $end target_clk_delay]
  set data [get_property [lindex $points end] arrival]
  lappend rows [list $slack [get_full_name $end_pin] [get_full_name $start_pin] \
    [clock_name [get_property $end startpoint_clock]] [clock_name [$end target_clk]] \
    $launch $capture $data {*}[pin_place $start_pin] {*}[pin_place $end_pin]]
}
if {![llength $rows]} {
  puts "FAIL no path read in $mode at $corner ($check)"
  exit 1
}
set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]

set out [open $out_file w]
puts $out "# [expr {$check eq "max" ? "setup" : "hold"}] endpoints, $mode at $corner, from $def_file with $spef_file;\
  times in ps; launch is the clock arrival at the start pin (late for setup), capture at the end register's clock pin\
  (early for setup, late for hold), without the period"
puts $out [join {slack endpoint startpoint launch_clock capture_clock launch capture data start_unit start_region end_unit end_region} \t]
set groups {}
foreach row $rows {
  lassign $row slack end_pin start_pin lclk cclk launch capture data sunit sregion eunit eregion
  puts $out [join [list [ps $slack] $end_pin $start_pin $lclk $cclk [ps $launch] [ps $capture] [ps $data] \
    $sunit $sregion $eunit $eregion] \t]
  set key "$sunit $sregion -> $eunit $eregion"
  dict lappend groups $key $row
}
close $out

puts [format "%s at %s, %s: %d endpoints, worst %.1f ps, %d under 20 ps; table %s" $mode $corner \
  [expr {$check eq "max" ? "setup" : "hold"}] [llength $rows] [lindex $rows 0 0] \
  [llength [lmap row $rows {if {[lindex $row 0] < 20} {set row} else continue}]] $out_file]
puts [format "%-44s %5s %8s %9s %9s" "launch unit region -> capture unit region" paths "worst ps" "launch ps" "capture ps"]
foreach key [lsort [dict keys $groups]] {
  set members [dict get $groups $key]
  set launches [lmap row $members {lindex $row 5}]
  set captures [lmap row $members {set c [lindex $row 6]; if {![string is double -strict $c]} continue; set c}]
  set mean_launch [expr {[tcl::mathop::+ {*}$launches] / [llength $launches]}]
  set mean_capture [expr {[llength $captures] ? [tcl::mathop::+ 0.0 {*}$captures] / [llength $captures] : "-"}]
  puts [format "%-44s %5d %8.1f %9s %9s" $key [llength $members] [lindex $members 0 0] [ps $mean_launch] [ps $mean_capture]]
}
