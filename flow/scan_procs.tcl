proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# the scan output port leaves the tie of the netlist and takes the chain's last flop
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
    }
  }
  $bterm connect $net
}

# clock domain of a flop: walk the clock net back through gates and buffers to a port
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} { set next [$iterm getNet]; break }
    }
    if {$next eq "" || $next eq "NULL"} { return "" }
    set net $next
  }
  return ""
}

# the scan flops of each clock with the ports of their chains
proc scan_groups {} {
  set flops [lmap inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set inst
  }]
  if {$::env(DESIGN) eq "nce_part"} {
    return [list $flops {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]}]
  }
  set main {}
  set register_file {}
  foreach flop $flops {
    switch [clock_port $flop] {
      clk { lappend main $flop }
      aclk { lappend register_file $flop }
      default { error "scan: [$flop getName] has no clock port" }
    }
  }
  list $main {scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18]} \
    $register_file {scan_in[19] scan_out[19]}
}

# serpentine order over bands of the core, from south to north
proc serpentine {flops band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

proc stitch {flops first last} {
  set previous [port_net $first]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
  }
  drive_port $last $previous
}

# chains of nearly equal length, each on one clock
proc stitch_chains {flops chains band} {
  set ordered [serpentine $flops $band]
  set count [llength $chains]
  set total [llength $ordered]
  set index 0
  foreach {first last} $chains {
    set from [expr {$total * $index / ($count / 2)}]
    set to [expr {$total * ($index + 1) / ($count / 2) - 1}]
    stitch [lrange $ordered $from $to] $first $last
    puts "scan: $first to $last, [expr {$to - $from + 1}] flops"
    incr index
  }
}

# stitching again after the clock tree

# leaf nets of the tree in serpentine order of their flops' centre, and each net's flops in a row along the
# direction of travel, so that neighbours in a chain share a leaf buffer or clock gate wherever they can
proc leaf_order {flops band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups {}
  foreach flop $flops {
    dict lappend groups [[$flop findITerm CLK] getNet] $flop
  }
  set keyed {}
  dict for {net members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $members {
      lassign [$flop getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set row [expr {int($y / ($band * $dbu))}]
    set sign [expr {$row % 2 ? -1 : 1}]
    set members [lmap entry [lsort -integer -index 0 [lmap flop $members {
      list [expr {$sign * [lindex [$flop getLocation] 0]}] $flop
    }]] { lindex $entry 1 }]
    lappend keyed [list $row [expr {$sign * $x}] $members]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered {*}[lindex $entry 2]
  }
  return $ordered
}

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  expr {[string match BUF* $name] || [string match HB* $name]}
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend found $iterm }
  }
  return $found
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the net that a scan input port brings to the chain, behind its port buffers
proc chain_head {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {[llength [loads $net]] == 1 && [is_buffer [[lindex [loads $net] 0] getInst]]} {
    set net [[[[lindex [loads $net] 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# the pin that a scan output port takes the chain's last flop on: the input of its port buffers, or the port
proc chain_tail {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set tail $bterm
  set net [$bterm getNet]
  while {[llength [loads $net]] == 0 && [llength [$net getBTerms]] == 1 || [llength [loads $net]] == 1 && [llength [$net getBTerms]] == 0} {
    set source [driver $net]
    if {$source eq "" || ![is_buffer [$source getInst]]} break
    set tail [[$source getInst] findITerm A]
    set net [$tail getNet]
  }
  return $tail
}

proc restitch_chains {flops chains band} {
  set heads {}
  set tails {}
  foreach {first last} $chains {
    dict set heads $first [chain_head $first]
    dict set tails $last [chain_tail $last]
  }
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set ordered [leaf_order $flops $band]
  set count [expr {[llength $chains] / 2}]
  set total [llength $ordered]
  set index 0
  foreach {first last} $chains {
    set from [expr {$total * $index / $count}]
    set to [expr {$total * ($index + 1) / $count - 1}]
    set previous [dict get $heads $first]
    set links 0
    set shared 0
    foreach flop [lrange $ordered $from $to] {
      [$flop findITerm SI] connect $previous
      if {$links > 0 && [[$flop findITerm CLK] getNet] eq $clock} { incr shared }
      set clock [[$flop findITerm CLK] getNet]
      set previous [output_net $flop QN]
      incr links
    }
    set tail [dict get $tails $last]
    $tail disconnect
    $tail connect $previous
    puts "scan: $first to $last, [expr {$to - $from + 1}] flops, $shared of [expr {$links - 1}] links on one leaf net"
    incr index
  }
}

# buffers that drive nothing once the chains have moved
proc remove_idle_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![is_buffer $inst]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [loads $net]] > 0 || [llength [$net getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr removed
      set again 1
    }
  }
  return $removed
}
