set_thread_count 8
set read_physical 0
set corners {SS FF}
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
source flow/parasitics.tcl
extract_routed fill
read_sdc constraints/$::env(DESIGN).func.sdc

# clock balance on extracted wires
# the aclk delay chain was sized at the clock tree stage on placement estimates, and the routed tree can
# land the two clocks' mean register arrivals apart at SS. Its buffers move one threshold at a time, lower
# when aclk is late and higher when it is early, while that brings the means closer, and stop within 5 ps.
set swapped {}
set chain [lsort -dictionary [lmap inst [$block getInsts] {
  if {![string match clkdelay_aclk* [$inst getName]]} continue
  $inst getName
}]]
if {[llength $chain] > 0} {
  set gap [expr {[mean_clock_arrival aclk SS] - [mean_clock_arrival clk SS]}]
  puts [format "clock balance: aclk %+.1f ps from clk before the eco, %d buffers in its delay chain" $gap [llength $chain]]
  foreach name $chain {
    if {abs($gap) <= 5.0} break
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set step [expr {$gap > 0 ? {_L$ _SL _R$ _L} : {_SL$ _L _L$ _R}}]
    set target ""
    foreach {pattern replacement} $step {
      if {[regsub $pattern $master $replacement faster]} {
        set target $faster
        break
      }
    }
    if {$target eq ""} continue
    $inst swapMaster [$db findMaster $target]
    set new_gap [expr {[mean_clock_arrival aclk SS] - [mean_clock_arrival clk SS]}]
    if {abs($new_gap) >= abs($gap)} {
      $inst swapMaster [$db findMaster $master]
      break
    }
    dict set swapped $name $target
    set gap $new_gap
  }
  puts [format "clock balance: aclk %+.1f ps from clk with %d chain buffers changed" $gap [dict size $swapped]]
}

# threshold swap on the routed database
# the cells of every setup path within the margin at SS move one threshold lower (RVT to LVT, LVT to SLVT).
# The flavours share their footprint and pins, so no wire moves.
set margin [expr {[info exists ::env(ECO_MARGIN)] ? $::env(ECO_MARGIN) : 0.0}]
set original {}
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
        if {![dict exists $original $name]} {
          dict set original $name $master
        }
        $inst swapMaster $target
        dict set swapped $name $faster
        incr changed
      }
    }
  }
  puts "eco round $round: [llength $paths] paths within $margin ps, $changed cells one threshold lower"
  if {$changed == 0} break
}

# hold guard
# input paths are tight at both corners, and a faster hold or input buffer broke hold at FF by 2 ps, so a
# swapped cell on any hold path within the route's own hold target at FF goes back
for {set round 0} {$round < 5} {incr round} {
  set reverted 0
  foreach path [find_timing_paths -path_delay min -slack_max $::env(HOLD_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $original $name] || ![dict exists $swapped $name]} continue
      [$block findInst $name] swapMaster [$db findMaster [dict get $original $name]]
      dict unset swapped $name
      incr reverted
    }
  }
  puts "eco hold guard round $round: $reverted cells back"
  if {$reverted == 0} break
}

# hold by threshold
# cells of hold paths within the hold margin at FF move one threshold higher (SLVT to LVT, LVT to RVT) where
# the setup slack through them at SS keeps 30 ps
set hold_margin [expr {[info exists ::env(ECO_HOLD)] && $::env(ECO_HOLD) ne "" ? $::env(ECO_HOLD) : ""}]
for {set round 0} {$hold_margin ne "" && $round < 3} {incr round} {
  set changed 0
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[string match clk* $name]} continue
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup < 30.0} continue
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      if {[regsub {_SL$} $master _L slower] || [regsub {_L$} $master _R slower]} {
        if {![dict exists $original $name]} {
          dict set original $name $master
        }
        $inst swapMaster [$db findMaster $slower]
        dict set swapped $name $slower
        incr changed
      }
    }
  }
  puts "eco hold round $round: $changed cells one threshold higher"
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
