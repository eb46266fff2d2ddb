# Clock tree and timing repair settings

set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set hold_margin 0.05
set setup_margin 0.0
set clock_gate_pattern sg13g2_*lgcp*
set clock_max_wire_length 400
