# Gate sizing on the worst setup paths, timed with the extracted parasitics
#
# repair_timing sizes on its own wire estimate, which a routed database read
# with SPEF does not have (EST-0027): in the kit-update ECO of run release-f
# it only swapped pins, and the worst path ended 0.090 ns worse after routing
# than before the ECO. Here each candidate is timed by the
# timer on the extracted wires. A cell on the worst path takes the next larger
# drive of the same cell where that raises the worst slack and breaks no slew
# or capacitance limit; otherwise the change is taken back. The new drives
# have larger outlines, so the caller legalizes and routes the changed nets.

# larger_drives is the one of flow/limit_misses.tcl, which the caller sources first.

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# The instances that drive the worst setup path's data, with their cells,
# read from the timer's report: name master name master ...
proc worst_path_cells {} {
  utl::redirectStringBegin
  report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack -format full
  set report [utl::redirectStringEnd]
  set cells [dict create]
  set data 0
  foreach line [split $report "\n"] {
    if {[string match "Startpoint:*" $line]} {
      if {$data} {
        break
      }
      set data 1
      continue
    }
    if {[string match "*data arrival time*" $line]} {
      break
    }
    if {[regexp {\s[v^] (\S+)/(\S+) \((\S+)\)$} $line -> inst pin master] && ![dict exists $cells $inst]} {
      dict set cells $inst $master
    }
  }
  if {[dict size $cells] == 0} {
    error "no worst path found in the timing report"
  }
  return $cells
}

# Sizes cells on the worst path until the worst setup slack reaches target,
# no cell on it can be sized up with a gain, or max_changes cells have
# changed. Returns the names of the sized instances.
proc size_worst_paths {target max_changes} {
  set sized {}
  set violations [limit_violations]
  set slack [worst_slack -max]
  puts [format "sizing: worst setup slack %.3f ns, target %.3f ns" $slack $target]
  while {$slack < $target && [llength $sized] < $max_changes} {
    set best ""
    set best_slack $slack
    foreach {name master} [worst_path_cells] {
      set inst [get_cells $name]
      set db_inst [[ord::get_db_block] findInst $name]
      if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock] || [$db_inst isFixed]} {
        continue
      }
      foreach candidate [lrange [larger_drives $master] 0 1] {
        replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
        set trial [worst_slack -max]
        if {$trial > $best_slack + 0.001 && [limit_violations] <= $violations} {
          set best [list $inst $name $master $candidate]
          set best_slack $trial
        }
        replace_cell $inst [lindex [get_lib_cells */$master] 0]
      }
    }
    if {$best eq ""} {
      puts "sizing: no larger drive on the worst path raises the slack"
      break
    }
    lassign $best inst name master candidate
    replace_cell $inst [lindex [get_lib_cells */$candidate] 0]
    set slack [worst_slack -max]
    lappend sized $name
    puts [format "sizing: %s %s -> %s, worst setup slack %.3f ns" $name $master $candidate $slack]
  }
  return [lsort -unique $sized]
}
