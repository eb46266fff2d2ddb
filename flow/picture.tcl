# PNG of a stage's layout: tclsh flow/picture.tcl STAGE

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$::env(DESIGN)/setup.tcl
set stage [lindex $argv 0]
set build $::env(BUILD)

exec $::env(KLAYOUT) -zz -r $flow_dir/picture.py \
  -rd def_file=$build/$stage.def -rd out_file=$build/$stage.png \
  -rd layer_map=$layer_map -rd layer_properties=$platform_dir/sg13g2.lyp \
  -rd lef_files=[join [list $tech_lef $cell_lef $sram_lef] ,] \
  -rd gds_files=[join [list $cell_gds $sram_gds] ,] >@ stdout 2>@ stderr
