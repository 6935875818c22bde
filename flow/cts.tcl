set_thread_count 8
set read_physical 0
set corners {SS FF}
source flow/views.tcl
read_db $::env(BUILD)/detail_place.odb
read_sdc constraints/$::env(DESIGN).func.sdc
source $platform/setRC.tcl
set_routing_layers -signal M1-$::env(TOP_LAYER)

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

# memory clock pins
# the tree builder would put the memories on a macro tree of their own, so their clock pins are taken off
# and joined to the register tree once it stands
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match fakeram* [$master getName]]} continue
  set pin [$inst findITerm clk]
  lappend memories [list $inst [clock_source [$pin getNet]]]
  $pin disconnect
}

# trees
# the tree of each clock is bounded in skew, and the partitions' own latency from their timing views counts
# as the insertion delay of their clock pins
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

# memories on the register tree
# each memory's clock pin gets a buffer of its own beside it, fed from the net of the register tree whose
# arrival puts the pin about 40 ps ahead of the registers at the slow corner; the registers that drive its
# inputs then meet its 50 ps hold without buffers. The feed is chosen by an estimate of the wire and buffer
# delay, which three rounds of timing correct.
set lead 40.0
proc feed {port goal x y offset} {
  global tree_nets dbu
  set best ""
  set best_error 1e30
  foreach candidate [dict get $tree_nets $port] {
    lassign $candidate net driver time
    lassign [$driver getLocation] dx dy
    set distance [expr {double(abs($dx - $x) + abs($dy - $y)) / $dbu}]
    set estimate [expr {$time + 25.0 + 0.15 * $distance + $offset}]
    if {abs($estimate - $goal) < $best_error} {
      set best_error [expr {abs($estimate - $goal)}]
      set best [list $net $estimate]
    }
  }
  return $best
}
set feeds {}
foreach entry $memories {
  lassign $entry inst port
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set goal [expr {[mean_clock_arrival $port SS] - $lead}]
  lassign [feed $port $goal $x $y 0.0] net estimate
  $pin connect $net
  set name [string map {\\ "" . _ [ _ ] _} [$inst getName]]
  set side [expr {[$inst getOrient] eq "MY" ? 1.5 : -1.5}]
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins [$inst getName]/clk] \
    -location [list [expr {double($x) / $dbu + $side}] [expr {double($y) / $dbu}]] \
    -buffer_name clkmem_$name -net_name clkmem_$name]
  lappend feeds [list $inst $port $goal $x $y $estimate 0.0 [$block findInst [get_name $buffer]]]
}
detailed_placement
set best {}
for {set round 0} {$round < 4} {incr round} {
  estimate_parasitics -placement
  set next {}
  foreach entry $feeds {
    lassign $entry inst port goal x y estimate offset buffer
    set input [$buffer findITerm A]
    set time [arrival [get_pins [$inst getName]/clk]]
    set miss [expr {abs($time - $goal)}]
    if {![dict exists $best $inst] || $miss < [lindex [dict get $best $inst] 0]} {
      dict set best $inst [list $miss [$input getNet]]
    }
    set offset [expr {$offset + $time - $estimate}]
    if {$miss > 8.0} {
      lassign [feed $port $goal $x $y $offset] net estimate
      $input disconnect
      $input connect $net
    }
    lappend next [list $inst $port $goal $x $y $estimate $offset $buffer]
  }
  set feeds $next
}
foreach entry $feeds {
  lassign $entry inst port goal x y estimate offset buffer
  set input [$buffer findITerm A]
  $input disconnect
  $input connect [lindex [dict get $best $inst] 1]
}
estimate_parasitics -placement
foreach entry $feeds {
  lassign $entry inst port goal
  puts [format "clock tree: %s at %.1f ps, registers of %s at %.1f ps" [$inst getName] \
    [arrival [get_pins [$inst getName]/clk]] $port [expr {$goal + $lead}]]
}

# port budgets against the tree
read_sdc constraints/$::env(DESIGN).func.sdc
report_clock_latency -digits 1
report_clock_skew -digits 1

# setup and hold
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $::env(BUILD)/cts.odb
