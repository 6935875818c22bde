set_thread_count 8
set read_physical 0
set corners {SS FF}
source flow/views.tcl
read_db $::env(BUILD)/cts.odb
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN).func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(BOTTOM_LAYER)-$::env(TOP_LAYER)

# the route must end without overflow, and the report is written only where some is left
file delete -force $::env(BUILD)/global_route.congestion.rpt
global_route -congestion_report_file $::env(BUILD)/global_route.congestion.rpt -verbose

# limits and setup on the routes, twice, since each route moves some nets; hold waits for the extracted wires
estimate_parasitics -global_routing
repair_design
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -global_routing
  repair_timing -setup
  detailed_placement
  check_placement -verbose
  global_route -congestion_report_file $::env(BUILD)/global_route.congestion.rpt -verbose
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(BUILD)/global_route.odb
