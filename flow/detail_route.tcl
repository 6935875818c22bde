set_thread_count 8
set read_physical 0
set corners {SS FF}
source flow/views.tcl
source tools/layout_hooks.tcl
read_db $::env(BUILD)/global_route.odb
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN).func.sdc
source $platform/setRC.tcl
use_extraction_rules $platform/rcx_patterns.rules
set_routing_layers -signal $::env(BOTTOM_LAYER)-$::env(TOP_LAYER)

detailed_route -output_drc $::env(BUILD)/detail_route.drc.rpt -bottom_routing_layer $::env(BOTTOM_LAYER) \
  -top_routing_layer $::env(TOP_LAYER) -verbose 1

# setup and hold on the extracted wires, without padding ends that meet hold narrowly
repair_after_route -0.001 $platform/rcx_patterns.rules

detailed_route -check_only -output_drc $::env(BUILD)/detail_route.drc.rpt
puts "router violations: [regexp -all {violation type} [read [open $::env(BUILD)/detail_route.drc.rpt]]]"
check_routed_wiring

write_db $::env(BUILD)/detail_route.odb
