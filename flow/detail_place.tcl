set_thread_count 8
set read_physical 0
source flow/views.tcl
read_db $::env(BUILD)/global_place.odb
read_sdc constraints/$::env(DESIGN).func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(BOTTOM_LAYER)-$::env(TOP_LAYER)
estimate_parasitics -placement

# slew, capacitance and fanout, then setup
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement
check_placement -verbose

write_db $::env(BUILD)/detail_place.odb
write_def $::env(BUILD)/detail_place.def
