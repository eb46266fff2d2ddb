# Timing ECO settings

set eco_setup_margin 0.05
# Sign-off read hold 36 ps worse than the flow's own timing after this stage
# on a scan data pin in run release-a (-0.6 ps against +35 ps), so the
# margin covers that gap with some to spare.
set eco_hold_margin 0.09
# SRAM output nets with more load than this (pF, extracted, at the corner)
# get a buffer at the pin: 70% of the pins' 64 fF.
set eco_macro_cap_max 0.045
set eco_macro_cap_corner slow
set eco_macro_buffer sg13g2_buf_4
# Nets this close (percent) to a slew or capacitance limit, by the extracted
# parasitics at each corner, fail the stage once its changes are routed.
# The repair aims further inside, since the rerouted wires change the
# coupling of the nets beside them. In a trial on release-f's routed
# database most such nets rose by under 1.5 points of their limit; one
# beside the rerouted transport buffer wires rose by 10.6, from 82%.
set eco_limit_margin_percent 5
set eco_limit_repair_margin_percent 10
