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
