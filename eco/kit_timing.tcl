# Slack of one mode at the flow's corners, with parasitics from the given extraction rules

set eco_dir [file dirname [file normalize [info script]]]
source $eco_dir/settings.tcl

set mode $::env(MODE)
set label $::env(LABEL)
set rules [file normalize $::env(RULES)]

read_db $::env(ODB)
set block [ord::get_db_block]

# Parasitics, extracted ahead of the swap below: the signed-off wires end on
# the old cells' pins, and on a replacement's pins some of them short.
# A session extracts one set of rules only. A second extraction in the same
# session kept the first one's corner factors.
source $eco_dir/../flow/$::env(DESIGN)/settings/floorplan.tcl
set spef_base $::env(BUILD)/$label
set fresh [expr {[file exists ${spef_base}_fast.spef]
  && [file mtime ${spef_base}_fast.spef] > max([file mtime $rules], [file mtime $::env(ODB)])}]
if {!$fresh} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  # adjust_rc scales the extracted values: each factor applies as it stands
  # (flow/common.tcl, extract_corners).
  dict for {corner factor} $capacitance_factors {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef ${spef_base}_$corner.spef
  }
}

# The banned cells have no Liberty in the updated kit, so they are swapped
# for their replacements, as the ECO does, before any Liberty is read. The
# timer's swap callback crashes on a cell without one.
if {[info exists ::env(SWAP)] && $::env(SWAP)} {
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $kit_replacements $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $kit_replacements $master]]
      incr swapped
    }
  }
  puts "swapped $swapped banned cells"
}

set stage finish
source $eco_dir/../flow/common.tcl
set ::clock_tree_built 1
read_corner_spefs $spef_base
set_propagated_clock [all_clocks]

step "timing"
set failing_checks {}
set out [open $build/kit_timing_${mode}_$label.tsv w]
foreach corner [dict keys $capacitance_factors] {
  foreach {check kind} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $kind -corner $corner -sort_by_slack -group_path_count 1] 0]
    set slack [format %.3f [get_property $path slack]]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set failing [llength [find_timing_paths -path_delay $kind -corner $corner -slack_max 0 \
      -group_path_count 100000 -endpoint_path_count 1]]
    puts $out [join [list $mode $corner $check $label $slack $failing $from $to] "\t"]
    if {$failing > 0} {
      lappend failing_checks "$corner $check ($failing endpoints, worst $slack ns)"
    }
  }
  report_checks -path_delay max -corner $corner -group_path_count 3 -format full_clock_expanded \
    > $reports/${label}_${mode}_${corner}_setup.rpt
  report_checks -path_delay min -corner $corner -group_path_count 3 -format full_clock_expanded \
    > $reports/${label}_${mode}_${corner}_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${label}_${mode}_electrical.rpt
close $out

# The table, from every session of the compared labels so far
set labels $::env(COMPARE)
set rows [dict create]
foreach name $labels {
  foreach file [lsort [glob -nocomplain $build/kit_timing_*_$name.tsv]] {
    set fp [open $file]
    foreach line [split [string trim [read $fp]] "\n"] {
      set row [split $line "\t"]
      dict set rows [lrange $row 0 2] [lindex $row 3] [lrange $row 4 end]
    }
    close $fp
  }
}
set last [lindex $labels end]
set out [open $::env(TABLE) w]
puts $out "Slack in ns at the flow's corners; failing counts endpoints below zero; the worst path is the $last one.\n"
puts $out [format "%-6s %-5s %-6s [join [lrepeat [llength $labels] %12s]] %8s %8s  %s" \
  mode corner check {*}$labels change failing "worst path"]
dict for {key found} $rows {
  set slacks {}
  foreach name $labels {
    if {[dict exists $found $name]} {
      lappend slacks [lindex [dict get $found $name] 0]
    } else {
      lappend slacks -
    }
  }
  set change "-"
  if {[string is double -strict [lindex $slacks 0]] && [string is double -strict [lindex $slacks end]]} {
    set change [format %+.3f [expr {[lindex $slacks end] - [lindex $slacks 0]}]]
  }
  set failing "-"
  set path ""
  if {[dict exists $found $last]} {
    lassign [dict get $found $last] slack failing from to
    set path "$from -> $to"
  }
  puts $out [format "%-6s %-5s %-6s [join [lrepeat [llength $labels] %12s]] %8s %8s  %s" \
    {*}$key {*}$slacks $change $failing $path]
}
close $out
puts [exec cat $::env(TABLE)]

# kit_margin: the release kit's margins must cover the raised capacitance
if {[info exists ::env(REQUIRE_MET)] && $::env(REQUIRE_MET) && [llength $failing_checks]} {
  puts "kit margin not met in $mode mode with the $label rules: [join $failing_checks {, }]"
  exit 1
}
