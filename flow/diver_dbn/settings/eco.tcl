# Timing ECO settings

# Setup at the slow corner is repaired to this slack on the extracted wires,
# so that the release kit's margin covers the kit update's loss. The raised
# wire capacitance cost the path from line_timer to the status report 0.349 ns
# in run release-j (make kit_margin), where 0.30 ns had been repaired. In run
# trial-k a margin of 0.05 ns left an SRAM read path at +0.132 ns behind a
# sg13g2_buf_4 of 0.43 ns.
set eco_setup_margin 0.40
# Hold at the fast corner is repaired to this slack on the extracted wires;
# the aim at sign-off is release 1.1's +0.089 ns. In a trial of this stage
# on run release-g's routed database, a margin of 0.12 ns read +0.098 ns
# once the changed nets were routed, by this stage and by sign-off alike:
# routing took 0.022 ns. (Runs up to release-g timed the fast corner on
# 0.79 of the nominal wire capacitance in place of 0.88, and sign-off read
# up to 0.036 ns less than this stage.)
set eco_hold_margin 0.14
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
