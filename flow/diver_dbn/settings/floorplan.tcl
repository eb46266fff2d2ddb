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

# Outline. The core holds cells and macros at 53%, and the die is 3:2. With
# a margin m between die and core: (1.5 h - 2 m) (h - 2 m) = (cells + macros) / 0.53,
# where the cells are those that placement ends with (synthesized cells,
# registers as scan cells, one tie cell for each group of up to 8 tied pins).
set core_utilization 0.53
set die_aspect 1.5
set core_margin 11.34

proc die_height {cell_area macro_area} {
  set core_area [expr {($cell_area + $macro_area) / $::core_utilization}]
  set m $::core_margin
  set a $::die_aspect
  set b [expr {-2.0 * $m * ($a + 1.0)}]
  set c [expr {4.0 * $m * $m - $core_area}]
  return [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
}

# Macros
set west_strip 80.0
set macro_gap 40.0
set macro_keepout 40.0
# The SRAM's n-well reaches close to its west and east edges, and a cell row
# 2 um away broke the kit's 1.8 um p-well rule between wells (NW.b1).
set macro_halo 4.0
set min_channel 120.0
set channel_density 0.6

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
