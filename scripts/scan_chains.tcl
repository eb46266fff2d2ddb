# Scan chain order traced in a database: openroad -exit scripts/scan_chains.tcl (ODB, CHAINS set in the environment)

read_db $::env(ODB)
set block [ord::get_db_block]

# Buffers and hold delay cells pass the chain on unchanged. Any other cell
# between two flops ends the trace, so that chain is reported broken.
proc passes {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]}]
}

# Scan inputs and scan_out ports reached from a net through buffers
proc next_links {net} {
  set links {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend links [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend links [list flop $inst]
      } elseif {[passes $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $links
}

# Scan flops
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  }
}

# Trace from each scan_in port
set out [open $::env(CHAINS) w]
set errors 0
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set order {}
  set end ""
  set net [$port getNet]
  while {$net ne "NULL"} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      set where [expr {[llength $order] ? [[lindex $order end] getName] : [$port getName]}]
      puts "ERROR chain $chain: [llength $links] scan links after $where"
      incr errors
      break
    }
    lassign [lindex $links 0] kind target
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict get $scan_flops [$target getName]]} {
      puts "ERROR chain $chain: [$target getName] is reached twice"
      incr errors
      break
    }
    dict set scan_flops [$target getName] 1
    lappend order $target
    set net [[$target findITerm Q] getNet]
  }
  if {$end ne "scan_out\[$chain\]"} {
    puts "ERROR chain $chain: ends at '$end', not at scan_out\[$chain\]"
    incr errors
  }
  puts $out "chain $chain [$port getName] $end [llength $order]"
  foreach inst $order {
    puts $out [$inst getName]
  }
  incr chain
}
close $out

set unchained [llength [lmap {name seen} $scan_flops {if {$seen} continue; set name}]]
if {$unchained > 0} {
  puts "ERROR $unchained scan flops are on no chain"
  incr errors
}
if {$chain == 0 || $errors > 0} {
  puts "ERROR scan trace failed ($chain chains, $errors errors)"
  exit 1
}
puts "traced $chain chains, [dict size $scan_flops] scan flops"
