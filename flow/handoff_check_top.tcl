# A hand-off view read as a top level would read it

foreach lef $::env(TPCC_TOP_LEFS) {
    read_lef $lef
}
foreach lib $::env(TPCC_TOP_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TPCC_TOP_NETLIST)
link_design tpcc_top

# Time the block's ports against a clock on each of its clock pins
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk [get_ports {rx_tdata* rx_tvalid sym_tdata* sym_tvalid}]
set_output_delay 0 -clock clk [get_ports {can_tdata* can_tvalid rx_tready sym_tready}]
set_input_delay 0 -clock ring_clk [get_ports {ring_in_data* ring_in_valid}]
set_output_delay 0 -clock ring_clk [get_ports {ring_out_data* ring_out_valid}]
report_checks -path_delay max -digits 4
report_checks -path_delay min -digits 4
puts "handoff_check_top: linked tpcc_top with [llength [get_cells *]] cells"
