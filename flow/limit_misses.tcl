# Repair of nets at or near a slew or capacitance limit on a routed database

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set unit [$::block getDbUnitsPerMicron]
  return [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]]
}

# Pins within margin_percent of their slew or capacitance limit at any loaded
# corner, by the parasitics that the timer holds, for the whole design or for
# the given nets. Returns the misses, one {net kind corner pin value limit}
# for each pin and corner, and the worst {ratio pin value limit corner} of
# each kind.
proc limit_margins {margin_percent {nets {}}} {
  set keep [expr {1.0 - $margin_percent / 100.0}]
  set scopes [list {}]
  if {[llength $nets]} {
    set scopes [lmap net $nets {list -net $net}]
  }
  set misses {}
  set worst [dict create]
  foreach corner [dict keys $::capacitance_factors] {
    foreach kind {slew capacitance} {
      foreach scope $scopes {
        sta::redirect_string_begin
        report_check_types -max_$kind -corner $corner -max_count 10000000 -digits 5 -no_line_splits {*}$scope
        set text [sta::redirect_string_end]
        foreach line [split $text "\n"] {
          if {![regexp {^(\S+)\s+(\S+)\s+(\S+)\s+\S+ \((MET|VIOLATED)\)$} $line -> name limit value] || $limit <= 0} {
            continue
          }
          set ratio [expr {$value / $limit}]
          if {![dict exists $worst $kind] || $ratio > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $ratio $name $value $limit $corner]
          }
          if {$ratio > $keep} {
            lappend misses [list [get_nets -of_objects [get_pins $name]] $kind $corner $name $value $limit]
          }
        }
      }
    }
  }
  return [list $misses $worst]
}

# The pins of the given nets within margin_percent of a limit
proc limit_pins {margin_percent nets} {
  if {[llength $nets] == 0} {
    return {}
  }
  lassign [limit_margins $margin_percent $nets] misses
  return [lsort -unique [lmap miss $misses {lindex $miss 3}]]
}

# Slew in ns, capacitance in fF
proc limit_figure {kind value} {
  if {$kind eq "slew"} {
    return [format "%.4f ns" $value]
  }
  return [format "%.2f fF" [expr {$value * 1000}]]
}

proc limit_miss_text {miss} {
  lassign $miss net kind corner pin value limit
  return [format "%s: %s %s at %s, limit %s, %s (%.1f%% of the limit)" [get_full_name $net] $kind \
    [limit_figure $kind $value] $pin [limit_figure $kind $limit] $corner [expr {100.0 * $value / $limit}]]
}

# The larger drives of a cell, smallest first: sg13g2_buf_4 gives
# sg13g2_buf_8 and sg13g2_buf_16, without the cells that the flow may not use.
proc larger_drives {master} {
  if {![regexp {^(.+)_([0-9]+)$} $master -> base drive]} {
    return {}
  }
  set drives [dict create]
  foreach cell [get_lib_cells -quiet */${base}_*] {
    set name [get_name $cell]
    if {[regexp "^[string map {. \\.} $base]_(\[0-9\]+)\$" $name -> size] && $size > $drive
        && $name ni $::dont_use_cells} {
      dict set drives $size $name
    }
  }
  return [lmap size [lsort -integer [dict keys $drives]] {dict get $drives $size}]
}

