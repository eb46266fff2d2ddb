# Clock insertion delay and skew per corner, and each SRAM against its capture flops
# ODB=DB [SPEF=DIR/CORNER.spef [SPEF_TYP=FILE]] [SDC=FILE] [OUT=FILE] openroad -exit -no_init scripts/clock_report.tcl
# The typical corner reads SPEF_TYP where it is given (the flow's nominal
# extraction has no corner in its name), and SPEF with CORNER as typ if not.
# FLOW_HOME chooses the cells' Liberty: the kit update's flow folder for its ECO database.

set root [file dirname [file dirname [file normalize [info script]]]]
set corners {slow typ fast}
set clocks {clk apb_clk}
# Registers listed at each end of a clock's arrivals
set edge_count 5

foreach name {ODB FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    puts "CLOCK REPORT FAIL: $name is not set"
    exit 1
  }
}
# The flow's corners and the typical one
source $root/flow/diver_dbn/setup.tcl
set libraries [dict create \
  slow [dict get $corner_libs slow] \
  typ [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram_dir/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast [dict get $corner_libs fast]]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root/constraints/diver_dbn_func.sdc"}]

# Parasitics of each corner; none where they are estimated from placement.
# CORNER in the SPEF path stands for the corner's name.
set spefs {}
foreach corner $corners {
  if {$corner eq "typ" && [info exists ::env(SPEF_TYP)]} {
    dict set spefs $corner $::env(SPEF_TYP)
  } elseif {[info exists ::env(SPEF)]} {
    dict set spefs $corner [string map [list CORNER $corner] $::env(SPEF)]
  } else {
    dict set spefs $corner {}
  }
}

proc numbers {words} {
  foreach word $words {
    if {![regexp {^-?\d+(\.\d*)?([eE][-+]?\d+)?$} $word]} {
      return 0
    }
  }
  return 1
}

# Whole report
# Each corner is read in an openroad session of its own, because a latency
# computed with several corners loaded can mix them.
if {![info exists ::env(CORNER)]} {
  set inputs [list $::env(ODB) $sdc {*}[concat {*}[dict values $libraries]]]
  foreach file [concat $inputs [lsearch -all -inline -not -exact [dict values $spefs] {}]] {
    if {![file isfile $file]} {
      puts "CLOCK REPORT FAIL: no $file"
      exit 1
    }
  }
  set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$root/build/checks/clock_report.txt"}]
  set clock_rows {}
  set sram_rows {}
  set edge_rows {}
  set sources {}
  foreach corner $corners {
    set ::env(CORNER) $corner
    set start [clock seconds]
    if {[catch {exec openroad -exit -no_init -no_splash [info script] 2>@1} output]} {
      puts $output
      puts "CLOCK REPORT FAIL: the $corner session failed"
      exit 1
    }

    # Rows of this corner: one for each clock, the same SRAMs as at the
    # first corner, and the parasitics read
    set found [dict create CLOCK {} SRAM {} SOURCE {} EDGE {}]
    foreach line [split $output "\n"] {
      if {[regexp {^(CLOCK|SRAM|SOURCE|EDGE)\s(.*)$} $line -> kind row]} {
        dict lappend found $kind [regexp -all -inline {\S+} $row]
      }
    }
    foreach {kind fields} {CLOCK 7 SRAM 9} {
      foreach row [dict get $found $kind] {
        if {[llength $row] != $fields || [lindex $row 0] ne $corner || ![numbers [lrange $row 2 end]]} {
          puts "CLOCK REPORT FAIL: unparsed result $kind $row"
          exit 1
        }
      }
    }
    foreach row [dict get $found EDGE] {
      if {[llength $row] != 8 || [lindex $row 0] ne $corner || [lindex $row 1] ni $clocks
          || [lindex $row 2] ni {late early} || ![numbers [lrange $row 3 5]]} {
        puts "CLOCK REPORT FAIL: unparsed result EDGE $row"
        exit 1
      }
    }
    foreach clock $clocks {
      foreach side {late early} {
        set rows [lsearch -all -inline -glob [dict get $found EDGE] [list $corner $clock $side *]]
        if {[llength $rows] != $edge_count} {
          puts "CLOCK REPORT FAIL: [llength $rows] $side registers of $clock at the $corner corner, expected $edge_count"
          exit 1
        }
      }
    }
    set srams [lsort [lmap row [dict get $found SRAM] {lindex $row 1}]]
    if {![info exists first_srams]} {
      set first_srams $srams
    }
    if {[lsort [lmap row [dict get $found CLOCK] {lindex $row 1}]] ne [lsort $clocks]
        || [llength $srams] == 0 || $srams ne $first_srams || [llength [dict get $found SOURCE]] != 1} {
      puts "CLOCK REPORT FAIL: incomplete results at the $corner corner"
      exit 1
    }
    lappend clock_rows {*}[dict get $found CLOCK]
    lappend sram_rows {*}[dict get $found SRAM]
    lappend edge_rows {*}[dict get $found EDGE]
    lappend sources "$corner [lindex [dict get $found SOURCE] 0]"
    puts "$corner corner: [expr {[clock seconds] - $start}] s"
  }

  file mkdir [file dirname $out]
  set fp [open $out w]
  puts $fp "Clock arrival at register clock pins (ns), rising edge, no derating"
  puts $fp "Database $::env(ODB)"
  puts $fp "Liberty $platform_dir/lib, SRAM $sram_dir/lib"
  foreach source $sources {
    puts $fp "Parasitics at [join $source {: }]"
  }
  puts $fp ""
  puts $fp [format "%-6s %-8s %9s %7s %7s %7s %7s" corner clock registers min mean max skew]
  foreach row $clock_rows {
    puts $fp [format "%-6s %-8s %9d %7.3f %7.3f %7.3f %7.3f" {*}$row]
  }
  puts $fp ""
  puts $fp "The $edge_count latest and earliest registers of each clock (ns), with the clock net at the pin"
  puts $fp ""
  puts $fp [format "%-6s %-8s %-5s %4s %7s %7s  %s" corner clock side rank arrival "- mean" "pin, net"]
  foreach row $edge_rows {
    lassign $row corner clock side rank time offset name net
    puts $fp [format "%-6s %-8s %-5s %4d %7.3f %+7.3f  %s  %s" $corner $clock $side $rank $time $offset $name $net]
  }
  puts $fp ""
  puts $fp "SRAM clock pins against the flops that capture B_DOUT (ns), skew = flop - SRAM"
  puts $fp ""
  puts $fp [format "%-6s %-36s %6s %5s %7s %7s %7s %7s %7s" corner sram sram flops "flop min" mean max "skew min" max]
  foreach row $sram_rows {
    puts $fp [format "%-6s %-36s %6.3f %5d %7.3f %7.3f %7.3f %7.3f %7.3f" {*}$row]
  }
  close $fp
  puts [exec cat $out]
  exit 0
}

# One corner
set corner $::env(CORNER)
set_thread_count 4
read_db $::env(ODB)
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
set spef [dict get $spefs $corner]
if {$spef ne {}} {
  read_spef $spef
  puts "SOURCE $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "SOURCE estimated from placement"
}

# The SDC counts the port budgets from the registers' mean clock arrival,
# which the wires change, so it is read after the parasitics.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
unset_timing_derate

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc spread {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low [expr {$total / [llength $values]}] $high]
}

