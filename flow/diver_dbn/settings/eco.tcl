# Timing ECO settings

set eco_setup_margin 0.05
# Sign-off read hold 36 ps worse than the flow's own timing after this stage
# on a scan data pin in run release-a (-0.6 ps against +35 ps), so the
# margin covers that gap with some to spare.
set eco_hold_margin 0.09
