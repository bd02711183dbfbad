source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# Reads the final database with its parasitics and writes one line per
# figure that continuous integration holds against the pending list.
set report_file $results_dir/final_checks.txt
set report [open $report_file w]

proc figure {name value} {
  puts $::report "$name $value"
  puts "$name $value"
}

read_corner_libraries
read_db $results_dir/final.odb

# CONSTRAINTS
# A constraint that matches nothing is a warning of the reader; count them.
set ::clock_tree_built 1
set unmatched 0
set sdc_log [file join $results_dir final_checks_sdc.log]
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
set unconstrained [sta::endpoint_violation_count max]
# check_setup prints its own count of unconstrained endpoints, which the
# CI script reads from this stage's log.
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks

# SLACK
foreach corner $corner_names {
  figure setup_wns_ps_$corner [format %.1f [worst_slack -corner $corner -max]]
  figure hold_wns_ps_$corner [format %.1f [worst_slack -corner $corner -min]]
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
