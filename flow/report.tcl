set_thread_count 8
set read_physical 0
source flow/views.tcl
read_db $::env(BUILD)/detail_place.odb
read_sdc constraints/$::env(DESIGN).func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(BOTTOM_LAYER)-$::env(TOP_LAYER)
estimate_parasitics -placement

# path groups
set memories [get_cells -filter "is_memory || is_macro"]
group_path -name input -from [all_inputs -no_clocks]
group_path -name output -to [all_outputs]
if {[llength $memories]} {
  group_path -name memory_read -from $memories
  group_path -name memory_write -to $memories
}

set report $::env(BUILD)/placed.timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report
report_worst_slack -max -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set summary [open $::env(BUILD)/placed.summary.txt w]
set groups {input output}
if {[llength $memories]} { lappend groups memory_read memory_write }
foreach clock [all_clocks] { lappend groups [get_name $clock] }
foreach group $groups {
  set path [find_timing_paths -path_delay max -group_path_count 1 -path_group $group]
  if {[llength $path]} {
    puts $summary [format "worst slack %-14s %8.1f ps" $group [get_property [lindex $path 0] slack]]
  }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
puts $summary [format "die %.2f x %.2f um, core %.0f um2" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $core_area]
puts $summary [format "cells %d, cell area %.0f um2, taps %.0f um2, macros %.0f um2" $cells $cell_area $tap_area $macro_area]
puts $summary [format "super-low threshold cells %.1f%%" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "utilization %.1f%%" [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $summary
puts [exec cat $::env(BUILD)/placed.summary.txt]
