# Placement: port registers, global placement at both corners, scan chains, repair, legalisation

set stage place
source [file dirname [file normalize [info script]]]/common.tcl

read_stage 3_pdn
set block [ord::get_db_block]

# Port registers
step "port registers"

# Each register goes to the nearest free sites of a row within 60 um of its
# pin, up to 200 um along the row. Hard blockages and sites taken by earlier
# registers are skipped, and the detailed placer settles the rest.
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    lappend hard_blockages [$blockage getBBox]
  }
}
set occupied [dict create]

proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set reach_y [ord::microns_to_dbu 60]
  set reach_x [ord::microns_to_dbu 200]
  set best ""
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set dy [expr {abs([$box yMin] - $y)}]
    if {$dy > $reach_y} {
      continue
    }
    set spans [expr {[dict exists $::occupied [$row getName]] ? [dict get $::occupied [$row getName]] : {}}]
    foreach blockage $::hard_blockages {
      if {[$blockage yMin] < [$box yMax] && [$blockage yMax] > [$box yMin]} {
        lappend spans [list [$blockage xMin] [$blockage xMax]]
      }
    }
    set site [[$row getSite] getWidth]
    set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 2 * $reach_x / $site} {incr step} {
      set left [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach span $spans {
        if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
          set free 0
          break
        }
      }
      if {$free} {
        set cost [expr {abs($left - $x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $left]
        }
        break
      }
    }
  }
  if {$best eq ""} {
    error "no free site near [$inst getName]"
  }
  lassign $best cost row left
  dict lappend ::occupied [$row getName] [list $left [expr {$left + $width}]]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
}

# Registers whose D is a port or whose Q drives one, held in place through
# global placement
set port_registers {}
foreach bterm [$block getBTerms] {
  if {![matches_any [$bterm getName] $port_register_patterns]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[$inst findITerm SCD] ne "NULL" && $pin in {D Q} && $inst ni $port_registers} {
      lappend port_registers $inst
      place_near $inst $x $y
    }
  }
}
puts "[llength $port_registers] port registers placed at their pins"

# The input port's issue state and counters feed in_ready together with the
# skid, so they go beside the in_* pins too. Left to the placer, they went to
# the logic region and the ready path crossed the macro rows three times.
set pins_x 0
set pins_y 0
set pins 0
foreach bterm [$block getBTerms] {
  if {[string match in_* [$bterm getName]]} {
    lassign [$bterm getFirstPinLocation] found x y
    incr pins_x $x
    incr pins_y $y
    incr pins
  }
}
# The tie cells of these registers carry their names too, so only cells
# with a clock pin are held.
set held 0
foreach inst [$block getInsts] {
  if {[matches_any [$inst getName] $in_port_held_cells] && [$inst findITerm CLK] ne "NULL"} {
    place_near $inst [expr {$pins_x / $pins}] [expr {$pins_y / $pins}]
    lappend port_registers $inst
    incr held
  }
}
if {$held == 0} {
  error "no register matches in_port_held_cells"
}
puts "$held input port registers placed beside the in_* pins"

# Global placement, timed at both corners
step "global placement"
global_placement -timing_driven -routability_driven -density $place_density

# The channel blockages only pace the global placer. The detailed placer
# stalls on part-density blockages, so they go now.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Tie cells. Every tied pin came with a tie cell of its own, which global
# placement has put beside it. Pins are now split by location into groups
# of up to max_fanout, and each group shares one tie cell at its centre.
step "tie cells"

proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves along the wider spread, each a whole number of groups, until a group
# has at most max_fanout pins within tie_span of each other. A tie cell is
# weak, and eight SRAM pins 450 um apart broke their slew limit at the fast
# corner.
proc split_groups {loads} {
  set count [llength $loads]
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set span [ord::microns_to_dbu $::tie_span]
  if {$count <= $::max_fanout && $width <= $span && $height <= $span} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  if {$count <= $::max_fanout} {
    set split [expr {$count / 2}]
  } else {
    set groups [expr {($count + $::max_fanout - 1) / $::max_fanout}]
    set split [expr {($groups / 2) * $::max_fanout}]
  }
  return [concat [split_groups [lrange $sorted 0 [expr {$split - 1}]]] [split_groups [lrange $sorted $split end]]]
}

proc share_ties {master_name} {
  set loads {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    set output [tie_output $inst]
    set net [$output getNet]
    set pins [lsearch -all -inline -not -exact [$net getITerms] $output]
    if {[llength [$net getBTerms]] > 0 || [llength $pins] != 1} {
      continue
    }
    lappend loads [list [lindex $pins 0] {*}[centre [[lindex $pins 0] getInst]] $inst]
  }
  set groups [split_groups $loads]
  foreach group $groups {
    set keep [lindex $group 0 3]
    set net [[tie_output $keep] getNet]
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load pin x y tie
      incr sum_x $x
      incr sum_y $y
      if {$tie eq $keep} {
        continue
      }
      set old_net [$pin getNet]
      $pin disconnect
      $pin connect $net
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
    set master [$keep getMaster]
    set x [expr {$sum_x / [llength $group] - [$master getWidth] / 2}]
    set y [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
    $keep setLocation $x $y
    $keep setPlacementStatus PLACED
  }
  return [list [llength $loads] [llength $groups]]
}

set instances_before [llength [$block getInsts]]
foreach tie [list $tie_high $tie_low] {
  lassign [share_ties [lindex $tie 0]] pins ties
  puts "[lindex $tie 0]: $pins tied pins on $ties tie cells"
}
puts "instances $instances_before before sharing tie cells, [llength [$block getInsts]] after"

step "scan chains"
source $flow_dir/scan.tcl

# Ports and electrical repair
step "repair"
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports skips inputs under case analysis, which get theirs here.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || [llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] eq [[ord::get_db] findMaster $port_buffer]} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] -buffer_cell $port_buffer \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
}
repair_design

# Legalisation
step "detailed placement"
foreach inst $port_registers {
  $inst setPlacementStatus PLACED
}
detailed_placement
optimize_mirroring
check_placement -verbose

# Checks
step "checks"
source $flow_dir/checks.tcl

# Timing
step "timing"
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/place_timing.txt
report_tns -max -digits 3 >> $reports/place_timing.txt
report_worst_slack -min -digits 3 >> $reports/place_timing.txt
foreach corner [dict keys $corner_libs] {
  set fp [open $reports/place_timing.txt a]
  puts $fp "corner $corner"
  close $fp
  report_checks -path_delay min_max -scenes $corner -format slack_only >> $reports/place_timing.txt
}
puts [exec cat $reports/place_timing.txt]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_design_area

write_stage 4_place
