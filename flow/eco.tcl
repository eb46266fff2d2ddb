# Timing ECO on the routed database, timed with extracted parasitics

set stage eco
source [file dirname [file normalize [info script]]]/common.tcl

set ::clock_tree_built 1
read_stage 6_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

step "parasitics"
read_corner_spefs $build/6_route
report_stage_timing eco_before

# Pins and places before the edits, to find the nets that need new wires
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
proc place_of {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [place_of $inst]
}

# Slew and capacitance were repaired on the global routes. Here the
# resizer has no estimate for the wires of the cells it adds (EST-0027), and
# a repair_design pass built scan_en chains that lost 0.6 ns once routed, so
# only timing is repaired.
step "repair"
global_route -resistance_aware -start_incremental

# The clock trees were balanced on global routes, which misjudge how the
# routed clock wires go round the macro rows. In run trial-j the line
# buffers' and the window's channel A trees arrived about 0.5 ns before the
# other trees once routed and extracted, and an SRAM of line buffer 3 was
# clocked 0.43 ns after some of its capture flops on channel A (-0.29 ns of
# setup). The trees are balanced again here on the extracted wires.
set clock_balance_extracted 1
source $flow_dir/clock_balance.tcl

# The SRAMs' read data pins allow 64 fF at the slow corner. Global routing
# kept some of the long wires to their capture flops under that, and the
# routed wires of run release-b were extracted at up to 75.5 fF. A net whose
# extracted load exceeds eco_macro_cap_max gets a buffer at the macro's pin,
# which then drives the wire. The margin allows for the neighbours' wires
# that this stage routes again (4 fF more was seen). repair_design with a
# margin on these nets alone was tried first and left two of them over the
# limit, since it judged their load at the fast corner.
proc total_capacitance {net corner} {
  sta::redirect_string_begin
  report_net -corner $corner -digits 5 [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text -> low - high]} {
    error "no total capacitance for [get_full_name $net] in: $text"
  }
  return [expr {$high ne "" ? $high : $low}]
}
set macro_buffered {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] -filter "direction == output"] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set load [total_capacitance $net $eco_macro_cap_corner]
  if {$load <= $eco_macro_cap_max} {
    continue
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell $eco_macro_buffer -net $net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name macro_output_buffer
  puts [format "%s: %.1f fF, buffered" [get_full_name $pin] [expr {$load * 1000}]]
  lappend macro_buffered [get_full_name [get_nets -of_objects $pin]]
}
puts "[llength $macro_buffered] macro outputs buffered"

# In run release-e one SRAM address pin was still over its slew limit here
# (0.67 ns of 0.595 at the slow corner), which no earlier repair had seen,
# and release-f signed off another at 0.593 ns. Nets within the margin of a
# limit are repaired too, and checked again once routed and extracted.
# The macro outputs just buffered are left out: the timer still gives their
# pins the load of the old wire, and they would get a second buffer.
source $flow_dir/limit_misses.tcl
repair_limit_misses eco_ $port_buffer $eco_limit_repair_margin_percent $macro_buffered

# Buffer removal crashed the resizer here on a routed database (signal 11 in
# UnbufferMove), so it is left out.
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin

# A repair buffer in front of an SRAM pin, or after an SRAM output, takes the
# pin onto a new net, which gets its own diode.
source $flow_dir/macro_diodes.tcl
macro_diodes eco_diode

# Only new and resized cells move. Everything else is locked for the
# legaliser and released afterwards.
step "placement"
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name] && [dict get $places_before $name] eq [place_of $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose
check_macro_diodes

# A net whose pins changed, or whose cells moved, loses its detailed wires
# and is routed again.
step "changed nets"
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne [place_of $inst]} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "moved cells [dict size $moved], nets to route again $rerouted"
global_route -resistance_aware -end_incremental -congestion_report_file $reports/eco_congestion.rpt

step "detailed route"
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
for {set round 1} {[check_antennas -report_file $reports/eco_antennas.rpt] > 0 && $round <= $antenna_rounds} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
}

# The database is written ahead of extraction, which drops the router's
# patches. The finish stage reads the DEF, which carries no route guides, so
# they are written beside it.
write_stage 6_eco
write_guides $build/6_eco.guide

step "timing"
extract_corners 6_eco
report_stage_timing eco
check_limit_margins $eco_limit_margin_percent
