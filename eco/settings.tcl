# Kit update ECO settings

# Banned cells and their replacements, of the same function and pins
set kit_replacements {
  sg13g2_nand2b_1 sg13g2_nand2b_2
  sg13g2_nor2b_1 sg13g2_nor2b_2
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
}

# The ECO repairs on extracted parasitics where it has them and on estimates
# for the nets that it changes. On release-c the repair ended at +0.065 ns
# on its own reading and -0.112 ns once the changed nets were routed and
# extracted (a long path from u_in_port.skid_valid to in_ready), so the
# margin covers that gap.
set kit_setup_margin 0.3
# Hold is repaired to this slack at the fast corner; the aim at sign-off
# is release 1.1's +0.079 ns on the updated kit. The flow's timing ECO lost
# 0.022 ns of its margin to routing in a trial on run release-g's database.
set kit_hold_margin 0.12

# Setup sizing changes at most this many cells, each with
# a larger outline that the legaliser places and the router reaches.
set kit_sizing_changes 60

# Nets this close (percent) to a slew or capacitance limit, by the extracted
# parasitics at each corner, fail the ECO once its changes are routed. The
# repair aims further inside, since the rerouted wires change the coupling
# of the nets beside them. In a trial on release-f's signed-off database,
# with both margins at 5%, one net rose from 94.9% to 96.4% of its limit and
# failed the check; another rose from 89.0% to 94.0%.
set kit_limit_margin_percent 5
set kit_limit_repair_margin_percent 10
