# SRAM read paths at SS: the worst paths launched by the SRAMs, with the
# clock paths expanded, and a count of their endpoints by slack. Reads the
# routed DEF and its parasitics with the committed func constraints at SS, as
# the flat read-back does. Run from a checkout with its build:
#   openroad -no_init -exit -threads 2 scripts/sram_read_paths.tcl
# SRAM_ENDPOINTS names D pins to report as well (space separated), and
# SRAM_PATHS_OUT the report file (build/sram_read_paths.txt).
source [file join [file dirname [info script]] .. flow settings.tcl]
source $flow_dir/corners.tcl
set out_file [file normalize [setting SRAM_PATHS_OUT $root_dir/build/sram_read_paths.txt]]
set extra_endpoints [setting SRAM_ENDPOINTS ""]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
foreach lib [corner_libraries SS] { read_liberty $lib }
read_def $results_dir/final.def
read_spef $results_dir/final.spef
set ::clock_tree_built 1
read_sdc $sdc_file

set macros [get_cells -hier * -filter "ref_name == $macro_master"]
if {[llength $macros] != 32} {
  error "found [llength $macros] SRAM macros, expected 32"
}
set out [open $out_file w]
puts $out "SRAM read paths at SS from $results_dir/final.def"
with_output_to_variable ends [list report_checks -path_delay max -from $macros \
  -group_path_count 200 -endpoint_path_count 1 -unique_paths_to_endpoint -format end -digits 1]
set slacks {}
foreach line [split $ends "\n"] {
  if {[regexp {^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
    lappend slacks $slack
  }
}
if {[llength $slacks] == 0} {
  error "no SRAM-launched endpoint parsed"
}
set slacks [lsort -real $slacks]
set summary [format "%d endpoints read (the 200 worst at most); worst %.1f ps;" [llength $slacks] [lindex $slacks 0]]
foreach bound {20 30 50} {
  set n 0
  foreach s $slacks { if {$s < $bound} { incr n } }
  append summary [format " under %d ps: %d;" $bound $n]
}
puts $out $summary
puts $summary
with_output_to_variable text [list report_checks -path_delay max -from $macros \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1]
puts $out $text
foreach pin $extra_endpoints {
  with_output_to_variable text [list report_checks -path_delay max -to [get_pins $pin] \
    -fields {slew cap fanout} -digits 1]
  puts $out $text
}
puts $out $ends
close $out