# Registers of each clock
foreach clock $clocks {
  set arrivals {}
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $sram_master} {
      set time [arrival $pin]
      lappend arrivals $time
      lappend pins [list $time [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
    }
  }
  if {[llength $arrivals] == 0} {
    puts "ERROR no registers on $clock"
    exit 1
  }
  lassign [spread $arrivals] low mean high
  puts "CLOCK $corner $clock [llength $arrivals] $low $mean $high [expr {$high - $low}]"

  # The registers that set the skew: the latest and the earliest, each with
  # the clock net at its pin
  set sorted [lsort -real -index 0 $pins]
  set count [llength $sorted]
  foreach {side picks} [list late [lrange [lreverse $sorted] 0 [expr {$edge_count - 1}]] \
      early [lrange $sorted 0 [expr {$edge_count - 1}]]] {
    set rank 0
    foreach pick $picks {
      incr rank
      lassign $pick time name net
      puts "EDGE $corner $clock $side $rank $time [expr {$time - $mean}] $name $net"
    }
  }
}

# Buffers and hold delay cells between a macro output and its capture flop
# are taken as wire.
proc capture_flops {net} {
  set flops {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
        lappend flops $inst
      } elseif {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $flops
}

# Each SRAM against its capture flops
set srams 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  incr srams
  set name [$inst getName]
  set macro_arrivals {}
  foreach pin {A_CLK B_CLK} {
    lappend macro_arrivals [arrival [get_pins $name/$pin]]
  }
  set macro [tcl::mathfunc::max {*}$macro_arrivals]
  set flops {}
  foreach iterm [$inst getITerms] {
    if {[string match {B_DOUT*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend flops {*}[capture_flops [$iterm getNet]]
    }
  }
  set flops [lsort -unique $flops]
  if {[llength $flops] == 0} {
    puts "ERROR no capture flops for $name"
    exit 1
  }
  set arrivals [lmap flop $flops {arrival [get_pins [$flop getName]/CLK]}]
  lassign [spread $arrivals] low mean high
  puts "SRAM $corner $name $macro [llength $flops] $low $mean $high [expr {$low - $macro}] [expr {$high - $macro}]"
}
if {$srams == 0} {
  puts "ERROR no $sram_master in the database"
  exit 1
}
