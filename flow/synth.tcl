# Synthesis with Yosys: RTL to a flat netlist of SG13G2 cells

yosys -import
package require json

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$::env(DESIGN)/setup.tcl
source $flow_dir/$::env(DESIGN)/settings/synth.tcl
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports

# Sources
set rtl_files {}
set include_dirs {}
set defines {}
if {[file exists design.json]} {
  set fp [open design.json]
  set config [json::json2dict [read $fp]]
  close $fp
  set rtl_files [dict get $config files]
  if {[dict exists $config inc] && [dict get $config inc] ne "null"} {
    set include_dirs [dict get $config inc]
  }
  if {[dict exists $config defines] && [dict get $config defines] ne "null"} {
    set defines [dict get $config defines]
  }
} elseif {[info exists ::env(RTL_FILES)] && $::env(RTL_FILES) ne ""} {
  set rtl_files $::env(RTL_FILES)
} else {
  error "no design.json and no RTL_FILES"
}

set slow_libs [dict get $corner_libs slow]
set cell_lib [lindex $slow_libs 0]

# Kit cells that the RTL instantiates (SRAM, clock gate) stay black boxes.
foreach lib $slow_libs {
  read_liberty -lib -overwrite $lib
}

set slang_args [list --top $design -D SYNTHESIS --ignore-assertions]
if {[info exists ::env(LOOKAHEAD)] && $::env(LOOKAHEAD) ne ""} {
  lappend slang_args -G LOOKAHEAD=$::env(LOOKAHEAD)
}
foreach dir $include_dirs {
  lappend slang_args -I $dir
}
foreach define $defines {
  lappend slang_args -D $define
}
read_slang {*}$slang_args {*}$rtl_files

# Initial values mean nothing on silicon, and the register mapping would
# otherwise try to keep them.
setattr -unset init

hierarchy -check -top $design

# opt without merging registers: they are held apart by a keep attribute
# during the merge passes, and then released so that constant and unloaded
# ones are still removed.
proc opt_apart {args} {
  set registers {t:$_*DFF* t:$_DLATCH*}
  setattr -set keep 1 {*}$registers
  opt {*}$args
  setattr -unset keep {*}$registers
  opt_dff
  opt_clean {*}[expr {"-purge" in $args ? "-purge" : ""}]
}

# Generic synthesis. The fine stage is written out so that registers which
# only turn out equal once bit-blasted are not merged: each keeps the name
# of its RTL register, which the comparison with the RTL pairs it by.
set extra_map +/choices/kogge-stone.v
synth -top $design -flatten -noabc -nordff -extra-map $extra_map -run begin:fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map $extra_map
opt_apart -fast
synth -top $design -run check:
chformal -remove
delete t:\$print
renames -wire
opt_apart -purge

# Registers
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# Logic mapping. The script follows the platform flow's area script, which
# in fact maps for delay and gave faster logic on this kit than its speed
# script. ABC's own buffering is left out, so that the netlist carries no
# buffers for the resizer to strip later.
set abc_script [join {
  strash dch {map -B 0.9} topo {stime -c} {upsize -c} {dnsize -c}
  {&get -n} &st &dch &nf &st
  &syn2 {&if -g -K 6} &synch2 &nf &st
  &syn2 {&if -g -K 6} &synch2 &nf &st
  &syn2 {&if -g -K 6} &synch2 &nf
  &put topo {stime -c} {upsize -c} {dnsize -c}
} ";"]
set constraints $build/abc.constr
set fp [open $constraints w]
puts $fp "set_driving_cell $abc_driver"
puts $fp "set_load $abc_load_ff"
close $fp
abc -script "+$abc_script" -liberty $cell_lib {*}$dont_use_args \
  -constr $constraints -D $clock_period_ps

splitnets
opt_clean -purge

# Constants and pass-through wires
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer

tee -o $reports/synth_check.txt check
check -assert -mapped
tee -o $reports/synth_stat.txt stat -liberty $cell_lib -liberty [lindex $slow_libs 1]

# Cell counts
proc count_cells {args} {
  return [lindex [tee -q -s result.string select -count {*}$args] 0]
}
set total [count_cells t:*]
set buffers [count_cells t:sg13g2_buf_*]
set ties [count_cells t:sg13g2_tiehi t:sg13g2_tielo]
set macros [count_cells t:$sram_master]
set fp [open $reports/synth_cells.txt w]
puts $fp "cells $total"
puts $fp "logic_cells [expr {$total - $buffers - $ties - $macros}]"
puts $fp "buffers $buffers"
puts $fp "ties $ties"
puts $fp "registers [count_cells t:sg13g2_df*]"
puts $fp "clock_gates [count_cells t:sg13g2_slgcp_1]"
puts $fp "macros $macros"
close $fp
log [exec cat $reports/synth_cells.txt]

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
