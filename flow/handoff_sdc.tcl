source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Each mode's hand-off SDC at one corner. The committed constraints take the
# port budgets against the mean clock arrival of this layout from the
# sign-off installation's helper, which chip integration does not have, so
# the write step replaces each such budget by a figure in ps. The check step
# reads the written file in a fresh session and compares every port's slack
# with the committed constraints' reading.
set mode [setting HANDOFF_MODE func]
set corner [string toupper [setting HANDOFF_CORNER SS]]
set step [setting HANDOFF_STEP write]
set handoff_dir [file normalize [setting HANDOFF_SDC_DIR $results_dir/handoff_sdc]]
set name [string tolower ${mode}_$corner]
set committed_sdc $root_dir/constraints/$mode.sdc
set sdc_file $committed_sdc
set handoff_sdc $handoff_dir/$name.sdc
set slack_table $handoff_dir/$name.committed.tsv
file mkdir $handoff_dir

# LAYOUT AT ONE CORNER
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
read_db $results_dir/final.odb
read_spef $results_dir/final.spef
set ::clock_tree_built 1

proc read_logged {sdc log} {
  log_begin $log
  set status [catch {read_sdc $sdc} message]
  log_end
  if {$status} {
    error "reading $sdc failed: $message"
  }
  set text [read [open $log]]
  set unmatched [regexp -all -line {^.*(not found|matches nothing|STA-0(3[0-9][0-9]|45[0-9])).*$} $text]
  set warnings [regexp -all -line {^\[(WARNING|ERROR)} $text]
  puts "$sdc: $unmatched unmatched objects, $warnings warnings"
  if {$unmatched || $warnings} {
    puts $text
    error "$sdc reads with $unmatched unmatched objects and $warnings warnings"
  }
}

# Early and late rising arrival of a clock at a register's clock pin.
proc rising_arrival {clock pin} {
  with_output_to_variable report [list report_arrival -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising $clock arrival at [get_full_name $pin]: $report"
  }
  return [list $early $late]
}

# Worst setup and hold slack of every port, with clock reconvergence
# pessimism removal on (as signed off) and off.
proc port_slacks {} {
  set slacks {}
  foreach crpr {1 0} {
    set ::sta_crpr_enabled $crpr
    foreach port [get_ports *] {
      set name [get_full_name $port]
      if {![dict exists $slacks $name]} {
        dict set slacks $name [list [get_property $port direction]]
      }
      dict lappend slacks $name [get_property $port slack_max] [get_property $port slack_min]
    }
  }
  set ::sta_crpr_enabled 1
  return $slacks
}

# Figures are written to 0.001 ps. The timer's hold time at a few flops
# moves by up to 0.21 ps between the two forms (build/alt8), so readings
# within 0.5 ps count as the same.
proc same {a b} {
  if {$a eq "INF" || $b eq "INF"} {
    return [expr {$a eq $b}]
  }
  set gap [expr {abs($a - $b)}]
  if {$gap > 0.5} {
    return 0
  }
  if {$gap > $::largest_same_gap} {
    set ::largest_same_gap $gap
  }
  return 1
}
set largest_same_gap 0.0

if {$step eq "write"} {
  # COMMITTED CONSTRAINTS
  read_logged $committed_sdc $handoff_dir/$name.committed_read.log
  set table [open $slack_table w]
  puts $table "port\tdirection\tsetup\thold\tsetup_no_crpr\thold_no_crpr"
  dict for {port values} [port_slacks] {
    puts $table [join [list $port {*}$values] "\t"]
  }
  close $table

  # RESOLVED BUDGETS
  # A budget against the mean arrival counts from the arrival at a reference
  # register: its late arrival for input -max and output -min, its early one
  # for input -min and output -max.
  set text [read [open $committed_sdc]]
  set numbers {}
  set arrivals {}
  set latencies {}
  set lines {}
  set paragraph {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*#} $line]} {
      lappend paragraph $line
      continue
    }
    if {[llength $paragraph]} {
      if {[string match "*clock_tree_built*" [join $paragraph]]} {
        set paragraph [list "# Times in ps, loads in fF. Clocks are propagated through the block's tree."]
      }
      lappend lines {*}$paragraph
      set paragraph {}
    }
    if {[regexp {^\s*source\s} $line]} {
      continue
    }
    if {[regexp {^\s*set\s+tree_built\s} $line]} {
      lappend lines "set tree_built 1"
      continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+(-?[0-9.]+)\s*$} $line -> variable value]} {
      dict set numbers $variable $value
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
      set reference [lindex [at_mean_arrival $clock] end]
      set register [get_full_name $reference]
      lassign [rising_arrival $clock $reference] early late
      lassign [without_derates {rising_arrival $clock $reference}] nominal_early nominal_late
      dict set arrivals $variable [list $clock $early $late]
      lappend latencies [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%s" $corner $clock $early $late \
        [mean_clock_arrival $clock] $nominal_early $nominal_late $register]
      lappend lines [format "# Budgets count from the mean %s arrival, taken at %s: %.3f ps early and %.3f ps late at %s." \
        $clock $register $early $late $corner]
      continue
    }
    if {[regexp {^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} $line \
          -> indent direction variable side budget ports]} {
      if {![dict exists $arrivals $variable]} {
        error "no clock arrival for \$$variable in: $line"
      }
      if {[regexp {^\$(\w+)$} $budget -> budget_variable]} {
        if {![dict exists $numbers $budget_variable]} {
          error "budget \$$budget_variable is not a number set in $committed_sdc"
        }
        set budget [dict get $numbers $budget_variable]
      }
      if {![string is double -strict $budget]} {
        error "budget $budget is not a number in: $line"
      }
      lassign [dict get $arrivals $variable] clock early late
      if {$direction eq "input"} {
        set delay [expr {$budget + ($side eq "max" ? $late : $early)}]
      } else {
        set delay [expr {$budget - ($side eq "max" ? $early : $late)}]
      }
      lappend lines [format "%sset_%s_delay -clock %s -%s %.3f %s" $indent $direction $clock $side $delay $ports]
      continue
    }
    lappend lines $line
  }
  lappend lines {*}$paragraph

  set output [join $lines "\n"]
  foreach word {at_mean_arrival mean_clock_arrival clock_tree_built /opt/} {
    if {[string first $word $output] >= 0} {
      error "the hand-off SDC still contains '$word'"
    }
  }
  if {[regexp -line {^\s*source\s} $output]} {
    error "the hand-off SDC still sources a file"
  }
  set target [open $handoff_sdc w]
  puts $target "# Written by flow/handoff_sdc.tcl from constraints/$mode.sdc and the layout's clock arrival at $corner."
  puts -nonewline $target $output
  close $target
  set latency_table [open $handoff_dir/$name.latency.tsv w]
  puts $latency_table "corner\tclock\tearly_ps\tlate_ps\tmean_ps\tunderated_early_ps\tunderated_late_ps\treference"
  puts $latency_table [join $latencies "\n"]
  close $latency_table
  puts "wrote $handoff_sdc"
} else {
  # HAND-OFF CONSTRAINTS
  read_logged $handoff_sdc $handoff_dir/$name.handoff_read.log
  set committed {}
  set table [open $slack_table]
  gets $table
  while {[gets $table row] >= 0} {
    set fields [split $row "\t"]
    dict set committed [lindex $fields 0] [lrange $fields 1 end]
  }
  close $table

  # Without reconvergence removal every port must read the same. With it, an
  # output loses the credit that the committed constraints take for the clock
  # path shared with their reference register, which chip integration can't
  # take, so an output, and a clock port whose tree launches it, may only
  # read lower.
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set report [open $handoff_dir/$name.check.txt w]
  set failures 0
  set outputs_lower 0
  set largest_gap 0.0
  set worst_port ""
  dict for {port values} [port_slacks] {
    if {![dict exists $committed $port]} {
      puts $report "FAIL $port has no committed reading"
      incr failures
      continue
    }
    lassign [dict get $committed $port] direction setup hold setup_plain hold_plain
    lassign $values new_direction new_setup new_hold new_setup_plain new_hold_plain
    if {![same $setup_plain $new_setup_plain] || ![same $hold_plain $new_hold_plain]} {
      puts $report "FAIL $port without reconvergence removal: setup $setup_plain against $new_setup_plain, hold $hold_plain against $new_hold_plain"
      incr failures
      continue
    }
    set output [expr {$direction eq "output" || $port in $clock_ports}]
    foreach old [list $setup $hold] new [list $new_setup $new_hold] {
      if {[same $old $new]} {
        continue
      }
      if {$output && $new ne "INF" && $old ne "INF" && $new < $old} {
        incr outputs_lower
        if {$old - $new > $largest_gap} {
          set largest_gap [expr {$old - $new}]
          set worst_port $port
        }
        continue
      }
      puts $report "FAIL $port: committed $old, hand-off $new"
      incr failures
    }
  }
  set summary [format "%s %s: %d ports, %d mismatches, others within %.3f ps; %d output checks lower by the reconvergence credit, at most %.3f ps (%s)" \
    [expr {$failures ? "FAIL" : "PASS"}] $name [dict size $committed] $failures $largest_same_gap $outputs_lower $largest_gap $worst_port]
  puts $report $summary
  close $report
  puts $summary
  if {$failures} {
    error "$name: $failures port slacks differ from the committed constraints"
  }
}
