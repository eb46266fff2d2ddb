# Diver-DBN flow constraints: functional timing with the test inputs free

source [file join [file dirname [info script]] diver_dbn_functional.sdc]

# Scan ports and scan_en
# Shift gives these 16 of its 40 ns. Here they keep that share of the
# functional period, on the clock of their chain, so that the flow repairs
# setup and hold on the shift paths as well.
set core_scan_budget [expr {0.4 * $core_period}]
set apb_scan_budget [expr {0.4 * $apb_period}]

set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

set_input_delay {*}$apb_outside -max $apb_scan_budget $apb_scan_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_scan_inputs
set_output_delay {*}$apb_outside -max $apb_scan_budget $apb_scan_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_scan_outputs

# scan_en is timed on clk alone. Its branch into the apb_clk flops then falls
# under the clk to apb_clk bound below the crossings. Launching it from
# apb_clk as well put the 8 ns APB budget inside the 8.47 ns crossing bound.
# It changes only between shift and capture, with idle tester cycles around
# each change, so its tree of some 7,000 pins gets the whole cycle.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max 0.0 $scan_enable
set_input_delay {*}$core_outside -min 0.0 $scan_enable

# test_mode
# test_mode is held for a whole test session and only switches the reset
# bypass. It is left free so that the bypassed reset tree gets repaired, and
# is bounded like the resets, with its hold check dropped.
set_max_delay 8.47 -ignore_clock_latency -from [get_ports test_mode]
set_false_path -hold -from [get_ports test_mode]