# Each net with a pin within margin_percent of a slew or capacitance limit,
# by the extracted parasitics at any loaded corner, is repaired:
# - macro input pins get a buffer beside them, which takes their tight limit
#   off the long wire;
# - otherwise the driver takes the smallest larger drive with which the
#   timer, on the same extracted wires, finds the net clear of the margin
#   and no pin of the driver's own inputs newly inside it;
# - otherwise the net gets a buffer beside its driver.
# Nets named in changed were edited after their parasitics were read, and
# their figures no longer hold, so they are left out. The causes of the
# buffers are returned, one for each.
proc repair_limit_misses {prefix master margin_percent {changed {}}} {
  lassign [limit_margins $margin_percent] found
  set misses {}
  set near [dict create]
  foreach miss $found {
    if {[get_full_name [lindex $miss 0]] ni $changed} {
      lappend misses $miss
      dict lappend near [lindex $miss 0] $miss
    }
  }
  puts "[dict size $near] nets within $margin_percent% of a slew or capacitance limit"
  foreach miss $misses {
    puts "  [limit_miss_text $miss]"
  }

  set resized 0
  set causes {}
  dict for {net net_misses} $near {
    set cause [lindex $net_misses 0 1]
    set macro_pins {}
    foreach miss $net_misses {
      set pin [get_pins [lindex $miss 3]]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
        lappend macro_pins $pin
      }
    }
    if {[llength $macro_pins]} {
      insert_buffer -buffer_cell $master -buffer_name ${prefix}${cause}_ -net_name ${prefix}${cause}_net_ \
        -location [pin_location [sta::sta_to_db_pin [lindex $macro_pins 0]]] -load_pins [lsort -unique $macro_pins]
      lappend causes $cause
      continue
    }

    set driver_pin [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    set driver ""
    if {$driver_pin ne ""} {
      set driver [sta::sta_to_db_pin $driver_pin]
    }
    if {$driver ne "" && ![[[$driver getInst] getMaster] isBlock] && ![[$driver getInst] isFixed]} {
      set cell [get_cells -of_objects $driver_pin]
      set before [[[$driver getInst] getMaster] getName]
      set inputs [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
      set held [limit_pins $margin_percent $inputs]
      set sized ""
      foreach candidate [larger_drives $before] {
        replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
        if {[llength [limit_pins $margin_percent [list $net]]] == 0
            && [llength [lsort -unique [concat $held [limit_pins $margin_percent $inputs]]]] == [llength $held]} {
          set sized $candidate
          break
        }
      }
      if {$sized ne ""} {
        puts "[get_full_name $cell]: $before -> $sized"
        incr resized
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */$before] 0]
    }

    # A net from a port has no driving pin, so its buffer goes beside the first pin that misses.
    set place $driver
    if {$place eq ""} {
      set place [sta::sta_to_db_pin [get_pins [lindex $net_misses 0 3]]]
    }
    insert_buffer -buffer_cell $master -buffer_name ${prefix}${cause}_ -net_name ${prefix}${cause}_net_ \
      -location [pin_location $place] -net $net
    lappend causes $cause
  }
  puts "$resized drivers sized up, [llength $causes] buffers added for a slew or capacitance margin"
  return $causes
}

# The stage stops while any pin is still within margin_percent of its slew
# or capacitance limit, by the parasitics just extracted. The limits are
# those that sign-off judges, the Liberty's and the SDC's: the flow's own
# design-wide slew limit (max_slew, read with the constraints) guides repair
# only, and is lifted for the check. In the first start of run release-h
# the check stopped the timing ECO on a net at 0.78 ns, 97.5% of that
# 0.8 ns limit; on run release-g's database the lifted check gives
# sign-off's worst slew pin and figure.
proc check_limit_margins {margin_percent} {
  set_max_transition 1000 [current_design]
  lassign [limit_margins $margin_percent] misses worst
  set_max_transition $::max_slew [current_design]
  dict for {kind found} $worst {
    lassign $found ratio pin value limit corner
    puts [format "worst %s: %s at %s, limit %s, %s (%.1f%% inside)" $kind [limit_figure $kind $value] $pin \
      [limit_figure $kind $limit] $corner [expr {100.0 * (1.0 - $ratio)}]]
  }
  if {[llength $misses]} {
    foreach miss $misses {
      puts "  [limit_miss_text $miss]"
    }
    set nets [lsort -unique [lmap miss $misses {get_full_name [lindex $miss 0]}]]
    error "nets within $margin_percent% of a slew or capacitance limit after repair ([llength $nets]): [join [lrange $nets 0 9] {, }]"
  }
  puts "no net within $margin_percent% of a slew or capacitance limit"
}
