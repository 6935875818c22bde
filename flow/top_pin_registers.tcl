set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc sequential {inst} {
  return [regexp {^(SDF|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

proc only_driver {net} {
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr sinks
    }
  }
  if {$sinks != 1 || [llength [$net getBTerms]]} { return "" }
  return $driver
}

proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# registers by bit, and the register that selects the spare entry
set bits [dict create]
set selects [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(u_(grid|est|cov)_fifo)\.(out|spare)_data\\?\[([0-9]+)\\?\]} [$inst getName] -> fifo - kind bit]} {
    dict set bits "$fifo $bit" $kind $inst
  } elseif {[regexp {^(u_(grid|est|cov)_fifo)\.spare_valid} [$inst getName] -> fifo]} {
    dict set selects $fifo $inst
  }
}

# cells and pin of every bit
set clusters {}
set cluster_width 0
set pins_of [dict create]
dict for {key registers} $bits {
  if {![dict exists $registers out] || ![dict exists $registers spare]} { error "pin registers: $key lacks a register" }
  set head [dict get $registers out]
  set spare [dict get $registers spare]

  # an input pin drives the spare register, and at the output stage the head drives the pin through an inverter
  set port ""
  set tail {}
  foreach bterm [[[$spare findITerm D] getNet] getBTerms] { set port $bterm }
  set head_out [[$head findITerm QN] getNet]
  if {$port eq ""} {
    foreach iterm [$head_out getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isOutputSignal] || [sequential $cell]} continue
      foreach out [$cell getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach bterm [[$out getNet] getBTerms] {
          set port $bterm
          set tail [list $cell]
        }
      }
    }
  }
  if {$port eq ""} { error "pin registers: no pin for $key" }

  # multiplexer: cells that feed only the head, two levels deep
  set mux {}
  set first [only_driver [[$head findITerm D] getNet]]
  if {$first ne "" && ![sequential $first]} {
    foreach iterm [$first getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set second [only_driver [$iterm getNet]]
      if {$second ne "" && ![sequential $second] && ![$second isBlock]} { lappend mux $second }
    }
    lappend mux $first
  }

  # a head that the pass control decodes besides the foot station (index, type, port) is left to the placer,
  # because the decode takes most of the cycle behind it while the pin's budget still reaches the column
  set sinks [expr {[llength [$head_out getITerms]] - 1}]
  if {$tail eq {} && $sinks > 1} {
    set cells [list $spare]
  } else {
    set cells [concat [list $spare] $mux [list $head] $tail]
  }
  set width 0
  foreach cell $cells { incr width [[$cell getMaster] getWidth] }
  incr cluster_width $width
  lappend clusters [list [pin_x $port] $width $cells]
  dict lappend pins_of [lindex $key 0] [pin_x $port]
}

# the select register drives every multiplexer of its FIFO, and its buffers form a chain along the pins that
# is slower for each micron than the wire from the valid pin, so it stands a third of the way from the west end
# of its FIFO's pins, where the handshake pins are
dict for {fifo select} $selects {
  set xs [lsort -integer [dict get $pins_of $fifo]]
  set x [expr {(2 * [lindex $xs 0] + [lindex $xs end]) / 3}]
  incr cluster_width [[$select getMaster] getWidth]
  lappend clusters [list $x [[$select getMaster] getWidth] [list $select]]
}
set clusters [lsort -integer -index 0 $clusters]

# rows of the base: enough for the registers of every pin at 70% within the pins' span
set fill 0.7
set span [expr {[lindex $clusters end 0] - [lindex $clusters 0 0]}]
set rows_needed [expr {int(ceil($cluster_width / ($fill * $span)))}]
set base_top [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nce_part"} {
    set base_top [expr {min($base_top, [[$inst getBBox] yMin])}]
  }
}
set base_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $base_top && [$box dx] == [[$block getDieArea] dx]} { lappend base_rows $row }
}
set base_rows [lsort -command {apply {{a b} { expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]} }}} $base_rows]
if {$rows_needed > [llength $base_rows]} {
  error "pin registers: $rows_needed rows needed, the base has [llength $base_rows]"
}
set rows [lrange $base_rows 0 $rows_needed-1]
puts [format "pin registers: %d pins and %d select registers, %.1f um of cells, %d of %d base rows" \
  [dict size $bits] [dict size $selects] [expr {double($cluster_width) / $dbu}] $rows_needed [llength $base_rows]]

# blocked spans in those rows: taps and end caps
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set free [dict create]
foreach row $rows {
  set box [$row getBBox]
  dict set free [$box yMin] [list [$box xMin] {}]
}
set rows_top [[[lindex $rows end] getBBox] yMax]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[$box yMin] >= $rows_top} continue
  dict for {y state} $free {
    if {[$box yMin] < $y + [$site getHeight] && [$box yMax] > $y} {
      lassign $state cursor blocked
      dict set free $y [list $cursor [lappend blocked [list [$box xMin] [$box xMax]]]]
    }
  }
}

# each pin's registers are fixed at the pin's own x for the global placement, so that the pin's budget is spent
# beside the pin and the path to the foot station gets the full cycle
# in pin order, a bit takes the row where it lands nearest its pin, a row's height counting half
set pin_registers {}
set row_origin [[[lindex $rows 0] getBBox] xMin]
set row_end [[[lindex $rows 0] getBBox] xMax]
set displacement 0
foreach cluster $clusters {
  lassign $cluster x width cells
  set target [expr {$x - $width / 2}]
  set best ""
  foreach row $rows {
    set y [[$row getBBox] yMin]
    lassign [dict get $free $y] cursor blocked
    set left [expr {max($cursor, $target, $row_origin)}]
    set left [expr {$row_origin + int(ceil(double($left - $row_origin) / $site_width)) * $site_width}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach span $blocked {
        lassign $span low high
        if {$left < $high && $left + $width > $low} {
          set left [expr {$row_origin + int(ceil(double($high - $row_origin) / $site_width)) * $site_width}]
          set moved 1
        }
      }
    }
    if {$left + $width > $row_end} continue
    set cost [expr {abs($left - $target) + ($y - [[[lindex $rows 0] getBBox] yMin]) / 2}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $left] }
  }
  if {$best eq ""} { error "pin registers: no room near x [expr {double($x) / $dbu}] um" }
  lassign $best cost row left
  set y [[$row getBBox] yMin]
  set displacement [expr {max($displacement, abs($left - $target))}]
  foreach cell $cells {
    $cell setOrient [$row getOrient]
    $cell setLocation $left $y
    $cell setPlacementStatus FIRM
    lappend pin_registers $cell
    incr left [[$cell getMaster] getWidth]
  }
  lassign [dict get $free $y] cursor blocked
  dict set free $y [list $left $blocked]
}
puts [format "pin registers: %d cells fixed, at most %.2f um from their pins" [llength $pin_registers] \
  [expr {double($displacement) / $dbu}]]
