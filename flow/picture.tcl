source [file join [file dirname [info script]] settings.tcl]

set layout_def [setting LAYOUT_DEF $results_dir/2_place.def]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $layout_def

# The supply grid would hide the cells, and no signal is routed yet.
save_image -resolution 0.2 \
  -display_option {Nets/* false} \
  $results_dir/layout.png
