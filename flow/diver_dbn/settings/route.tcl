# Routing settings

set antenna_rounds 3
set route_slew_margin 35
set route_cap_margin 20


# Antenna diodes at the SRAMs (flow/macro_diodes.tcl): the cell, and how far
# from its pin a diode may stand after legalisation, in um
set diode_cell sg13g2_antennanp
set diode_max_distance 40.0
