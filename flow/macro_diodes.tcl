# Antenna diodes at the SRAMs
#
# The router's antenna check reads a macro's pins from its LEF, not the
# metal and gates inside it, and a driver or diode protects a gate only
# from the metal layer that joins it. Nets into an SRAM, and nets from its
# outputs to the cells that they drive, can so break the ratio limit in the
# GDS while check_antennas passes. Each such gate gets a diode of its own
# beside it, whatever the route, since a new route moves the faults to
# other nets: one beside every SRAM input, and one beside every cell input
# that an SRAM output drives.
#
# macro_diodes adds the diodes that are missing, places them unlegalised
# next to their pin and returns how many it added; the caller legalises and
# connects supplies. check_macro_diodes stops the stage when a pin has no
# diode on its net within diode_max_distance (um), or a net has fewer
# diodes than pins that need one.

# The pins that need a diode: {iterm net} pairs
proc diode_targets {} {
  set targets {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set direction [[$iterm getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        lappend targets [list $iterm $net]
      } elseif {$direction eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne $::diode_cell} {
            lappend targets [list $load $net]
          }
        }
      }
    }
  }
  return $targets
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Diodes on a net with their distance (dbu) to a point
proc net_diodes {net x y} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::diode_cell} {
      lassign [pin_center $iterm] dx dy
      lappend found [list $inst [expr {abs($dx - $x) + abs($dy - $y)}]]
    }
  }
  return [lsort -integer -index 1 $found]
}

# A point outside the macro edge nearest to a macro pin, clear of the halo
proc diode_site {iterm} {
  lassign [pin_center $iterm] x y
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [list $x $y]
  }
  set box [$inst getBBox]
  set clear [ord::microns_to_dbu [expr {$::macro_halo + 1.0}]]
  set sides [list \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clear - [ord::microns_to_dbu 3.78]}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clear}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clear - [ord::microns_to_dbu 1.44]}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clear}] $y]]
  return [lrange [lindex [lsort -integer -index 0 $sides] 0] 1 2]
}

set diode_serial 0

# Targets by net: net name -> {net {iterm ...}}
proc targets_by_net {} {
  set nets {}
  foreach target [diode_targets] {
    lassign $target iterm net
    dict lappend nets [$net getName] $iterm
  }
  return $nets
}

# A pin is served when a diode on its net lies within the distance, and a
# net has at least as many diodes as pins that need one.
proc unserved_pins {net iterms} {
  set limit [ord::microns_to_dbu $::diode_max_distance]
  set missing {}
  set worst 0
  foreach iterm $iterms {
    lassign [pin_center $iterm] x y
    set nearest [lindex [net_diodes $net $x $y] 0 1]
    if {$nearest eq "" || $nearest > $limit} {
      lappend missing $iterm
    } else {
      set worst [expr {max($worst, $nearest)}]
    }
  }
  set count [llength [net_diodes $net 0 0]]
  return [list $missing [expr {max(0, [llength $iterms] - $count)}] $worst]
}

proc add_diode {tag net iterm master} {
  set name "${tag}_[incr ::diode_serial]"
  while {[$::block findInst $name] ne "NULL"} {
    set name "${tag}_[incr ::diode_serial]"
  }
  set diode [odb::dbInst_create $::block $master $name]
  [$diode findITerm A] connect $net
  lassign [diode_site $iterm] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

proc macro_diodes {{tag diode}} {
  set master [[ord::get_db] findMaster $::diode_cell]
  if {$master eq "NULL"} {
    error "no diode cell $::diode_cell"
  }
  set added 0
  set pins 0
  dict for {name iterms} [targets_by_net] {
    set net [$::block findNet $name]
    incr pins [llength $iterms]
    lassign [unserved_pins $net $iterms] missing short
    foreach iterm $missing {
      add_diode $tag $net $iterm $master
      incr added
    }
    # A net short of diodes gets one more beside each pin until it has enough.
    foreach iterm [lrange $iterms 0 [expr {$short - [llength $missing] - 1}]] {
      add_diode $tag $net $iterm $master
      incr added
    }
  }
  puts "macro diodes: $pins pins, $added diodes added"
  return $added
}

proc check_macro_diodes {} {
  set pins 0
  set missing {}
  set short 0
  set worst 0
  dict for {name iterms} [targets_by_net] {
    set net [$::block findNet $name]
    incr pins [llength $iterms]
    lassign [unserved_pins $net $iterms] unserved lacking farthest
    foreach iterm $unserved {
      lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    incr short $lacking
    set worst [expr {max($worst, $farthest)}]
  }
  puts [format "macro diodes: %d pins, %d with a diode within %.1f um (farthest %.2f um), %d short on shared nets" \
    $pins [expr {$pins - [llength $missing]}] $::diode_max_distance [ord::dbu_to_microns $worst] $short]
  if {$pins == 0} {
    error "macro diodes: no SRAM pin found"
  }
  if {[llength $missing] || $short} {
    error "macro diodes: [llength $missing] pins without a diode near, such as [lrange $missing 0 4], and $short diodes short"
  }
}
