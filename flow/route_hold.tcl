set_thread_count 8
set read_physical 0
set corners {FF}
source flow/views.tcl
source flow/parasitics.tcl
read_db $::env(BUILD)/detail_route.odb
source $platform/setRC.tcl
set_routing_layers -signal $::env(BOTTOM_LAYER)-$::env(TOP_LAYER)

# hold on sign-off's extraction, at FF alone
# the routed repair extracts with the layout tool's own engine, which read hold at FF up to 5 ps better than
# sign-off's extraction in the partition and up to 25 ps better at the top, behind the partitions' outputs,
# and its port budgets took their clock reference before the routed wires were extracted. This session reads
# the parasitics first and the constraints after them, at FF alone, as sign-off does, and the endpoints still
# short get hold buffers, placed and routed incrementally.
extract_routed route_hold
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN).func.sdc

# registers behind input ports
# the layout tool's timer read the hold slack of an input path 0.9 ps above sign-off's on the same
# parasitics (est_data[11] of the partition at FF), so their clock pins get 2 ps more hold uncertainty here
set input_registers {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
  if {[get_property $pin is_port] || [get_property $pin name] ne "D"} continue
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
    dict set input_registers [get_full_name $clock_pin] $clock_pin
  }
}
set_clock_uncertainty -hold 10 [dict values $input_registers]
puts "registers behind input ports: [dict size $input_registers] with 10 ps hold uncertainty"
report_worst_slack -min -digits 1
set hold_margin $::env(HOLD_MARGIN)
if {[worst_slack min] < $hold_margin} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(BUILD)/route_hold.drc.rpt -bottom_routing_layer $::env(BOTTOM_LAYER) \
    -top_routing_layer $::env(TOP_LAYER) -verbose 1
  extract_routed route_hold
  report_worst_slack -min -digits 1
} else {
  file copy -force $::env(BUILD)/detail_route.drc.rpt $::env(BUILD)/route_hold.drc.rpt
}

write_db $::env(BUILD)/route_hold.odb
