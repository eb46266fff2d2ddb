# Checks that stop the flow: constraints, endpoints, macros, supplies

set failures {}
set fp [open $reports/place_checks.txt w]

# Constraints that match nothing, as the SDC reader reported them
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $sdc_messages]
puts $fp "unmatched_constraints [llength $unmatched]"
foreach line $unmatched {
  puts $fp "  $line"
}
if {[llength $unmatched] > 0} {
  lappend failures "[llength $unmatched] constraints match nothing"
}

# Unconstrained endpoints
source $flow_dir/endpoints.tcl
if {[catch {count_unconstrained_endpoints} endpoints]} {
  puts $fp "unconstrained_endpoints unknown: $endpoints"
  lappend failures "unconstrained endpoints not counted: $endpoints"
} else {
  puts $fp "unconstrained_endpoints $endpoints"
  if {$endpoints > 0} {
    lappend failures "$endpoints unconstrained endpoints"
  }
}

# Macros: placed and fixed, inside the core, on the manufacturing grid,
# apart from each other
set grid [expr {round(0.005 * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set problems {}
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "status [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid || [$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "overlaps [$other getName]"
    }
  }
  lappend macros $inst
  puts $fp "macro $name [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [expr {$problems eq {} ? "legal" : [join $problems {, }]}]"
  if {$problems ne {}} {
    lappend failures "macro $name: [join $problems {, }]"
  }
}

# Supplies: every supply pin on a net of its kind, and a connected grid
global_connect
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 20} {
        puts $fp "  unconnected [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
puts $fp "unconnected_supply_pins $loose"
if {$loose > 0} {
  lappend failures "$loose supply pins unconnected"
}
foreach net [list $power_net $ground_net] {
  if {[catch {check_power_grid -net $net -error_file $reports/power_grid_$net.rpt} message]} {
    lappend failures "power grid $net: $message"
  }
}

puts $fp "failures [llength $failures]"
close $fp
puts [exec cat $reports/place_checks.txt]
if {$failures ne {}} {
  write_db $build/4_place_failed.odb
  error "place checks failed: [join $failures {; }]"
}
