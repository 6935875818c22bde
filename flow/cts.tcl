set_thread_count 8
set read_physical 0
set corners {SS FF}
source flow/views.tcl
read_db $::env(BUILD)/detail_place.odb
read_sdc constraints/$::env(DESIGN).func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(BOTTOM_LAYER)-$::env(TOP_LAYER)

# clock wires on M5, whose resistance is a third of what the platform assumes for clocks
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the buffer that drives a net, or nothing at a port or a gate
proc driving_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the clock port behind a net, through buffers
proc clock_source {net} {
  while {[driving_buffer $net] ne ""} {
    set net [[[driving_buffer $net] findITerm A] getNet]
  }
  if {[llength [$net getBTerms]] == 0} { return "" }
  return [[lindex [$net getBTerms] 0] getName]
}

# macro clock pins
# the tree builder would put the memories and partitions on a macro tree of their own, so their clock pins are
# taken off and joined to the register tree once it stands
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set pin [$inst findITerm clk]
  lappend macros [list $inst [clock_source [$pin getNet]]]
  $pin disconnect
}

# trees
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -max_skew 25 -apply_ndr none
estimate_parasitics -placement
set ::clock_tree_built 1
report_clock_latency -digits 1

# clock arrival at a pin at the slow corner, midway between early and late, for the rising edge
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -scene SS -digits 3 $pin]
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# ungated nets of each tree, with the clock arrival at their driver
set tree_nets {}
foreach net [$block getNets] {
  set driver [driving_buffer $net]
  if {$driver eq ""} continue
  set port [clock_source $net]
  if {$port eq ""} continue
  dict lappend tree_nets $port [list $net $driver [arrival [get_pins [$driver getName]/Y]]]
}

# macros on the register tree
# each macro's clock pin gets a buffer of its own, fed from the nearest net of the register tree that is early
# enough, and then buffers in front of that one until the pin leads the registers by its lead. A memory leads
# by about 40 ps at the slow corner, so that the registers that drive its inputs meet its 50 ps hold without
# buffers. A partition leads by the mean clock arrival at its own registers, so that these meet the top's
# registers. The buffers stand at the driver of the feeding net and drive the wire to the pin themselves,
# because a long wire on a net of the tree would delay every register below it.
proc lead {inst} {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    return 40.0
  }
  set file [open $::env(BUILD)/../part/$master.ss.latency]
  set latency [string trim [read $file]]
  close $file
  return $latency
}
proc feed {port goal x y} {
  global tree_nets dbu
  set best ""
  set best_distance 1e30
  set earliest ""
  set earliest_time 1e30
  foreach candidate [dict get $tree_nets $port] {
    lassign $candidate net driver time
    if {$time < $earliest_time} {
      set earliest_time $time
      set earliest [list $net $driver]
    }
    lassign [$driver getLocation] dx dy
    set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
    if {$time + 25.0 + 0.15 * $distance > $goal} continue
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $net $driver]
    }
  }
  return [expr {$best eq "" ? $earliest : $best}]
}
# a place next to a cell, in microns
proc beside {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu + 1.0}] [expr {double($y) / $dbu}]]
}
proc goals {feeds} {
  set means {}
  foreach port [lsort -unique [lmap entry $feeds {lindex $entry 1}]] {
    dict set means $port [mean_clock_arrival $port SS]
  }
  set goals {}
  foreach entry $feeds {
    lassign $entry inst port
    dict set goals $inst [expr {[dict get $means $port] - [lead $inst]}]
  }
  return $goals
}
set feeds {}
foreach entry $macros {
  lassign $entry inst port
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [feed $port [expr {[mean_clock_arrival $port SS] - [lead $inst]}] $x $y] net driver
  $pin connect $net
  set name [string map {\\ "" . _ [ _ ] _} [$inst getName]]
  set name [expr {[string match fakeram* [[$inst getMaster] getName]] ? "clkmem_$name" : "clkblock_$name"}]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk] \
    -location [beside $driver] -buffer_name $name -net_name $name]
  lappend feeds [list $inst $port $x $y [$block findInst [get_name $buffer]] 0.0]
}
detailed_placement

