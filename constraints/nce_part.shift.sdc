source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 10000 [get_ports clk]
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

# shift mode
# scan_en is held high, so that every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
if {![info exists timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# partition ports
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
