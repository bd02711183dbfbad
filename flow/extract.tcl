# Parasitics of a routed DEF by OpenROAD's extractor, for ECO 2. The router's
# own extraction read the SRAM read paths of release 1.1 5 to 10 ps faster
# than sign-off's did, so the ECO times its repairs with this one instead.
# EXTRACT_DEF names the layout and EXTRACT_SPEF the file written.
source [file join [file dirname [info script]] settings.tcl]

foreach name {EXTRACT_DEF EXTRACT_SPEF} {
  if {[setting $name ""] eq ""} {
    error "$name is not set"
  }
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(EXTRACT_DEF)

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance; they take the
# platform's via values (set_layer_rc -via, in kilohm).
set rc_file [open $platform_dir/setRC.tcl]
set vias 0
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      error "no cut layer $via"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr vias
  }
}
close $rc_file
if {$vias == 0} {
  error "no via resistance in $platform_dir/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
