# Placement: port registers, global placement at both corners, scan chains, repair, legalisation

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
