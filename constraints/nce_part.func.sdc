source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 741 [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {fakeram_256x64 fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {fakeram_256x64 fakeram7_64x256}]

# port drivers and loads
# the timing model of the block is written without drivers, because the model would count them into every arc
if {![info exists timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# partition ports
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 445 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 445 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan enable
# scan_en changes only while the tester holds the clocks between shift and capture, so its paths to the scan
# flops and clock gates get two cycles
# the scan shift simulation asserts this protocol
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold -from [get_ports scan_en]
