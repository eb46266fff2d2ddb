# Diver-DBN functional mode

# Mode
# Functional operation: scan shift, the clock gates' test enable and the
# reset bypass are all off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] diver_dbn_functional.sdc]

# Scan ports
# With scan_en at 0 the scan flops ignore SCD, but their Liberty checks on
# SCD do not depend on it. scan_in is held at 0 to drop those checks.
set_case_analysis 0 [get_ports scan_in*]
# scan_out carries the last flop of each chain but is read only in shift,
# so it is bounded like an asynchronous output and its hold check dropped.
# Before stitching scan_out is tied low and these two match no path, so
# early checks must run on a stitched database.
set_max_delay 8.47 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]
