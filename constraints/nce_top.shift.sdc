source /opt/signoff/sdc.tcl

# clocks
# both clocks shift at 10 ns in step, so paths between them are timed as in the functional mode
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name aclk -period 10000 [get_ports aclk]
set_clock_uncertainty -setup 22 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells fakeram_256x128]

# shift mode
# scan_en is held high, so that every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set main [at_mean_arrival clk]
set register_file [at_mean_arrival aclk]

# ports
# every port takes 2 ns, against the clock of its chain for scan and of its bus otherwise
set aclk_inputs [get_ports {aresetn axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_arprot* axi_rready scan_in[19]}]
set aclk_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp* scan_out[19]}]
set clk_inputs [get_ports {rst_n scan_en grid_valid grid_data* grid_index* grid_type* est_valid est_data* est_index* est_port cov_ready}]
set clk_outputs [get_ports {grid_ready est_ready cov_valid cov_data* cov_index*}]
for {set chain 0} {$chain < 19} {incr chain} {
  lappend clk_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$main -max 2000 $clk_inputs
set_input_delay {*}$main -min 0 $clk_inputs
set_output_delay {*}$main -max 2000 $clk_outputs
set_output_delay {*}$main -min 0 $clk_outputs
set_input_delay {*}$register_file -max 2000 $aclk_inputs
set_input_delay {*}$register_file -min 0 $aclk_inputs
set_output_delay {*}$register_file -max 2000 $aclk_outputs
set_output_delay {*}$register_file -min 0 $aclk_outputs
