set_thread_count 8
set read_physical 0
source flow/views.tcl
read_db $::env(BUILD)/fill.odb
set db [ord::get_db]
set block [ord::get_db_block]

# extraction drops the router's patches, so the swaps are found in a session that writes nothing but their
# list, and applied to the routed database in a second one
if {[info exists ::env(ECO_APPLY)]} {
  set list [open $::env(BUILD)/eco.swaps]
  set count 0
  foreach line [split [read $list] \n] {
    if {[llength $line] != 2} continue
    lassign $line name master
    [$block findInst $name] swapMaster [$db findMaster $master]
    incr count
  }
  close $list
  puts "eco: $count cells swapped"
  write_db $::env(BUILD)/eco.odb
  write_def $::env(BUILD)/eco.def
  exit
}

set ::clock_tree_built 1
source $platform/setRC.tcl
set_routing_layers -signal M1-$::env(TOP_LAYER)
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc constraints/$::env(DESIGN).func.sdc

# threshold swap on the routed database
# the cells of every setup path within the margin at SS move one threshold lower (RVT to LVT, LVT to SLVT).
# The flavours share their footprint and pins, so no wire moves. The margin covers the difference between
# the flow's extraction and sign-off's, which read one path 8 ps apart on the routed top.
set margin [expr {[info exists ::env(ECO_MARGIN)] ? $::env(ECO_MARGIN) : 0.0}]
set swapped {}
for {set round 0} {$round < 3} {incr round} {
  set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1]
  if {[llength $paths] == 0} break
  set cells {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set changed 0
  foreach name [dict keys $cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {[regsub {_R$} $master _L faster] || [regsub {_L$} $master _SL faster]} {
      set target [$db findMaster $faster]
      if {$target ne "NULL"} {
        $inst swapMaster $target
        dict set swapped $name $faster
        incr changed
      }
    }
  }
  puts "eco round $round: [llength $paths] paths within $margin ps, $changed cells one threshold lower"
  if {$changed == 0} break
}
puts "eco: [dict size $swapped] cells to swap"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set list [open $::env(BUILD)/eco.swaps w]
dict for {name master} $swapped {
  puts $list [list $name $master]
}
close $list
