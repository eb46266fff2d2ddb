# Diver-DBN settings for every stage of the flow

set design diver_dbn

# Kit and platform
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef
set cell_gds $platform_dir/gds/sg13g2_stdcell.gds
set sram_gds $sram_dir/gds/$sram_master.gds
set layer_map $platform_dir/sg13g2.map
set klayout_tech $platform_dir/sg13g2.lyt

# The kit's fast SRAM view is characterised at -55 C, the cells at -40 C.
set corner_libs [dict create \
  slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib] \
  fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]

# Supplies
set power_net VDD
set ground_net VSS

# Synthesis
set clock_period_ps 8470
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set pass_buffer {sg13g2_buf_1 A X}

# The platform bars sg13g2_slgcp_1 as well, but dbn_clock_gate instantiates it.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Floorplan
# The core holds cells and macros at 53%, and the die is 3:2. With a margin m
# between die and core: (1.5 h - 2 m) (h - 2 m) = (cells + macros) / 0.53,
# where the cells are those that placement starts from (synthesized cells,
# registers as scan cells, one tie cell for each tied pin).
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

set west_strip 80.0
set macro_gap 40.0
set macro_keepout 40.0
set macro_halo 2.0
set min_channel 120.0
set channel_density 0.6

set io_hor_layers {Metal3}
set io_ver_layers {Metal2 Metal4}
set io_min_distance 0.96

# Power grid
set rail_width 0.44
set sram_metal5_width 2.2
set sram_metal5_pitch 12.6
set topmetal1_width 3.2
set topmetal1_pitch 75.6

# Placement
set place_density 0.62
set derate 0.05
set max_slew 0.8
set tie_separation 5.0
set port_buffer sg13g2_buf_4
set port_register_patterns {in_* out_* apb_p*}

# Scan
set scan_cell sg13g2_sdfrbpq_1
set scan_chains 8
set scan_apb_chain 7
set scan_core_clock clk
set scan_apb_clock apb_clk

# Clock tree
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set hold_margin 0.05
set setup_margin 0.0

# Routing
set min_route_layer Metal2
set max_route_layer Metal5
set route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Finishing
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# The SRAM's GDS carries empty placeholders for some of its bit cells.
set gds_allow_empty {RM_IHPSG13_2P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
