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
  set parent [[[$leaf getInst] findITerm A] getNet]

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
global_connect
