# Diver-DBN clock trees, with each SRAM clocked beside its capture flops

# The tree builder would put the SRAMs on a macro tree of their own, which
# arrives well before the flops that capture their read data. Their clock
# pins are taken off the net for the build and hung on the register tree
# afterwards.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
    foreach pin {A_CLK B_CLK} {
      [$inst findITerm $pin] disconnect
    }
  }
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance -balance_levels

# Each SRAM gets a buffer of its own beside the leaf buffer of its capture
# flops, on the same parent net, so that it sits at their level of the tree
# without breaking the fanout limit of 8 on that leaf.
# The SRAMs run on the free clock. Where their capture flops sit behind a
# clock gate, the SRAM buffer goes on the net that feeds the topmost gate,
# which clocks the SRAM somewhat ahead of those flops.
proc free_clock_net {net} {
  set free $net
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {[string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      set free $net
    } elseif {[set input [$inst findITerm A]] ne "NULL"} {
      set net [$input getNet]
    } else {
      break
    }
  }
  return $free
}

set captures [dict create]
foreach sram $srams {
  set leaf_nets [dict create]
  foreach iterm [$sram getITerms] {
    if {![string match {B_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "D"} {
        dict lappend captures [$sram getName] [$load getInst]
        set clock_net [[[$load getInst] findITerm CLK] getNet]
        dict incr leaf_nets [$clock_net getName]
      }
    }
  }
  if {[dict size $leaf_nets] == 0} {
    error "no capture flops found for [$sram getName]"
  }
  set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaf_nets] 0]
  set leaf [driver_of [$block findNet $leaf_name]]
  set parent [free_clock_net [[[$leaf getInst] findITerm A] getNet]]

  set name [$sram getName]_clock
  set buffer [odb::dbInst_create $block [[$leaf getInst] getMaster] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  foreach pin {A_CLK B_CLK} {
    [$sram findITerm $pin] connect $net
  }
  lassign [[$sram findITerm B_CLK] getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# The tree builder can leave a root with more loads than the kit's fanout
# limit. Such a net is split by location among new buffers of the same kind.
proc split_clock_net {net} {
  set driver [driver_of $net]
  set master [[$driver getInst] getMaster]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
    }
  }
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {([llength $loads] + $::max_fanout - 1) / $::max_fanout}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name [$net getName]_split_$group
    set buffer [odb::dbInst_create $::block $master ${name}_buffer]
    set branch [odb::dbNet_create $::block $name]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $branch
      incr sum_x $x
      incr sum_y $y
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [driver_of $net] ne "" && [llength [$net getITerms]] - 1 > $max_fanout} {
    puts "clock net [$net getName]: [expr {[llength [$net getITerms]] - 1}] loads split"
    split_clock_net $net
  }
}
global_connect
