set block [ord::get_db_block]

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

# chains of even length, each on one clock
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

set scan_flops [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set inst
}]
set band 10.0

if {$::env(DESIGN) eq "nce_part"} {
  stitch_chains $scan_flops {scan_in[0] scan_out[0] scan_in[1] scan_out[1] scan_in[2] scan_out[2] scan_in[3] scan_out[3]} $band
} else {
  set main {}
  set register_file {}
  foreach flop $scan_flops {
    switch [clock_port $flop] {
      clk { lappend main $flop }
      aclk { lappend register_file $flop }
      default { error "scan: [$flop getName] has no clock port" }
    }
  }
  stitch_chains $main {scan_in[16] scan_out[16] scan_in[17] scan_out[17] scan_in[18] scan_out[18]} $band
  stitch_chains $register_file {scan_in[19] scan_out[19]} $band

  # each partition's chains between its own scan ports
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "nce_part"} continue
    regexp {(\d+)} [$inst getName] -> part
    for {set chain 0} {$chain < 4} {incr chain} {
      set bit [expr {4 * $part + $chain}]
      set scan_in [$inst findITerm "scan_in\[$chain\]"]
      $scan_in disconnect
      $scan_in connect [port_net "scan_in\[$bit\]"]
      drive_port "scan_out\[$bit\]" [output_net $inst "scan_out\[$chain\]"]
    }
  }
}
