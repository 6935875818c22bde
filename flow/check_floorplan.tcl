set read_physical 0
source flow/views.tcl
read_db $::env(BUILD)/detail_place.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design $::env(DESIGN)
set failures 0
set checks 0

proc result {name ok detail} {
  global failures checks
  incr checks
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc layer_number {name} {
  return [string range $name 1 end]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# utilization: cells, taps and macros over the core
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$design eq "nce_part"} {
  result utilization [expr {$utilization >= 60.0 && $utilization <= 66.0}] [format "%.1f%% (62%% at the floorplan, 60-66%% placed)" $utilization]
} else {
  result utilization [expr {$utilization <= 95.0}] [format "%.1f%% with the partitions as macros" $utilization]
}

# pins: sides and layers
set top_layer [expr {$design eq "nce_part" ? 5 : 7}]
set wrong_side {}
set high_layer {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pins
      set layer [[$box getTechLayer] getName]
      if {[layer_number $layer] > $top_layer} { lappend high_layer $name }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set side ""
      if {$x <= [$die xMin] + $dbu} { set side west }
      if {$x >= [$die xMax] - $dbu} { set side east }
      if {$y <= [$die yMin] + $dbu} { set side south }
      if {$y >= [$die yMax] - $dbu} { set side north }
      if {$design eq "nce_part"} {
        set want west
      } elseif {[regexp {^(grid_|est_|cov_)} $name]} {
        set want south
      } else {
        set want north
      }
      if {$side ne $want} { lappend wrong_side "$name:$side" }
    }
  }
}
result pin_sides [expr {[llength $wrong_side] == 0}] "$pins pin shapes, [llength $wrong_side] off their edge [lrange $wrong_side 0 4]"
result pin_layers [expr {[llength $high_layer] == 0}] "pins at most on M$top_layer, [llength $high_layer] above"

# south pin order at the top: grid, then estimates, then covariance, each bus MSB first from west to east
if {$design eq "nce_top"} {
  set order {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(grid|est|cov)_data\[([0-9]+)\]$} $name -> bus bit]} { continue }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    lappend order [list [$box xMin] [lsearch {grid est cov} $bus] $bit]
  }
  set previous {-1 -1 0}
  set misplaced 0
  foreach pin [lsort -integer -index 0 $order] {
    lassign $pin x bus bit
    lassign $previous px pbus pbit
    if {$bus < $pbus || ($bus == $pbus && $bit >= $pbit)} { incr misplaced }
    set previous $pin
  }
  result south_order [expr {$misplaced == 0}] "[llength $order] data pins, $misplaced out of order"
}

# macros: orientation and place
if {$design eq "nce_part"} {
  set bad {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x64"} {
      lassign [$inst getLocation] x y
      set top_row [expr {abs($y + [[$inst getMaster] getHeight] - [$core yMax]) < $dbu}]
      set bottom_row [expr {abs($y - [$core yMin]) < $dbu}]
      if {!($top_row || $bottom_row) || [$inst getOrient] ni {R0 MY}} { lappend bad [$inst getName] }
    } elseif {$master eq "fakeram7_64x256"} {
      lassign [$inst getLocation] x y
      # upright or mirrored about x, the pins face west toward the lanes either way
      if {abs($x + [[$inst getMaster] getWidth] - [$core xMax]) > $dbu || [$inst getOrient] ni {R0 MX}} { lappend bad [$inst getName] }
    }
  }
  result macro_places [expr {[llength $bad] == 0}] "buffers on the south and north sides, store at the east end; [llength $bad] misplaced"
} else {
  set bad {}
  set want {u_part0 MY u_part1 R0 u_part2 MY u_part3 R0}
  foreach {name orient} $want {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getOrient] ne $orient} { lappend bad $name }
  }
  result partition_orient [expr {[llength $bad] == 0}] "u_part0 and u_part2 MY, u_part1 and u_part3 R0; [llength $bad] wrong"
  foreach {south north} {u_part0 u_part2 u_part1 u_part3} {
    set lower [[$block findInst $south] getBBox]
    set upper [[$block findInst $north] getBBox]
    set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
    result channel_$south [expr {$gap >= 0 && $gap <= 12.0}] [format "%s to %s: %.2f um (at most 12)" $south $north $gap]
  }
}

