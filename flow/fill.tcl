set_thread_count 8
set read_physical 0
source flow/views.tcl
read_db $::env(BUILD)/route_fix.odb

# every row filled, taps kept
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose

detailed_route -check_only -output_drc $::env(BUILD)/fill.drc.rpt
puts "router violations: [regexp -all {violation type} [read [open $::env(BUILD)/fill.drc.rpt]]]"

write_db $::env(BUILD)/fill.odb
write_def $::env(BUILD)/final.def
