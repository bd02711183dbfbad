source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Reads the final database with its parasitics and writes one line per
# figure that continuous integration holds against the pending list. Each
# mode is read in a session of its own. Figures of shift mode carry the
# prefix shift_, and the layout's own checks run in func only.
set check_mode [setting CHECK_MODE func]
if {$check_mode eq "shift"} {
  set sdc_file [file normalize [setting SHIFT_SDC_FILE $root_dir/constraints/shift.sdc]]
  set prefix shift_
} else {
  set prefix ""
}
set report_file $results_dir/final_checks_${check_mode}.txt
set report [open $report_file w]

proc figure {name value} {
  puts $::report "$::prefix$name $value"
  puts "$::prefix$name $value"
}

read_corner_libraries
read_db $results_dir/final.odb

# CONSTRAINTS
# A constraint that matches nothing is a warning of the reader; count them.
set ::clock_tree_built 1
set unmatched 0
set sdc_log [file join $results_dir final_checks_${check_mode}_sdc.log]
if {[catch {log_begin $sdc_log; read_sdc $sdc_file; log_end} message]} {
  figure sdc_read_error 1
}
set sdc_text [read [open $sdc_log]]
set unmatched [regexp -all {not found|matches nothing|STA-0(3[0-9][0-9]|45[0-9])} $sdc_text]
figure sdc_unmatched $unmatched

foreach corner $corner_names {
  read_spef -corner $corner $results_dir/final.spef
}

# ENDPOINTS
# The first stages of the reset synchronizers have no clocked startpoint, so
# the timer lists them as unconstrained. An endpoint counts as bounded when
# its worst path ends under a set_max_delay; every other listed endpoint is
# unconstrained.
set endpoint_log [file join $results_dir final_checks_${check_mode}_endpoints.log]
log_begin $endpoint_log
check_setup -verbose -unconstrained_endpoints
log_end
check_setup -multiple_clock -no_clock -loops -generated_clocks
set bounded 0
set loose 0
foreach line [split [read [open $endpoint_log]] \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning*" $name] || [string match "generated-by*" $name]} {
    continue
  }
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  if {![llength $pins]} {
    puts "unparsed endpoint line: $line"
    incr loose
    continue
  }
  set ends [find_timing_paths -to $pins -path_delay max]
  if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
    puts "bounded endpoint $name"
    incr bounded
  } else {
    puts "unconstrained endpoint $name"
    incr loose
  }
}
figure unconstrained_endpoints $loose
figure bounded_endpoints $bounded

# SLACK
foreach corner $corner_names {
  figure setup_wns_ps_$corner [format %.1f [worst_slack -corner $corner -max]]
  figure hold_wns_ps_$corner [format %.1f [worst_slack -corner $corner -min]]
}
if {$check_mode eq "shift"} {
  close $report
  exit
}

# PLACEMENT AND MACROS
set placement_status [catch {check_placement} placement_message]
figure placement_errors $placement_status

# SUPPLIES
set supply_errors 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    incr supply_errors
  }
}
figure supply_errors $supply_errors

# ROUTING
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
figure unrouted_nets $unrouted

# The ECO stage routes last, and its report covers the whole design.
set drc_count 0
if {[file exists $results_dir/7_eco_drc.rpt]} {
  set drc_count [regexp -all -line {^\s*violation type} [read [open $results_dir/7_eco_drc.rpt]]]
} else {
  figure drc_report_missing 1
}
figure router_drc $drc_count

close $report