# a pin that comes late is fed again from an earlier net, with the estimate's error taken off its goal; an
# earlier net is often farther away, so each pin keeps the feed that came least late
set best {}
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set goals [goals $feeds]
  set next {}
  foreach entry $feeds {
    lassign $entry inst port x y buffer margin
    set late [expr {[arrival [get_pins [$inst getName]/clk]] - [dict get $goals $inst]}]
    set input [$buffer findITerm A]
    set score [expr {max($late, 0.0)}]
    if {![dict exists $best $inst] || $score < [lindex [dict get $best $inst] 0]} {
      dict set best $inst [list $score [$input getNet] [$buffer getLocation]]
    }
    if {$late > 5.0} {
      set margin [expr {$margin + $late + 5.0}]
      lassign [feed $port [expr {[dict get $goals $inst] - $margin}] $x $y] net driver
      $input disconnect
      $input connect $net
      lassign [beside $driver] bx by
      $buffer setLocation [expr {round($bx * $dbu)}] [expr {round($by * $dbu)}]
    }
    lappend next [list $inst $port $x $y $buffer $margin]
  }
  set feeds $next
}
foreach entry $feeds {
  lassign $entry inst port x y buffer
  lassign [dict get $best $inst] score net location
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer setLocation {*}$location
}
detailed_placement

# a pin that is still early gets buffers in front of its own
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set goals [goals $feeds]
  foreach entry $feeds {
    lassign $entry inst port x y buffer
    set pin [get_pins [$inst getName]/clk]
    set count 0
    while {[arrival $pin] + 8.0 < [dict get $goals $inst] && $count < 20} {
      insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins [get_pins [$buffer getName]/A] \
        -buffer_name clkdelay -net_name clkdelay -location [beside $buffer]
      estimate_parasitics -placement
      incr count
    }
  }
  detailed_placement
}
estimate_parasitics -placement
foreach entry $feeds {
  lassign $entry inst port
  set mean [mean_clock_arrival $port SS]
  puts [format "clock tree: %s at %.1f ps, goal %.1f ps, registers of %s at %.1f ps" [$inst getName] \
    [arrival [get_pins [$inst getName]/clk]] [expr {$mean - [lead $inst]}] $port $mean]
}

# clock balance
# clk and aclk must reach their registers together, because the paths between them are timed as ordinary
# paths. The register file's tree is the shorter one, so buffers are added between the aclk port and its tree
# until the mean arrivals meet. The mean arrivals are taken once, and each buffer's delay at the root.
if {[llength [get_clocks -quiet aclk]] > 0} {
  set gap [expr {[mean_clock_arrival clk SS] - [mean_clock_arrival aclk SS]}]
  set bterm [$block findBTerm aclk]
  set root [lindex [[$bterm getNet] getITerms] 0]
  set root_pin [get_pins [[$root getInst] getName]/[[$root getMTerm] getName]]
  set start [arrival $root_pin]
  set box [$bterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin]) / $dbu - 4.0}]
  set added 0.0
  set count 0
  while {$count < 40} {
    set step [expr {$count > 0 ? $added / $count : 0.0}]
    if {$added + $step / 2 >= $gap} break
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets [[$bterm getNet] getName]] \
      -location [list $x [expr {$y - 1.0 * $count}]] -buffer_name clkdelay_aclk -net_name clkdelay_aclk
    incr count
    estimate_parasitics -placement
    set added [expr {[arrival $root_pin] - $start}]
  }
  detailed_placement
  estimate_parasitics -placement
  puts [format "clock balance: %d buffers on aclk, clk at %.1f ps, aclk at %.1f ps" $count \
    [mean_clock_arrival clk SS] [mean_clock_arrival aclk SS]]
}

# scan chains again, in the order of the tree's leaf nets
# the first stitching, by location after the first placement, left neighbours on different leaf buffers and
# clock gates, and each such link needed hold buffers for the skew between them
source flow/scan_procs.tcl
foreach {flops ports} [scan_groups] {
  restitch_chains $flops $ports 10.0
}
puts "scan: [remove_idle_buffers] buffers without loads removed"
detailed_placement
estimate_parasitics -placement

# port budgets against the tree
read_sdc constraints/$::env(DESIGN).func.sdc
report_clock_latency -digits 1
report_clock_skew -digits 1

# setup and hold
repair_timing -setup
# a margin just under zero leaves out the padding of ends that meet hold narrowly, which the repair would
# otherwise add on placement estimates; the routed rounds settle hold on extracted wires
repair_timing -hold -hold_margin -0.001
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(BUILD)/cts.odb

