# Global and detailed routing on Metal2 to Metal5

set stage route
source [file dirname [file normalize [info script]]]/common.tcl

set ::clock_tree_built 1
read_stage 5_cts
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

step "global route"
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -resistance_aware -congestion_report_file $reports/route_congestion.rpt -verbose

# Placement estimates miss the long wires to and between the SRAM rows, so
# slew and capacitance are repaired again on the global routes.
step "timing repair"
estimate_parasitics -global_routing
global_route -resistance_aware -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

# Hold repair puts weak delay cells in front of the SRAMs, whose inputs allow
# less slew than the cells, and routing adds to the wire. The second pass
# keeps a margin for that.
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

step "SRAM diodes"
source $flow_dir/macro_diodes.tcl
macro_diodes
detailed_placement
# Legalisation can take a diode out of reach of its pin: such a pin gets
# another.
if {[macro_diodes]} {
  detailed_placement
}
global_connect
check_placement -verbose
check_macro_diodes
global_route -resistance_aware -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt

step "antennas"
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

step "detailed route"
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Global routing's antenna repair does not see the final wires, and each
# further round costs another pass of the detailed router on the nets that
# it touched.
step "antennas after routing"
for {set round 1} {[check_antennas -report_file $reports/route_antennas.rpt] > 0 && $round <= $antenna_rounds} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}

# The database is written ahead of extraction, which drops the router's
# patches.
write_stage 6_route

step "timing"
extract_corners 6_route
report_stage_timing route
