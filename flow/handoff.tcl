# Hand-off views of the finished block: the SDC of one mode (MODE set), or the timing view of one corner (CORNER set)

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$::env(DESIGN)/setup.tcl
set build $::env(BUILD)
set handoff $::env(HANDOFF)
set ::clock_tree_built 1

# Mode constraints, written out flat so that they no longer source the
# sign-off tool's helper
if {[info exists ::env(MODE)]} {
  foreach lib [dict get $corner_libs slow] {
    read_liberty $lib
  }
  read_db $build/7_finish.odb
  read_sdc constraints/${design}_$::env(MODE).sdc
  write_sdc -no_timestamp $handoff/${design}_$::env(MODE).sdc
  exit
}

# Timing view of one corner. Each corner gets a session of its own, because
# with several loaded the fast view takes the slow clock-to-output.
set corner $::env(CORNER)
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $build/7_finish.odb
read_spef $build/7_finish_$corner.spef

# write_timing_model counts an input's driving cell into every arc, so the
# view is written from the functional constraints without them.
set source [open $handoff/${design}_func.sdc]
set model_sdc $handoff/${design}_timing_model.sdc
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $model_sdc
write_timing_model -library_name ${design}_$corner $handoff/${design}_$corner.lib

file copy -force $build/7_finish_$corner.spef $handoff/${design}_$corner.spef

if {$corner eq "slow"} {
  write_abstract_lef $handoff/$design.lef
}
