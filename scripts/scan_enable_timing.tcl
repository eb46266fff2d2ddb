# Setup and hold of the scan_en tree against the 40 ns shift clock, at each corner
# ODB=DB SPEF=DIR/NAME_CORNER.spef [BUDGET_NS=16] [OUT=FILE] openroad -exit -no_init scripts/scan_enable_timing.tcl
# FLOW_HOME chooses the cells' Liberty: the kit update's flow folder for its ECO database.

set root [file dirname [file dirname [file normalize [info script]]]]
set corners {slow fast}
set checks {setup hold}
set sdc $root/constraints/diver_dbn_shift.sdc

foreach name {ODB SPEF FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    puts "SCAN ENABLE TIMING FAIL: $name is not set"
    exit 1
  }
}
source $root/flow/diver_dbn/setup.tcl
set spefs {}
foreach corner $corners {
  dict set spefs $corner [string map [list CORNER $corner] $::env(SPEF)]
}

# Whole report, one openroad session a corner
if {![info exists ::env(CORNER)]} {
  foreach file [list $::env(ODB) $sdc {*}[dict values $spefs] {*}[concat {*}[dict values $corner_libs]]] {
    if {![file isfile $file]} {
      puts "SCAN ENABLE TIMING FAIL: no $file"
      exit 1
    }
  }
  set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$root/build/checks/scan_enable_timing.txt"}]
  set rows {}
  foreach corner $corners {
    set ::env(CORNER) $corner
    if {[catch {exec openroad -exit -no_init -no_splash [info script] 2>@1} output]} {
      puts $output
      puts "SCAN ENABLE TIMING FAIL: the $corner session failed"
      exit 1
    }
    foreach line [split $output "\n"] {
      if {[regexp {^SLACK\s(.*)$} $line -> row]} {
        lappend rows [regexp -all -inline {\S+} $row]
      }
    }
  }

  # One row a corner and check: corner check slack paths endpoint
  set found {}
  foreach row $rows {
    lassign $row corner check slack paths endpoint
    if {[llength $row] != 5 || $corner ni $corners || $check ni $checks || [dict exists $found $corner $check]
        || ![regexp {^-?\d+(\.\d*)?([eE][-+]?\d+)?$} $slack] || ![regexp {^\d+$} $paths]} {
      puts "SCAN ENABLE TIMING FAIL: unparsed result SLACK $row"
      exit 1
    }
    dict set found $corner $check 1
  }
  if {[llength $rows] != [llength $corners] * [llength $checks]} {
    puts "SCAN ENABLE TIMING FAIL: incomplete results"
    exit 1
  }

  set failed 0
  file mkdir [file dirname $out]
  set fp [open $out w]
  puts $fp "scan_en to the scan flops' SE pins, shift mode without case analysis on scan_en"
  puts $fp "Database $::env(ODB), parasitics $::env(SPEF)"
  puts $fp "Liberty $platform_dir/lib, SRAM $sram_dir/lib"
  puts $fp ""
  puts $fp [format "%-6s %-6s %9s %7s  %s" corner check slack_ns paths endpoint]
  foreach row $rows {
    lassign $row corner check slack paths endpoint
    puts $fp [format "%-6s %-6s %9.3f %7d  %s" $corner $check $slack $paths $endpoint]
    if {$paths == 0 || $slack < 0} {
      set failed 1
    }
  }
  close $fp
  puts [exec cat $out]
  if {$failed} {
    puts "SCAN ENABLE TIMING FAIL"
    exit 1
  }
  puts "SCAN ENABLE TIMING PASS"
  exit 0
}

# One corner
set corner $::env(CORNER)
set_thread_count 4
read_db $::env(ODB)
foreach library [dict get $corner_libs $corner] {
  read_liberty $library
}
read_spef [dict get $spefs $corner]

# The SDC counts the port budgets from the registers' mean clock arrival,
# which the wires change, so it is read after the parasitics.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Sign-off holds scan_en at 1 in shift, so the shift constraints give it no
# input delay. Here it switches, launched from outside on clk at the clock's
# mean arrival with the scan inputs' budget of 16 ns. The few APB flops see
# it across the clocks, where the crossing limit of one core period would
# count that budget as wire, so those paths get the 40 ns of the one clock
# that drives both in test.
set budget [expr {[info exists ::env(BUDGET_NS)] ? $::env(BUDGET_NS) : 16.0}]
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$::core_outside -max $budget [get_ports scan_en]
set_input_delay {*}$::core_outside -min 0.0 [get_ports scan_en]
set_max_delay 40.0 -from [get_ports scan_en] -to [get_clocks apb_clk]
set_min_delay 0.0 -from [get_ports scan_en] -to [get_clocks apb_clk]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# Path objects last only until the next search, so each is read at once.
foreach check {max min} name $checks {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $check \
    -group_path_count 100000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    puts "SLACK $corner $name 0 0 none"
    continue
  }
  set worst [lindex $paths 0]
  foreach path $paths {
    if {[get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  puts "SLACK $corner $name [get_property $worst slack] [llength $paths] [get_full_name [get_property $worst endpoint]]"
}
