source [file join [file dirname [info script]] settings.tcl]

# Hand-off views of the routed block: its LEF abstract, and its Liberty
# model at one corner per session, since a session with several corners
# loaded gives the fast view the slow clock-to-output.
set view_corner [setting VIEW_CORNER SS]
set view_name [string tolower $view_corner]
set views_dir [file normalize [setting VIEWS_DIR $results_dir/views]]
file mkdir $views_dir

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
foreach flavor {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${view_corner}_nldm_2\[012\]*.lib*] {
      read_liberty $lib
    }
  }
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib
read_db $results_dir/final.odb
read_spef $results_dir/final.spef

# The model counts from the block's pins, so the constraints lose the
# driving cells, which would add the port driver's delay to every arc.
set ::clock_tree_built 1
set view_sdc $views_dir/views_func_$view_name.sdc
set source [open $sdc_file]
set target [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $view_sdc

write_timing_model -library_name vte_$view_name $views_dir/vte_$view_name.lib

# The signal layers are closed over the block but for a band along its edge,
# which keeps the pins' surroundings, so the top can route over the block
# only on M8 and M9 between the supply straps.
if {$view_name eq "ss"} {
  write_abstract_lef -edge_detail 2 $views_dir/vte.lef
}
