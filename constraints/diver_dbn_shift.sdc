# Diver-DBN scan shift mode

# Mode
# Scan shift: every flop shifts, the clock gates are open and both resets
# bypass their synchronisers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

set core_period 40.0
set apb_period 40.0
source [file join [file dirname [info script]] diver_dbn_common.sdc]

# Ports on clk
set core_inputs [concat $west_inputs $east_inputs $core_scan_inputs]
set core_outputs [concat $west_outputs $east_outputs $core_scan_outputs]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Ports on apb_clk
set apb_side_inputs [concat $apb_inputs $apb_scan_inputs]
set apb_side_outputs [concat $apb_outputs $apb_scan_outputs]
set_input_delay {*}$apb_outside -max 16.0 $apb_side_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_side_inputs
set_output_delay {*}$apb_outside -max 16.0 $apb_side_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_side_outputs
