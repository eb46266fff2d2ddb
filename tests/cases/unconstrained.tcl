# Unconstrained endpoints of three flops, counted as the placement checks count them
# FREE="d e" openroad -exit -no_init tests/cases/unconstrained.tcl

set cases [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $cases]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_verilog $cases/unconstrained.v
link_design three_flops

create_clock -name clk -period 10.0 [get_ports clk]
set_output_delay -clock clk 1.0 [get_ports {q r}]

# Inputs named in FREE get no input delay
foreach port {d e rst_n} {
  if {$port ni $::env(FREE)} {
    set_input_delay -clock clk 1.0 [get_ports $port]
  }
}

source $root/flow/endpoints.tcl
puts "unconstrained_endpoints [count_unconstrained_endpoints]"
