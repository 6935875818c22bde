set_thread_count 8
set read_physical 0
source flow/views.tcl
read_db $::env(BUILD)/eco.odb
set ::clock_tree_built 1
# parasitics ahead of the constraints, whose port budgets resolve their clock reference on them
read_spef $::env(BUILD)/eco.spef
read_sdc constraints/$::env(DESIGN).func.sdc

# netlist and parasitics
# taps and fillers have no signal pins and no model, so they are left out of the netlist
file copy -force $::env(BUILD)/eco.spef $::env(BUILD)/final.[string tolower $corner].spef
if {$corner eq "SS"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set logic 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { set logic 1 }
      }
      if {!$logic} { lappend physical [$master getName] }
    }
  }
  write_verilog -remove_cells $physical $::env(BUILD)/final.v
}

set report $::env(BUILD)/final.[string tolower $corner].rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1 >> $report
report_clock_latency -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# summary
proc figure {args} {
  with_output_to_variable text [list {*}$args -digits 1]
  return [lindex $text end]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set fill_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match FILLER* [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
set summary [open $::env(BUILD)/final.[string tolower $corner].summary.txt w]
puts $summary "corner $corner"
puts $summary "setup worst slack [figure report_worst_slack -max] ps, total [figure report_tns -max] ps"
puts $summary "hold worst slack [figure report_worst_slack -min] ps, total [figure report_tns -min] ps"
puts $summary [format "die %.2f x %.2f um, core %.0f um2" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $core_area]
puts $summary [format "cells %d (taps included), cell area %.0f um2, macros %.0f um2, fillers %.0f um2" $cells $cell_area $macro_area $fill_area]
puts $summary [format "utilization %.1f%%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary
puts [exec cat $::env(BUILD)/final.[string tolower $corner].summary.txt]
