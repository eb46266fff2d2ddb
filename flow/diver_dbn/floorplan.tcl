# Diver-DBN macro rows, blockages and pin sides

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# SRAMs by master and instance name, wherever the hierarchy puts them
set sram {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp {u_(lb[0-3]|vs)_(even|odd)\\?[./]u_macro$} [$inst getName] -> store half]} {
    error "unexpected SRAM instance [$inst getName]"
  }
  dict set sram $store $half $inst
}
if {[llength [dict keys $sram]] != 5} {
  error "expected ten SRAMs, found [dict keys $sram]"
}

set sram_master_db [[lindex [dict values [dict get $sram vs]] 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master_db getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master_db getHeight]]

# Rows, north to south. The pins lie on the bottom edge in R0, and MX turns
# them north. Rows 2 and 3 stand back to back, macro_stack_gap apart, and
# the other rows face each other across channels A (rows 1, 2), B (rows 3,
# 4) and C (rows 4, 5). Channel C has the height set for it, and A and B
# share the rest.
set channel [expr {($core_y1 - $core_y0 - 5 * $sram_height - $channel_c - $macro_stack_gap) / 2.0}]
if {min($channel, $channel_c) < $min_channel} {
  error [format "channels of %.1f and %.1f um, below %.1f" $channel $channel_c $min_channel]
}
set row_y(vs) $core_y0
set row_y(lb3) [snap [expr {$row_y(vs) + $sram_height + $channel_c}] $core_y0 $row_height]
set row_y(lb2) [snap [expr {$row_y(lb3) + $sram_height + $channel}] $core_y0 $row_height]
set row_y(lb1) [expr {$row_y(lb2) + $sram_height + $macro_stack_gap}]
set row_y(lb0) [expr {$core_y1 - $sram_height}]
set row_orient [dict create lb0 R0 lb1 MX lb2 R0 lb3 MX vs MX]

set even_x [snap [expr {$core_x0 + $west_strip}] $core_x0 $site_width]
set odd_x [snap [expr {$even_x + $sram_width + $macro_gap}] $core_x0 $site_width ceil]
set logic_x0 [expr {$odd_x + $sram_width + $macro_keepout}]

foreach store {lb0 lb1 lb2 lb3 vs} {
  foreach half {even odd} x [list $even_x $odd_x] {
    set inst [dict get $sram $store $half]
    place_macro -macro_name [$inst getName] -location [list $x $row_y($store)] \
      -orientation [dict get $row_orient $store]
    $inst setPlacementStatus FIRM
  }
}

set channel_bottom(A) [expr {$row_y(lb1) + $sram_height}]
set channel_top(A) $row_y(lb0)
set channel_bottom(B) [expr {$row_y(lb3) + $sram_height}]
set channel_top(B) $row_y(lb2)
set channel_bottom(C) [expr {$row_y(vs) + $sram_height}]
set channel_top(C) $row_y(lb3)
set channel_heights {}
foreach name {A B C} {
  lappend channel_heights [format "%s=%.2f" $name [expr {$channel_top($name) - $channel_bottom($name)}]]
}

# Placement blockages. The gap between the macros of a row carries only
# north-south wires, and the keep-out leaves the odd macros' pins to their
# capture flops and hold buffers. The channels are held at part density so
# that the placer does not pack the mouths that all read data goes through.
foreach store {lb0 lb1 lb2 lb3 vs} {
  set y0 $row_y($store)
  set y1 [expr {$y0 + $sram_height}]
  create_blockage -region [list [expr {$even_x + $sram_width}] $y0 $odd_x $y1]
  create_blockage -region [list [expr {$odd_x + $sram_width}] $y0 $logic_x0 $y1]
}
foreach name {A B C} {
  create_blockage -region [list $core_x0 $channel_bottom($name) $logic_x0 $channel_top($name)] \
    -max_density [expr {round(100 * $channel_density)}]
}

# Pins
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[matches_any [$bterm getName] $patterns]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

set die [$block getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

# The input stream enters at channel B, beside the west strip that holds
# its registers.
set_io_pin_constraint -pin_names [port_names {in_*}] \
  -region left:[expr {$channel_bottom(B) + 10}]-[expr {$channel_top(B) - 10}]

# The output stream leaves from the middle of the east edge.
set_io_pin_constraint -pin_names [port_names {out_*}] \
  -region right:[expr {0.3 * $die_y1}]-[expr {0.7 * $die_y1}]

# APB on the north edge, over the north-east corner of the logic region
set apb_x1 [expr {$die_x1 - 40}]
set apb_x0 [expr {$apb_x1 - 0.5 * ($die_x1 - $logic_x0)}]
set_io_pin_constraint -pin_names [port_names {apb_*}] -region top:$apb_x0-$apb_x1

# The clock enters the south edge where the macros meet the logic, and the
# other test and reset pins follow it east.
set clock_x [snap $logic_x0 0 $site_width]
place_pin -pin_name clk -layer Metal2 -location [list $clock_x 0] -pin_size {0.2 0.8} \
  -force_to_die_boundary
set_io_pin_constraint -pin_names [port_names {rst_n scan_* test_mode}] \
  -region bottom:[expr {$clock_x + 10}]-[expr {$clock_x + 250}]

place_pins -hor_layers $io_hor_layers -ver_layers $io_ver_layers \
  -min_distance $io_min_distance -corner_avoidance 20
