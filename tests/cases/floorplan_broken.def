VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN diver_dbn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2450000 1635000 ) ;

ROW ROW_0 CoreSite 5000 5000 N DO 5083 BY 1 STEP 480 0 ;
ROW ROW_428 CoreSite 5000 1622840 FS DO 5083 BY 1 STEP 480 0 ;

VIAS 3 ;
- via4_gen + VIARULE via4Array + CUTSIZE 190 190 + LAYERS Metal4 Via4 Metal5 + CUTSPACING 290 290 + ENCLOSURE 50 5 50 5 ;
- topvia1_gen + VIARULE viaTop1Array + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420 + ENCLOSURE 100 100 420 420 ;
- topvia2_gen + VIARULE viaTop2Array + CUTSIZE 900 900 + LAYERS TopMetal1 TopVia2 TopMetal2 + CUTSPACING 1060 1060 + ENCLOSURE 500 500 500 500 ;
END VIAS

BLOCKAGES 1 ;
- PLACEMENT RECT ( 770490 1010460 ) ( 810490 1230230 ) ;
END BLOCKAGES

# Nine macros: u_vs_odd is missing and u_lb1_even faces south in row 2
COMPONENTS 25 ;
- u_line_buffers.u_lb0_even.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 85000 1410230 ) N + HALO 5000 5000 5000 5000 ;
- u_line_buffers.u_lb0_odd.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 810490 1410230 ) N + HALO 5000 5000 5000 5000 ;
- u_line_buffers.u_lb1_even.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 85000 1010460 ) N + HALO 5000 5000 5000 5000 ;
- u_line_buffers.u_lb1_odd.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 810490 1010460 ) FS + HALO 5000 5000 5000 5000 ;
- u_line_buffers.u_lb2_even.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 85000 790690 ) N + HALO 5000 5000 5000 5000 ;
- u_line_buffers.u_lb2_odd.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 810490 790690 ) N + HALO 5000 5000 5000 5000 ;
- u_line_buffers.u_lb3_even.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 85000 390920 ) FS + HALO 5000 5000 5000 5000 ;
- u_line_buffers.u_lb3_odd.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 810490 390920 ) FS + HALO 5000 5000 5000 5000 ;
- u_vrun.u_vs_even.u_sram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 85000 5000 ) FS + HALO 5000 5000 5000 5000 ;

# Clock root and one clock gate
- clkbuf_0 sg13g2_buf_16 + PLACED ( 1600000 5000 ) N ;
- u_gate.u_cell sg13g2_slgcp_1 + PLACED ( 1620000 5000 ) N ;

# One flop a chain: chain 3 mixes clocks, chain 5 never reaches scan_out, chain 7 shifts on clk, u_core.loose is on no chain
- u_core.reg_0 sg13g2_sdfrbpq_1 + PLACED ( 1600000 8780 ) N ;
- u_core.reg_1 sg13g2_sdfrbpq_1 + PLACED ( 1620000 8780 ) N ;
- scan_buf_2 sg13g2_buf_1 + PLACED ( 1640000 8780 ) N ;
- u_core.reg_2 sg13g2_sdfrbpq_1 + PLACED ( 1660000 8780 ) N ;
- u_core.reg_3a sg13g2_sdfrbpq_1 + PLACED ( 1680000 8780 ) N ;
- u_core.reg_3b sg13g2_sdfrbpq_1 + PLACED ( 1700000 8780 ) N ;
- u_core.reg_4 sg13g2_sdfrbpq_1 + PLACED ( 1720000 8780 ) N ;
- u_core.reg_5 sg13g2_sdfrbpq_1 + PLACED ( 1740000 8780 ) N ;
- u_core.reg_6 sg13g2_sdfrbpq_1 + PLACED ( 1760000 8780 ) N ;
- u_core.reg_7 sg13g2_sdfrbpq_1 + PLACED ( 1780000 8780 ) N ;
- u_core.loose sg13g2_dfrbpq_1 + PLACED ( 1800000 8780 ) N ;

# Cells in the 40 um east of u_lb1_odd, in the halo of u_lb1_even and in the gap of row 2
- stray_east sg13g2_buf_1 + PLACED ( 1505000 1100000 ) N ;
- stray_halo sg13g2_buf_1 + PLACED ( 80500 1100000 ) N ;
- stray_gap sg13g2_buf_1 + PLACED ( 790000 1100000 ) N ;
END COMPONENTS

