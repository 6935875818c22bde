source /opt/signoff/sdc.tcl

# clocks
# aclk is divided from clk outside the block and its rising edges coincide with every second clk edge, so both
# clocks start at zero and every path between them is timed
create_clock -name clk -period 741 [get_ports clk]
create_clock -name aclk -period 1482 [get_ports aclk]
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

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set main [at_mean_arrival clk]
set register_file [at_mean_arrival aclk]

# grid bus
set_input_delay {*}$main -max 330 [get_ports {grid_valid grid_data* grid_index* grid_type*}]
set_input_delay {*}$main -min 0 [get_ports {grid_valid grid_data* grid_index* grid_type*}]
set_output_delay {*}$main -max 300 [get_ports grid_ready]
set_output_delay {*}$main -min 0 [get_ports grid_ready]

# estimate bus
set_input_delay {*}$main -max 370 [get_ports {est_valid est_data* est_index* est_port}]
set_input_delay {*}$main -min 0 [get_ports {est_valid est_data* est_index* est_port}]
set_output_delay {*}$main -max 300 [get_ports est_ready]
set_output_delay {*}$main -min 0 [get_ports est_ready]

# covariance bus
set_input_delay {*}$main -max 370 [get_ports cov_ready]
set_input_delay {*}$main -min 0 [get_ports cov_ready]
set_output_delay {*}$main -max 300 [get_ports {cov_valid cov_data* cov_index*}]
set_output_delay {*}$main -min 0 [get_ports {cov_valid cov_data* cov_index*}]

# register file
set_input_delay {*}$register_file -max 810 [get_ports {axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_arprot* axi_rready}]
set_input_delay {*}$register_file -min 0 [get_ports {axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_arprot* axi_rready}]
set_output_delay {*}$register_file -max 810 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_output_delay {*}$register_file -min 0 [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]

# resets
set_input_delay {*}$main -max 370.5 [get_ports rst_n]
set_input_delay {*}$main -min 0 [get_ports rst_n]
set_input_delay {*}$register_file -max 741 [get_ports aresetn]
set_input_delay {*}$register_file -min 0 [get_ports aresetn]

# scan
# chains 0 to 18 shift on clk and chain 19 on aclk
set scan_inputs [get_ports scan_en]
set scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$main -max 370.5 $scan_inputs
set_input_delay {*}$main -min 0 $scan_inputs
set_output_delay {*}$main -max 370.5 $scan_outputs
set_output_delay {*}$main -min 0 $scan_outputs
set_input_delay {*}$register_file -max 741 [get_ports {scan_in[19]}]
set_input_delay {*}$register_file -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$register_file -max 741 [get_ports {scan_out[19]}]
set_output_delay {*}$register_file -min 0 [get_ports {scan_out[19]}]

# scan enable
# scan_en changes only while the tester holds the clocks between shift and capture, so its paths to the scan
# flops and clock gates get two cycles of the capturing clock, which is aclk in the register file
# the scan shift simulation asserts this protocol
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold -end -from [get_ports scan_en]

# scan data
# scan data moves only while scan_en is high, and the shift mode times these ports at its own 10 ns clock, so
# the chains' long runs between the partitions and the north edge get two cycles here
# the equivalence proof holds scan_en at 0, under which scan_in reaches no functional register
set_multicycle_path 2 -setup -from [get_ports scan_in*]
set_multicycle_path 1 -hold -end -from [get_ports scan_in*]
# the RTL ties scan_out low, and the scan shift simulation checks its only use
set_multicycle_path 2 -setup -to [get_ports scan_out*]
set_multicycle_path 1 -hold -end -to [get_ports scan_out*]
