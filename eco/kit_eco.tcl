# Kit update ECO on the signed-off database: banned cells replaced, timing repaired on the updated kit

set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/settings.tcl

# Sign-off proves the final netlist equal to the synthesized one, which it
# reads with the updated Liberty. Its copy here names each banned cell's
# replacement, a cell of the same function and pins.
file mkdir $::env(BUILD)
set fp [open $::env(SYNTH)]
set synth [read $fp]
close $fp
dict for {banned replacement} $kit_replacements {
  regsub -all "\\m$banned\\M" $synth $replacement synth
}
set fp [open $::env(BUILD)/1_synth.v w]
puts -nonewline $fp $synth
close $fp

# The banned cells are swapped before any Liberty is read: the updated kit
# has none for them, and the timer's swap callback crashes on a cell without
# one.
read_db $::env(START)
set block [ord::get_db_block]

# Start state
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  return [lsort $pins]
}

proc place_of {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [place_of $inst]
}

# Every change is recorded with its cause, for the instance report.
set changes [open $::env(BUILD)/kit_eco_changes.tsv w]
set recorded [dict create]
proc record_new {cause} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::places_before $name] && ![dict exists $::recorded $name]} {
      puts $::changes "added\t$cause\t$name\t[[$inst getMaster] getName]"
      dict set ::recorded $name 1
    }
  }
}

set replaced 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $kit_replacements $master]} {
    set replacement [dict get $kit_replacements $master]
    $inst swapMaster [[ord::get_db] findMaster $replacement]
    puts $changes "replaced\t$master\t[$inst getName]\t$replacement"
    incr replaced
  }
}
puts "replaced $replaced banned cells"

# The updated kit stands in for the installed platform, so that common.tcl
# reads its Liberty, wire RC and extraction rules. The stage is finish, so
# that the fill settings are read too.
set stage finish
set ::env(FLOW_HOME) [file normalize $::env(KIT_UPDATE)/flow]
source $eco_dir/../flow/common.tcl
source $eco_dir/../flow/limit_misses.tcl
source $eco_dir/size_paths.tcl
source $::env(KIT_UPDATE)/dont_use.tcl
set ::clock_tree_built 1

step "fill"
remove_fillers

# Parasitics from the updated rules, extracted by the timing session before
# this one. Extraction here would drop the router's patches ahead of the
# write.
read_corner_spefs $build/before
set_propagated_clock [all_clocks]
report_stage_timing kit_eco_before

# The resizer sees these misses on the extracted parasitics but sizes its
# fix on its own wire estimate (EST-0027), which reads a long net short, and
# then leaves it as it was. Each net over a slew or capacitance limit, or
# within the margin of one, is repaired by the stage's own step instead: a
# buffer beside a macro's pin, whose own limit is the tight one, or else a
# larger driver timed on the extracted wires, or a buffer beside the driver.
# Incremental global routing starts ahead of the first edit, or it never
# routes the nets that the edit makes.
step "slew and capacitance"
global_route -resistance_aware -start_incremental
foreach cause [repair_limit_misses kit_ $port_buffer $kit_limit_repair_margin_percent] {
  record_new $cause
}

# The resizer has no wire estimate for the cells that it adds (EST-0027),
# so new nets count as short until they are extracted after routing.
# repair_design is left out here: on a routed database it sizes its fixes
# on wire-load estimates (EST-0027), and in run release-c it put a
# sg13g2_buf_2 beside the sg13g2_buf_8 that drives a 913 um net to two SRAM
# address pins, where sign-off then read 1.07 ns of slew. Leaving out only
# its long-wire repair gave the same buffer. The stage's own step above
# mends the slew and capacitance misses.
# Setup is repaired by sizing alone, timed on the extracted wires
# (eco/size_paths.tcl). repair_timing -setup is left out: in run release-f
# it made only 11 pin swaps, after which the timer read +0.245 ns where the
# routed result was -0.015 ns, and sizing after it saw nothing left to do.
step "repair"
size_worst_paths $kit_setup_margin $kit_sizing_changes
repair_timing -hold -hold_margin $kit_hold_margin
record_new hold

# A repair buffer in front of an SRAM pin, or after an SRAM output, takes the
# pin onto a new net, which gets its own diode.
source $flow_dir/macro_diodes.tcl
macro_diodes kit_diode
record_new diode

# Resized and removed cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name]} {
    set before [lindex [dict get $places_before $name] 0]
    set master [[$inst getMaster] getName]
    if {$master ne $before && !([dict exists $kit_replacements $before] && [dict get $kit_replacements $before] eq $master)} {
      puts $changes "resized\t$before\t$name\t$master"
    }
  }
}
foreach name [dict keys $places_before] {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER* $name]} {
    puts $changes "removed\t[lindex [dict get $places_before $name] 0]\t$name\t-"
  }
}

# Only new, replaced and resized cells move. Everything else is locked for
# the legaliser and released afterwards.
step "placement"
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
      && [dict get $places_before $name] eq [place_of $inst]} {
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

# A net whose pins changed, or whose cells moved or changed master, loses its
# detailed wires and is routed again.
step "changed nets"
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne [place_of $inst]} {
    dict set moved $name 1
    if {[dict exists $places_before $name] && [lrange [dict get $places_before $name] 1 end] ne [lrange [place_of $inst] 1 end]} {
      puts $changes "moved\t-\t$name\t[[$inst getMaster] getName]"
    }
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
  if {$changed} {
    puts $changes "rerouted\t-\t$name\t-"
    incr rerouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "changed cells [dict size $moved], nets to route again $rerouted"
global_route -resistance_aware -end_incremental -congestion_report_file $reports/kit_eco_congestion.rpt

step "detailed route"
detailed_route -output_drc $reports/kit_eco_drc.rpt -verbose 1
for {set round 1} {[check_antennas -report_file $reports/kit_eco_antennas.rpt] > 0 && $round <= $antenna_rounds} {incr round} {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $reports/kit_eco_drc.rpt -verbose 1
}
record_new antenna
close $changes

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets have no wires, such as [lrange $unrouted 0 4]"
}

# Decap cells break Metal1 spacing on this kit, so the fill is plain filler.
step "fill again"
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
step "views"
write_stage 7_finish

step "parasitics"
extract_corners 7_finish
# The typical corner takes the nominal extraction.
file copy -force $build/7_finish.spef $build/7_finish_typ.spef
report_stage_timing kit_eco
check_limit_margins $kit_limit_margin_percent

step "stream"
exec $::env(KLAYOUT) -zz -r $flow_dir/stream.py \
  -rd def_file=$build/7_finish.def -rd out_file=$build/7_finish.gds -rd layer_map=$layer_map \
  -rd lef_files=[join [list $tech_lef $cell_lef $sram_lef] ,] \
  -rd gds_files=[join [list $cell_gds $sram_gds] ,] -rd allow_empty=$gds_allow_empty \
  >@ stdout 2>@ stderr