# in_valid on the east edge, apb_psel on the south edge, debug_probe on no planned edge, out_ready on TopMetal1, VSS on TopMetal2
PINS 29 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1600000 0 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1610000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1620000 0 ) N ;
- test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1630000 0 ) N ;
- in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal3 ( -130 -130 ) ( 130 130 ) + PLACED ( 2450000 800000 ) N ;
- in_ready + NET in_ready + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -130 -130 ) ( 130 130 ) + PLACED ( 0 805000 ) N ;
- out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal3 ( -130 -130 ) ( 130 130 ) + PLACED ( 2450000 805000 ) N ;
- out_ready + NET out_ready + DIRECTION INPUT + USE SIGNAL + PORT + LAYER TopMetal1 ( -1000 -1000 ) ( 1000 1000 ) + PLACED ( 2450000 810000 ) N ;
- apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 2000000 1635000 ) N ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1640000 0 ) N ;
- debug_probe + NET debug_probe + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1650000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1700000 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1710000 0 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1720000 0 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1730000 0 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1740000 0 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1750000 0 ) N ;
- scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1760000 0 ) N ;
- scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1770000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1800000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1810000 0 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1820000 0 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1830000 0 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1840000 0 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1850000 0 ) N ;
- scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1860000 0 ) N ;
- scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER Metal2 ( -130 -130 ) ( 130 130 ) + PLACED ( 1870000 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + PORT + LAYER TopMetal1 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 1225000 800000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND + PORT + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 1300000 800000 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD ( * VDD ) + ROUTED Metal5 2000 + SHAPE STRIPE ( 100000 5000 ) ( * 1600000 ) topvia1_gen NEW TopMetal1 4000 + SHAPE STRIPE ( 5000 800000 ) ( 2440000 * ) + USE POWER ;
- VSS ( * VSS ) + ROUTED TopMetal1 4000 + SHAPE STRIPE ( 5000 900000 ) ( 2440000 * ) topvia2_gen NEW TopMetal2 4000 + SHAPE STRIPE ( 5000 900000 ) ( 2440000 * ) + USE GROUND ;
END SPECIALNETS

# scan_out[0] climbs to TopMetal1
NETS 24 ;
- clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;
- clk_root ( clkbuf_0 X ) ( u_gate.u_cell CLK ) ( u_core.reg_0 CLK ) ( u_core.reg_2 CLK ) ( u_core.reg_3a CLK ) ( u_core.reg_4 CLK ) ( u_core.reg_5 CLK ) ( u_core.reg_6 CLK ) ( u_core.reg_7 CLK ) ( u_core.loose CLK ) + USE CLOCK ;
- gclk ( u_gate.u_cell GCLK ) ( u_core.reg_1 CLK ) + USE CLOCK ;
- apb_clk ( PIN apb_clk ) ( u_core.reg_3b CLK ) + USE CLOCK ;
- scan_in[0] ( PIN scan_in[0] ) ( u_core.reg_0 SCD ) + USE SIGNAL ;
- scan_out[0] ( u_core.reg_0 Q ) ( PIN scan_out[0] ) + ROUTED Metal4 ( 1600000 100000 ) ( * 120000 ) via4_gen NEW Metal5 ( 1600000 120000 ) ( 1650000 * ) topvia1_gen NEW TopMetal1 ( 1650000 120000 ) ( * 400000 ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( u_core.reg_1 SCD ) + USE SIGNAL ;
- scan_out[1] ( u_core.reg_1 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
- scan_in[2] ( PIN scan_in[2] ) ( scan_buf_2 A ) + USE SIGNAL ;
- scan_buf_2_x ( scan_buf_2 X ) ( u_core.reg_2 SCD ) + USE SIGNAL ;
- scan_out[2] ( u_core.reg_2 Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
- scan_in[3] ( PIN scan_in[3] ) ( u_core.reg_3a SCD ) + USE SIGNAL ;
- q_3a ( u_core.reg_3a Q ) ( u_core.reg_3b SCD ) + USE SIGNAL ;
- scan_out[3] ( u_core.reg_3b Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
- scan_in[4] ( PIN scan_in[4] ) ( u_core.reg_4 SCD ) + USE SIGNAL ;
- scan_out[4] ( u_core.reg_4 Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
- scan_in[5] ( PIN scan_in[5] ) ( u_core.reg_5 SCD ) + USE SIGNAL ;
- q_5 ( u_core.reg_5 Q ) ( u_core.loose D ) + USE SIGNAL ;
- scan_out[5] ( PIN scan_out[5] ) + USE SIGNAL ;
- scan_in[6] ( PIN scan_in[6] ) ( u_core.reg_6 SCD ) + USE SIGNAL ;
- scan_out[6] ( u_core.reg_6 Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
- scan_in[7] ( PIN scan_in[7] ) ( u_core.reg_7 SCD ) + USE SIGNAL ;
- scan_out[7] ( u_core.reg_7 Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
- in_valid ( PIN in_valid ) ( u_core.reg_0 D ) + USE SIGNAL ;
END NETS

END DESIGN
