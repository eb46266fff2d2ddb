# Scan chains stitched by location, after global placement
#
# execute_dft_plan is not used: it mixes clocks within a chain without
# lockup latches and may end a chain on a synchroniser's first stage.

set block [ord::get_db_block]

# The port a clock pin is driven from, through clock gates and buffers
proc clock_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach name {CLK A} {
      set pin [$inst findITerm $name]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set next [$pin getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

# Registers by clock
set domains [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {$source ni [list $scan_core_clock $scan_apb_clock]} {
    error "scan register [$inst getName] is clocked from '$source'"
  }
  dict lappend domains $source $inst
  dict set domain_of [$inst getName] $source
}

# A register is a synchroniser's first stage when its D comes straight from
# a register of the other clock, or from a tie cell while its reset comes
# from a port (the reset synchronisers). None of them may end a chain,
# because the scan output would then carry a metastable value.
proc first_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return 0
  }
  set source [$driver getInst]
  set name [[$source getMaster] getName]
  if {[$source findITerm SCD] ne "NULL"} {
    return [expr {[dict get $::domain_of [$source getName]] ne [dict get $::domain_of [$inst getName]]}]
  }
  if {[string match sg13g2_tie* $name]} {
    set reset [[$inst findITerm RESET_B] getNet]
    return [expr {$reset ne "NULL" && [llength [$reset getBTerms]] > 0}]
  }
  return 0
}

# A register without a functional reset has RESET_B tied high. It must not
# end a chain either, because its scan output is unknown until the first
# clock after reset.
proc has_reset {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return [expr {[llength [$net getBTerms]] > 0}]
  }
  return [expr {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

proc chain_end {inst} {
  return [expr {[has_reset $inst] && ![first_stage $inst]}]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order within a chain: up the west half of its stripe in bands of a few
# rows, and down the east half, so that both ends lie near the south edge
# where the scan pins are.
proc chain_order {insts} {
  set band [ord::microns_to_dbu 20]
  set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [location $inst] 0]}]]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {increasing decreasing} {
    set keyed {}
    foreach item $part {
      lassign [location [lindex $item 0]] x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list [lindex $item 0] $row $along]
    }
    set keyed [lsort -integer -index 2 $keyed]
    foreach item [lsort -$direction -integer -index 1 $keyed] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# Chains 0 to 6 split the core clock's registers into stripes of equal
# count from west to east. Chain 7 holds the APB clock's registers.
set chains [dict create]
set core_registers [lsort -integer -index 1 \
  [lmap inst [dict get $domains $scan_core_clock] {list $inst [lindex [location $inst] 0]}]]
set core_chains [expr {$scan_chains - 1}]
set count [llength $core_registers]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  dict set chains $chain [chain_order [lmap item [lrange $core_registers $first $last] {lindex $item 0}]]
}
dict set chains $scan_apb_chain [chain_order [dict get $domains $scan_apb_clock]]

# A stripe may hold no register that can end a chain. It then takes the
# nearest such register from another core chain that has more than one.
proc eligible_ends {order} {
  return [lmap inst $order {expr {[chain_end $inst] ? $inst : [continue]}}]
}

for {set chain 0} {$chain < $core_chains} {incr chain} {
  set order [dict get $chains $chain]
  if {[llength [eligible_ends $order]] > 0} {
    continue
  }
  lassign [location [lindex $order end]] end_x end_y
  set best ""
  for {set other 0} {$other < $core_chains} {incr other} {
    set candidates [eligible_ends [dict get $chains $other]]
    if {$other == $chain || [llength $candidates] < 2} {
      continue
    }
    foreach inst $candidates {
      lassign [location $inst] x y
      set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $inst $other $distance]
      }
    }
  }
  if {$best eq ""} {
    error "no chain can lend chain $chain a register with a reset to end on"
  }
  lassign $best inst other
  set other_order [dict get $chains $other]
  dict set chains $other [lreplace $other_order [lsearch -exact $other_order $inst] [lsearch -exact $other_order $inst]]
  dict set chains $chain [concat $order [list $inst]]
  puts "chain $chain ends on [$inst getName], taken from chain $other"
}

# Stitching
set scan_enable [$block findNet scan_en]
set report [open $reports/scan_chains.txt w]
dict for {chain order} $chains {
  set last_index [expr {[llength $order] - 1}]
  for {set index $last_index} {$index >= 0 && ![chain_end [lindex $order $index]]} {incr index -1} {}
  if {$index < 0} {
    error "chain $chain holds no register with a reset that may end it"
  }
  if {$index != $last_index} {
    set keep [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $keep]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # The RTL ties the scan output low until now.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  foreach iterm [$old getITerms] {
    set tie [$iterm getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$tie getName], not a tie cell"
    }
    odb::dbInst_destroy $tie
  }
  $port connect $previous
  odb::dbNet_destroy $old

  puts $report "chain $chain clock [dict get $domain_of [[lindex $order 0] getName]] length [llength $order]\
    first [[lindex $order 0] getName] last [[lindex $order end] getName]"
}
close $report
puts [exec cat $reports/scan_chains.txt]
