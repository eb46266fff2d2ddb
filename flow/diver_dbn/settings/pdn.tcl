# Power grid settings

set rail_width 0.44
set sram_metal5_width 2.2
set sram_metal5_pitch 12.6
set topmetal1_width 3.2
set topmetal1_pitch 75.6
