set_thread_count 4
set read_physical 0
source flow/views.tcl
source flow/parasitics.tcl
read_db $::env(BUILD)/eco.odb

# the layout tool's own extraction, as the routed stages of release 1.0 ran it, or the flow's, which sign-off
# runs the same way
if {$::env(EXTRACTION) eq "tool"} {
  source $platform/setRC.tcl
  set_routing_layers -signal $::env(BOTTOM_LAYER)-$::env(TOP_LAYER)
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  set label "layout tool extraction"
} else {
  read_spef $::env(BUILD)/eco.spef
  set label "open tool extraction"
}
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN).func.sdc

set line [format "%-24s %s" $label $corner]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
  append line [format "  mean %s %.2f ps" $clock [mean_clock_arrival $clock]]
}
append line [format "  setup %.2f ps  hold %.2f ps" [worst_slack max] [worst_slack min]]
puts $line
