# Setup paths of a stage at the slow corner for run records: openroad -exit scripts/path_report.tcl
# with DESIGN, BUILD, SDC, THREADS and STAGE set as for the flow.

source flow/common.tcl
read_stage $::env(STAGE)
if {$::env(STAGE) ne "4_place"} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

puts "== ten worst endpoints"
report_checks -path_delay max -corner slow -group_path_count 10 -format end

puts "== worst path"
report_checks -path_delay max -corner slow -digits 3

puts "== SRAM read data to capture flops"
foreach inst [get_cells -hierarchical *u_macro] {
  set name [get_full_name $inst]
  puts "-- $name"
  report_checks -path_delay max -corner slow -through [get_pins $name/B_DOUT*] -format end -group_path_count 1
}

puts "== west inputs"
report_checks -path_delay max -corner slow -from [get_ports {in_valid in_sof in_eol in_data*}] -format end -group_path_count 5
puts "== in_ready"
report_checks -path_delay max -corner slow -to [get_ports in_ready] -digits 3

puts "== east outputs"
report_checks -path_delay max -corner slow -to [get_ports {out_valid out_sof out_eol out_data*}] -format end -group_path_count 3
puts "== out_ready"
report_checks -path_delay max -corner slow -from [get_ports out_ready] -format end -group_path_count 3
puts "== APB"
report_checks -path_delay max -corner slow -from [get_ports apb_p*] -format end -group_path_count 3
report_checks -path_delay max -corner slow -to [get_ports apb_p*] -format end -group_path_count 3