# latency: registers from a south data pin to each partition's input register, which is the partition's
# own first register behind its pin
if {$design eq "nce_top"} {
  proc flops_to_partition {start limit} {
    set best {}
    set front [list [list $start 0]]
    set seen [dict create]
    while {[llength $front]} {
      set next {}
      foreach item $front {
        lassign $item net count
        if {[dict exists $seen [$net getName]]} { continue }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} { continue }
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            if {[$master getName] eq "nce_part"} { dict set best [$inst getName] [expr {$count + 1}] }
            continue
          }
          set flop [regexp {^(SDF|DFF)} [$master getName]]
          if {$flop && [[$iterm getMTerm] getName] ne "D"} { continue }
          if {$count + $flop > $limit} { continue }
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [list [$out getNet] [expr {$count + $flop}]]
            }
          }
        }
      }
      set front $next
    }
    return $best
  }
  set worst 0
  set detail {}
  foreach bus {grid_data est_data} {
    foreach bit {767 0} {
      set reach [flops_to_partition [[$block findBTerm "$bus\[$bit\]"] getNet] 6]
      foreach {part registers} $reach {
        set worst [expr {max($worst, $registers)}]
        lappend detail "$bus\[$bit\]->$part:$registers"
      }
    }
  }
  result latency [expr {$worst > 0 && $worst <= 4}] "at most $worst registers to the farthest partition's input register (at most 4): $detail"
}

# supply straps stay on the level's own layers
set supply_top [expr {$design eq "nce_part" ? 5 : 9}]
set high_straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { continue }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [regexp {^M([0-9]+)$} [$layer getName] -> number] && $number > $supply_top} {
        incr high_straps
      }
    }
  }
}
result supply_layers [expr {$high_straps == 0}] "supply shapes at most on M$supply_top, $high_straps above"

# scan: every flop but the reset synchronizers is a scan flop, and each chain runs in one clock domain
# from its scan_in port to its scan_out port
source flow/scan_procs.tcl
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![string match *reset* [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
result scan_flops [expr {[llength $plain] == 0}] "$scan_flops scan flops, [llength $plain] plain flops off the chains [lrange $plain 0 2]"

# the next element of a chain behind a net, through repair buffers: a flop's SI, a partition's scan_in
# or a scan_out port
proc chain_next {net depth} {
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || [string match scan_in* $pin]} { return [list iterm $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
  }
  if {$depth == 0} { return {} }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$cell getMaster] getName]]} { continue }
    foreach out [$cell getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set found [chain_next [$out getNet] [expr {$depth - 1}]]
        if {[llength $found]} { return $found }
      }
    }
  }
  return {}
}

set chained 0
set broken {}
set mixed {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} { continue }
  set net [$bterm getNet]
  set length 0
  set domains {}
  set end ""
  while {$net ne "NULL" && $length < 100000} {
    lassign [chain_next $net 16] kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {$kind ne "iterm"} { break }
    set inst [$item getInst]
    set pin [[$item getMTerm] getName]
    if {$pin ne "SI"} {
      # a partition passes the chain through its own ports
      set net [[$inst findITerm "scan_out\[[string range $pin 8 end-1]\]"] getNet]
      continue
    }
    incr length
    set domain [clock_port $inst]
    if {$domain ni $domains} { lappend domains $domain }
    set net [[$inst findITerm QN] getNet]
  }
  incr chained $length
  if {$end ne "scan_out\[$chain\]"} { lappend broken "scan_in\[$chain\]->$end" }
  if {[llength $domains] > 1} { lappend mixed "chain $chain: $domains" }
}
result scan_chains [expr {[llength $broken] == 0}] "$chained flops on chains at this level, [llength $broken] chains broken [lrange $broken 0 2]"
result scan_domains [expr {[llength $mixed] == 0}] "[llength $mixed] chains mixing clock domains [lrange $mixed 0 1]"

puts "floorplan check of $design: [expr {$checks - $failures}] passed, $failures failed"
if {$failures} { exit 1 }
