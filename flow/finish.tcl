# Fill, final views, parasitics and the GDS stream

set stage finish
source [file dirname [file normalize [info script]]]/common.tcl

# The database is read back from its DEF. On the floorplan of release 1.1
# filler_placement looped for ever inside the instance name table of the
# stored database (from the placement stage on), while the same design read
# from DEF fills in a second.
set ::clock_tree_built 1
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $build/6_eco.def

# The route guides go with the database, because a later ECO's detailed
# routing may rip up and route again only the nets that have them. Without
# them the kit-update ECO of run release-e could move only the nets that it
# had changed, and stalled at 342 violations after 11 iterations.
read_guides $build/6_eco.guide
set unguided {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "[llength $unguided] routed nets have no route guide, such as [lrange $unguided 0 4]"
}
read_constraints
set_propagated_clock [all_clocks]

# DEF carries no global connection rules, so the power grid stage's are
# given again for the fill and the pins that came after it.
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDD!$} -power
add_global_connection -net $power_net -inst_pattern .* -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^VSS!$} -ground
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
extract_corners 7_finish
report_stage_timing finish

step "stream"
exec $::env(KLAYOUT) -zz -r $flow_dir/stream.py \
  -rd def_file=$build/7_finish.def -rd out_file=$build/7_finish.gds -rd layer_map=$layer_map \
  -rd lef_files=[join [list $tech_lef $cell_lef $sram_lef] ,] \
  -rd gds_files=[join [list $cell_gds $sram_gds] ,] -rd allow_empty=$gds_allow_empty \
  >@ stdout 2>@ stderr
