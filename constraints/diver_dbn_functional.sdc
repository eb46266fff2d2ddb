# Diver-DBN functional clocks and port budgets, read by the func mode and the flow

set core_period 8.47
set apb_period 20.0
source [file join [file dirname [info script]] diver_dbn_common.sdc]

# West input stream
set_input_delay {*}$core_outside -max 5.5 $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs
set_output_delay {*}$core_outside -max 5.5 $west_outputs
set_output_delay {*}$core_outside -min 0.0 $west_outputs

# East output stream
set_input_delay {*}$core_outside -max 3.8 $east_inputs
set_input_delay {*}$core_outside -min 0.0 $east_inputs
set_output_delay {*}$core_outside -max 3.8 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# APB
set_input_delay {*}$apb_outside -max 8.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 8.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs
