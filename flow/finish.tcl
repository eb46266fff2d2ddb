# Fill, final views, parasitics and the GDS stream

set stage finish
source [file dirname [file normalize [info script]]]/common.tcl

read_stage 6_eco
set block [ord::get_db_block]

# Decap cells break Metal1 spacing on this kit, so the fill is plain filler.
step "fill"
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
step "views"
write_stage 7_finish

step "parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_finish.spef

step "stream"
exec $::env(KLAYOUT) -zz -r $flow_dir/stream.py \
  -rd def_file=$build/7_finish.def -rd out_file=$build/7_finish.gds -rd layer_map=$layer_map \
  -rd lef_files=[join [list $tech_lef $cell_lef $sram_lef] ,] \
  -rd gds_files=[join [list $cell_gds $sram_gds] ,] -rd allow_empty=$gds_allow_empty \
  >@ stdout 2>@ stderr
