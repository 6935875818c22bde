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

# registers that take a partition's output
# a partition's clock pin is reached about 220 ps ahead of the top's registers, and sign-off's extraction
# read that deeper capture clock up to 20 ps later at FF than the flow's (bundle stations, 6 ps short),
# so the capture pins of these paths get 20 ps more hold uncertainty than the constraints' 8 ps for the repair
set capture_pins {}
if {[llength $::env(BLOCKS)]} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  foreach path [find_timing_paths -path_delay min -slack_max 40 -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $start]] getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells -of_objects [get_property $path endpoint]]] {
      if {[string match */CLK [get_full_name $pin]]} { dict set capture_pins [get_full_name $pin] $pin }
    }
  }
  if {[dict size $capture_pins]} {
    set_clock_uncertainty -hold 28 [dict values $capture_pins]
  }
  puts "registers behind partition outputs: [dict size $capture_pins] clock pins with 28 ps hold uncertainty"
}

# setup and hold on the extracted wires
# sign-off's extraction read input hold 7 ps below the flow's at FF, so hold repair aims 12 ps above zero
repair_after_route 12 $platform/rcx_patterns.rules
detailed_route -check_only -output_drc $::env(BUILD)/detail_route.drc.rpt
puts "router violations: [regexp -all {violation type} [read [open $::env(BUILD)/detail_route.drc.rpt]]]"
check_routed_wiring

write_db $::env(BUILD)/detail_route.odb
