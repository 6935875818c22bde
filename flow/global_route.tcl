set_thread_count 8
set read_physical 0
set corners {SS FF}
source flow/views.tcl
read_db $::env(BUILD)/cts.odb
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN).func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M1-$::env(TOP_LAYER)

# a few gcell edges near the pin edge stay short by under a track, which the detailed router resolves
global_route -congestion_report_file $::env(BUILD)/global_route.congestion.rpt -allow_congestion -verbose

# limits and setup on the routes; hold waits for the extracted wires
estimate_parasitics -global_routing
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose
global_route -congestion_report_file $::env(BUILD)/global_route.congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(BUILD)/global_route.odb
