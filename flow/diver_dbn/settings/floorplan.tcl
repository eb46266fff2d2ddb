# Floorplan settings, with the timing and routing limits that every later stage reads

# Timing
set derate 0.05
set max_slew 0.8

# Sign-off times the slow corner with maximum RC and the fast one with
# minimum RC, both as the kit's nominal capacitance scaled by these factors.
set capacitance_factors {slow 1.12 fast 0.88}

# Routing layers
set min_route_layer Metal2
set max_route_layer Metal5

# Outline: 53% starting utilization and a 3:2 aspect for the netlist with
# the seam rule, on the placement grid (design plan, Floorplan). The
# floorplan report gives the utilization that the netlist reaches inside it.
set die_size {2619.84 1746.36}
set core_margin 11.34

# Macros
set west_strip 80.0
set macro_gap 40.0
set macro_keepout 40.0
# The SRAM's n-well reaches close to its west and east edges, and a cell row
# 2 um away broke the kit's 1.8 um p-well rule between wells (NW.b1).
set macro_halo 4.0
# Two SRAMs that abut broke the kit's NWell and Metal2 space rules (NW.b,
# M2.b) between their own shapes, which reach their north edges. A pair 1
# and 2 um apart passed the kit's main and extra rules in the macro edge
# check (scripts/macro_edge_drc.py); the gap lies inside both halos, so no
# cell is placed in it.
set macro_stack_gap 2.0
set min_channel 120.0
set channel_density 0.6
# Channel C carries one row's read bus and keeps release 1.0's height;
# channels A and B share the rest (design plan, Floorplan).
set channel_c 184.69

# Pins
set io_hor_layers {Metal3}
set io_ver_layers {Metal2 Metal4}
set io_min_distance 0.96

# Scan
set scan_cell sg13g2_sdfrbpq_1
set scan_chains 8
set scan_apb_chain 7
set scan_core_clock clk
set scan_apb_clock apb_clk
