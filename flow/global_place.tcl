set_thread_count 8
set read_physical 0
source flow/views.tcl
read_db $::env(BUILD)/scan.odb
read_sdc constraints/$::env(DESIGN).func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(BOTTOM_LAYER)-$::env(TOP_LAYER)

# pin registers of the top at their pins
set pin_registers {}
if {$::env(DESIGN) eq "nce_top"} {
  source flow/top_pin_registers.tcl
}

# a first placement to order the scan chains by
global_placement -density $::env(PLACE_DENSITY)
source flow/stitch.tcl

# a buffer on every port, so that the register behind it sees one load
set before {}
foreach inst [[ord::get_db_block] getInsts] { dict set before [$inst getName] 1 }
# the top's outputs drive the chip's load, which the smallest buffer took 55 ps to charge (cov_valid)
if {$::env(DESIGN) eq "nce_top"} {
  buffer_ports -inputs
  buffer_ports -outputs -buffer_cell BUFx4f_ASAP7_75t_SL
} else {
  buffer_ports
}
# repair may size these buffers but keeps their port nets, so that a port never meets logic directly
# each buffer is fixed at its pin for the timing-driven placement, since the port net can no longer be repaired
set core [[ord::get_db_block] getCoreArea]
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
  set pin [$bterm getBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $before [$inst getName]]} { continue }
    set master [$inst getMaster]
    set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend pin_registers $inst
    $net setDoNotTouch 1
    incr kept
  }
}
puts "port buffers kept at their pins: $kept"

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# repair and legalization may size and shift the pin registers and port buffers
foreach cell $pin_registers {
  $cell setPlacementStatus PLACED
}
write_db $::env(BUILD)/global_place.odb
