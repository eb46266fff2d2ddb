# Diver-DBN constraints of every mode, read after the mode sets its periods and case analysis

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 0.25 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# The flow reads the constraints again once the tree is built, with
# ::clock_tree_built set. Clocks are then propagated, and the port budgets
# below count from the registers' mean clock arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Ports by interface and clock
set west_inputs [get_ports -filter "direction == input" in_*]
set west_outputs [get_ports -filter "direction == output" in_*]
set east_inputs [get_ports -filter "direction == input" out_*]
set east_outputs [get_ports -filter "direction == output" out_*]
set apb_inputs [get_ports -filter "direction == input" apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_p*]
set resets [get_ports {rst_n apb_rst_n}]

# Chains 0 to 6 shift on clk and chain 7 on apb_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set apb_scan_inputs [get_ports {scan_in[7]}]
set apb_scan_outputs [get_ports {scan_out[7]}]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]   ;# pF, 20 fF

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Asynchronous resets
# Both resets assert asynchronously and are released through their own
# synchroniser, so they have no budget at the pins. Every path from them is
# bounded to one core period and its removal check is dropped. In shift,
# where test_mode bypasses the synchronisers, that bound covers the whole
# reset tree.
set_max_delay 8.47 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Clock domain crossings
# clk and apb_clk are asynchronous. Every path between them ends in a two-flop
# synchroniser or on a transfer register that is held while the handshake
# runs, so each is bounded to one core period without clock latency and
# its hold check is dropped.
set_max_delay 8.47 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_max_delay 8.47 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# Mean clock arrival for the port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival apb_clk]
