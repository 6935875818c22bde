set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
set read_physical 0
source flow/views.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$::env(BUILD)/eco.odb"}]
if {![file exists $database]} {
  puts "FAIL  clock check: $database is missing"
  exit 1
}
read_db $database
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$::env(BUILD)/eco.spef"}]
if {![file exists $spef]} {
  puts "FAIL  clock check: $spef is missing"
  exit 1
}
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN).func.sdc
set_propagated_clock [all_clocks]

# register clock pins
# the arrival of a pin is taken midway between early and late, as the constraints' port budgets take it;
# memories, blocks, clock gates and dividers are no registers of the tree and are left out
proc register_arrivals {clock} {
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[get_property $inst is_macro] || [get_property $inst is_memory] || [get_property $inst is_clock_gate]} continue
    set divider 0
    foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      if {[get_property $output is_clock]} { set divider 1 }
    }
    if {$divider} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
  }
  return $found
}
proc spread {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  list [llength $times] $low [expr {[tcl::mathop::+ 0.0 {*}$times] / [llength $times]}] $high [expr {$high - $low}]
}

# port registers
# a register whose D input an input port reaches through logic alone, or whose output reaches an output port so;
# the walks stop at register pins, so each finds only the first register on the way
set port_pins {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
  if {[get_property $pin is_port] || [get_property $pin name] ne "D"} continue
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_register_clock"] {
    dict set port_pins [get_full_name $clock_pin] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin is_port]} continue
  dict set port_pins [get_full_name $pin] 1
}

# memory clock pins
set memory_pins {}
foreach memory $::env(MEMORIES) {
  foreach inst [get_cells -quiet -hierarchical -filter "ref_name == $memory"] {
    lappend memory_pins {*}[get_pins -quiet -of_objects $inst -filter "is_register_clock"]
  }
}

puts "clock arrival at register clock pins of $::env(DESIGN), rising edge, corner $corner (ps)"
puts [format "%-6s %-16s %7s %7s %7s %7s %7s" clock registers pins min mean max skew]
set means {}
set port_skews {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [register_arrivals $clock]
  if {![dict size $arrivals]} {
    puts [format "%-6s %-16s %7d" $name all 0]
    continue
  }
  lassign [spread [dict values $arrivals]] count low mean high skew
  dict set means $name $mean
  puts [format "%-6s %-16s %7d %7.1f %7.1f %7.1f %7.1f" $name all $count $low $mean $high $skew]
  set ports [dict filter $arrivals script {pin time} { dict exists $port_pins $pin }]
  if {[dict size $ports]} {
    lassign [spread [dict values $ports]] count low port_mean high skew
    dict set port_skews $name $skew
    puts [format "%-6s %-16s %7d %7.1f %7.1f %7.1f %7.1f" $name port $count $low $port_mean $high $skew]
    puts [format "%-6s port registers lie %.1f to %+.1f ps from the mean of all" $name [expr {$low - $mean}] \
      [expr {$high - $mean}]]
  } else {
    puts [format "%-6s %-16s %7d" $name port 0]
  }
}

puts ""
puts "memory clock pins against the mean register arrival of their clock (ps)"
foreach pin $memory_pins {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    puts [format "%-60s reached by %d clocks" [get_full_name $pin] [llength $clocks]]
    continue
  }
  set name [get_name $clocks]
  set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  if {![dict exists $means $name]} {
    puts [format "%-60s %-6s %7.1f, no register to compare" [get_full_name $pin] $name $time]
    continue
  }
  puts [format "%-60s %-6s %7.1f %+7.1f" [get_full_name $pin] $name $time [expr {$time - [dict get $means $name]}]]
}

# checks
# skew at the port registers of each clock, and at the top the mean insertion delays of the two clocks at SS
set port_skew_limit [expr {[info exists ::env(PORT_SKEW_LIMIT)] ? $::env(PORT_SKEW_LIMIT) : 60.0}]
set clock_mean_limit [expr {[info exists ::env(CLOCK_MEAN_LIMIT)] ? $::env(CLOCK_MEAN_LIMIT) : 15.0}]

puts ""
set failed 0
if {![dict size $port_skews]} {
  puts "FAIL  port skew $corner: no port register found"
  set failed 1
}
dict for {name skew} $port_skews {
  if {$skew <= $port_skew_limit} {
    puts [format "PASS  port skew %s %s: %.1f ps, limit %.1f ps" $name $corner $skew $port_skew_limit]
  } else {
    puts [format "FAIL  port skew %s %s: %.1f ps, limit %.1f ps" $name $corner $skew $port_skew_limit]
    set failed 1
  }
}
if {[llength [all_clocks]] == 1} {
  puts "note  clock means: $::env(DESIGN) has one clock"
} elseif {$corner eq "SS"} {
  if {![dict exists $means clk] || ![dict exists $means aclk]} {
    puts "FAIL  clock means SS: clk or aclk reaches no register"
    set failed 1
  } else {
    set gap [expr {[dict get $means clk] - [dict get $means aclk]}]
    set verdict [expr {abs($gap) <= $clock_mean_limit ? "PASS" : "FAIL"}]
    puts [format "%s  clock means SS: clk against aclk %+.1f ps, limit %.1f ps" $verdict $gap $clock_mean_limit]
    if {$verdict ne "PASS"} { set failed 1 }
  }
}
if {$failed} { exit 1 }
