# PATHS
set flow_dir [file normalize [file dirname [info script]]]
set root_dir [file dirname $flow_dir]
set platform_dir $::env(FLOW_HOME)/platforms/asap7

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design vte
set netlist [file normalize [setting NETLIST $root_dir/build/synth/vte.v]]
set sdc_file [file normalize [setting SDC_FILE $root_dir/constraints/func.sdc]]
set results_dir [file normalize [setting PNR_DIR $root_dir/build/pnr]]
file mkdir $results_dir

set_thread_count [setting PNR_THREADS 4]

# TOOL HOOKS
# PNR_HOOKS names a file of procs hook_NAME that add the router's own
# settings at named steps. A step with no such proc runs as written.
set hooks_file [setting PNR_HOOKS ""]
if {$hooks_file ne ""} {
  source $hooks_file
}
proc hook {name} {
  if {[info procs ::hook_$name] ne ""} {
    ::hook_$name
  }
}

# LIBRARIES
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_master fakeram_256x64
set macro_lef $platform_dir/lef/$macro_master.lef

# Setup is judged at the slow corner during placement.
set corner_libs {}
foreach flavor {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend corner_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*]
  }
}
lappend corner_libs $platform_dir/lib/NLDM/$macro_master.lib

# FLOORPLAN
set site asap7sc7p5t
set die_width 352.35          ;# outline frozen at RTL freeze
set die_height 181.98
set core_margin 1.08          ;# core to die on every side
set target_utilization 0.62
set utilization_tolerance 0.05
set macro_width 16.72
set macro_height 42.0
set macro_gap 1.2             ;# lower to upper macro of a column, for pin access
set channel_width 10.0        ;# pin channel in the middle of each bank column
set array_margin 1.0          ;# array to core edge, east and west
set bank_band_margin 1.2      ;# rows kept clear above and below the macros
set drain_band_height 12.0
set slice_share 37.0          ;# slice and packer bands split the rest in this ratio
set packer_share 40.0
set macro_halo 1.0           ;# supply grid around the macros
set row_halo 2.0             ;# rows cut around the macros, clear of the grid halo

# PDN AND TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set row_min_width 14.0

# ROUTING
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set pin_hor_layer M4
set pin_ver_layer M5

# PLACEMENT
set place_density [setting PLACE_DENSITY 0.68]
# Weak cells, flops without a scan twin and the slower flavour stay out of repair.
set dont_use_cells {
  */*xp*_ASAP7_75t_* */*x1p*_ASAP7_75t_*
  */DFF*_ASAP7_75t_* */*_ASAP7_75t_R
}
set slew_margin 10
set cap_margin 10
set setup_margin 10          ;# ps, the routed wires and legalisation take some
set max_slvt_share 0.32
set rtl_path_slack -34

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::macro_lef
  foreach lib $::corner_libs {
    read_liberty $lib
  }
}

# DERATES
# Clock insertion is measured on the delays alone. The constraints' derates
# are analysis margins, so they are lifted while the tree is balanced,
# trimmed or reported, and set again from the constraints file.
proc restore_derates {} {
  set sdc [open $::sdc_file]
  foreach line [split [read $sdc] "\n"] {
    if {[string match "set_timing_derate *" [string trim $line]]} {
      uplevel #0 [string trim $line]
    }
  }
  close $sdc
}

proc without_derates {script} {
  unset_timing_derate
  set status [catch {uplevel 1 $script} result options]
  restore_derates
  return -options $options $result
}

proc read_constraints {} {
  if {![file exists $::sdc_file]} {
    error "constraints file $::sdc_file is missing"
  }
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
}
