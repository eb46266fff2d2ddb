# Libraries, corners and stage I/O shared by the OpenROAD stages

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$::env(DESIGN)/setup.tcl

# A stage reads its own settings and those of the stages before it.
foreach name {floorplan pdn place cts route eco finish} {
  source $flow_dir/$::env(DESIGN)/settings/$name.tcl
  if {$name eq $stage} {
    break
  }
}

set build $::env(BUILD)
set reports $build/reports
set sdc_file $::env(SDC)
file mkdir $reports
set_thread_count $::env(THREADS)

# Both corners are loaded in every session, so that repair sees setup at
# the slow corner and hold at the fast one together.
define_corners {*}[dict keys $corner_libs]
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
}

proc read_stage {name} {
  read_db $::build/$name.odb
  read_constraints
}

# The SDC counts port budgets from the mean clock arrival, so it is read
# again whenever the clock network changes.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::sdc_file
  set ::sdc_messages [utl::teeStringEnd]

  # The kit allows 2.5 ns of slew, at which repair_design leaves high-fanout
  # nets such as scan_en on long chains of its smallest buffer. A tighter
  # limit in the flow alone makes it build proper trees.
  set_max_transition $::max_slew [current_design]
  set_timing_derate -early [expr {1.0 - $::derate}] -cell_delay
  set_timing_derate -late [expr {1.0 + $::derate}] -cell_delay
  set_timing_derate -early [expr {1.0 - $::derate}] -net_delay
  set_timing_derate -late [expr {1.0 + $::derate}] -net_delay
  source $::platform_dir/setRC.tcl
  corner_wire_rc
  set_routing_layers -signal $::min_route_layer-$::max_route_layer \
    -clock $::min_route_layer-$::max_route_layer
  set_dont_use $::dont_use_cells
}

# The platform's wire and layer capacitances, scaled for each corner
proc corner_wire_rc {} {
  set fp [open $::platform_dir/setRC.tcl]
  set lines [split [read $fp] "\n"]
  close $fp
  set scaled 0
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      dict for {corner factor} $::capacitance_factors {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
      }
      incr scaled
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      dict for {corner factor} $::capacitance_factors {
        set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $factor}]
      }
      incr scaled
    }
  }
  if {$scaled != 7} {
    error "expected 7 wire and layer capacitances in setRC.tcl, read $scaled"
  }
}

# The SDC takes the port budgets from a register near the mean clock
# arrival, chosen when it is read (at_mean_arrival), so it is read again once
# the extracted parasitics are in. Read ahead of them, it chose by arrivals
# without wires: in run release-h the kit-update ECO counted the input
# budgets from a register at 3.58 ns at the slow corner while sign-off,
# which reads its SDC after its parasitics, chose one at 3.78 ns, and setup
# from out_ready failed sign-off by 0.048 ns where the ECO read +0.15 ns.
# On the release kit's final database of that run, reading the SDC again
# moved that path from +0.28 to +0.11 ns and the worst setup to +0.109 ns,
# sign-off's figure.
proc read_corner_spefs {base} {
  foreach corner [dict keys $::capacitance_factors] {
    read_spef -corner $corner ${base}_$corner.spef
  }
  read_constraints
}

# Parasitics of the routed wires for each corner, from the kit's nominal
# extraction rules; the constraints are read again with them
proc extract_corners {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::build/$name.spef
  # adjust_rc scales the extracted values, not the last adjustment: each
  # corner's factor applies as it stands. Up to run release-g the factors
  # were chained, so the fast corner got 0.88 / 1.12 = 0.79 of the nominal
  # capacitance instead of 0.88, and the flow read hold at the fast corner
  # up to 0.034 ns better than sign-off (run release-g).
  dict for {corner factor} $::capacitance_factors {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::build/${name}_$corner.spef
    read_spef -corner $corner $::build/${name}_$corner.spef
  }
  read_constraints
}

proc report_stage_timing {name} {
  set file $::reports/${name}_timing.txt
  report_worst_slack -max -digits 3 > $file
  report_tns -max -digits 3 >> $file
  report_worst_slack -min -digits 3 >> $file
  report_tns -min -digits 3 >> $file
  puts [exec cat $file]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $::reports/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $::reports/${name}_hold.rpt
}

proc write_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
  write_verilog $::build/$name.v
  file copy -force $::sdc_file $::build/$name.sdc
}

# The output pin that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Rounding onto a grid of pitch from origin
proc snap {value origin pitch {direction floor}} {
  set steps [expr {($value - $origin) / $pitch}]
  set steps [expr {$direction eq "floor" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {$origin + $pitch * $steps}]
}

# A step of the run record, with its time since the stage began
set stage_start [clock seconds]
proc step {text} {
  puts [format "\n== %s (%d s)" $text [expr {[clock seconds] - $::stage_start}]]
}

# The net that starts a clock tree: a clock gate's output, or a port
proc tree_source {net} {
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    if {[string match $::clock_gate_pattern [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return [$inst getName]
    }
    set net [$input getNet]
  }
  return [join [lmap bterm [$net getBTerms] {$bterm getName}]]
}

# One buffer between a clock buffer and the net that feeds it, named after
# the buffer and a tag
proc delay_leaf {driver tag master} {
  set input [$driver findITerm A]
  set feed [$input getNet]
  set name [$driver getName]_$tag
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  lassign [$driver getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}
