set_thread_count 8
set read_physical 0
set corners {SS FF}
source flow/views.tcl
source tools/layout_hooks.tcl
read_db $::env(BUILD)/route_hold.odb
set ::clock_tree_built 1
read_sdc constraints/$::env(DESIGN).func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $::env(BOTTOM_LAYER)-$::env(TOP_LAYER)
set block [ord::get_db_block]

# leftover router violations
# a violation that the router keeps beside a pin is cleared by moving a repair buffer of its net one or two
# sites aside into free space of its row, or by mirroring it in place where the row is full, and routing the
# moved buffer's nets again
proc violation_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {srcs:.*net:(\S+)} $line -> name]} {
      dict set nets $name 1
    }
  }
  close $file
  dict keys $nets
}

proc free_at {inst x} {
  lassign [$inst getLocation] x0 y
  set master [$inst getMaster]
  set x1 [expr {$x + [$master getWidth]}]
  set y1 [expr {$y + [$master getHeight]}]
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst} continue
    set box [$other getBBox]
    if {[$box xMax] <= $x || [$box xMin] >= $x1 || [$box yMax] <= $y || [$box yMin] >= $y1} continue
    return 0
  }
  return 1
}

set report $::env(BUILD)/route_hold.drc.rpt
set site [[[lindex [$block getRows] 0] getSite] getWidth]
for {set round 0} {$round < 3} {incr round} {
  set nets [violation_nets $report]
  if {[llength $nets] == 0} break
  set moved {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst isFixed] || ![[$inst getMaster] isCore] || [$inst getSourceType] ne "TIMING"} continue
      if {[lsearch $moved $inst] >= 0} continue
      lassign [$inst getLocation] x y
      set done 0
      foreach shift [list $site -$site [expr {2 * $site}] [expr {-2 * $site}]] {
        if {[free_at $inst [expr {$x + $shift}]]} {
          $inst setLocation [expr {$x + $shift}] $y
          puts "route fix: [$inst getName] moved by [expr {double($shift) / [$block getDbUnitsPerMicron]}] um"
          set done 1
          break
        }
      }
      if {!$done} {
        $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$inst getOrient]]
        $inst setLocation $x $y
        puts "route fix: [$inst getName] mirrored in place to [$inst getOrient]"
      }
      lappend moved $inst
      break
    }
  }
  if {[llength $moved] == 0} break
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  set report $::env(BUILD)/route_fix.drc.rpt
  detailed_route -output_drc $report -bottom_routing_layer $::env(BOTTOM_LAYER) -top_routing_layer $::env(TOP_LAYER) -verbose 1
  detailed_route -check_only -output_drc $report
}

set report $::env(BUILD)/route_fix.drc.rpt
detailed_route -check_only -output_drc $report
puts "router violations: [regexp -all {violation type} [read [open $report]]]"
check_routed_wiring

write_db $::env(BUILD)/route_fix.odb
