# Synthesis settings

set clock_period_ps 8470
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
