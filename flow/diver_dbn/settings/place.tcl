# Placement settings

set place_density 0.62
set port_buffer sg13g2_buf_4
set port_register_patterns {in_* out_* apb_p*}
set tie_span 40.0
