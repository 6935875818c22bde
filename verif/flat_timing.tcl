set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set platform $::env(FLOW_HOME)/platforms/asap7
set design [expr {[info exists ::env(DESIGN)] ? $::env(DESIGN) : "nce_top"}]
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/top"}]
set blocks [expr {[info exists ::env(BLOCKS)] ? $::env(BLOCKS) : "nce_part"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/flat"}]

proc stop {text} {
  puts "FAIL  flat timing: $text"
  exit 1
}

# session
foreach name {CORNER MODE MEMORIES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {SS FF}} { stop "CORNER is $corner, not SS or FF" }
if {$mode ni {func shift}} { stop "MODE is $mode, not func or shift" }
set tag $mode.[string tolower $corner]
file mkdir $out
file delete $out/$tag.rpt $out/$tag.summary.txt

# inputs
# the partitions are read as their own routed netlists, so no timing view of a block is loaded
set netlists {}
if {[llength $blocks]} {
  lappend netlists $build/../part/final.v
}
lappend netlists $build/final.v
set sdc build/sdc/$design.$mode.[string tolower $corner].sdc
foreach file [list {*}$netlists $build/final.[string tolower $corner].spef $sdc] {
  if {![file exists $file]} { stop "$file is missing" }
}
if {[llength $blocks]} {
  set block_spef $build/../part/final.[string tolower $corner].spef
  if {![file exists $block_spef]} { stop "$block_spef is missing" }
}

# libraries
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set files [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]]
    if {![llength $files]} { stop "no $group $vt library at $corner" }
    read_liberty [lindex $files end]
  }
}
foreach memory $::env(MEMORIES) {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# netlist
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $design]} { stop "$design does not link: a cell has no Liberty" }
set partitions {}
foreach block $blocks {
  foreach inst [get_cells -quiet -filter "ref_name == $block"] {
    lappend partitions [get_full_name $inst]
  }
}
if {[llength $blocks] && ![llength $partitions]} { stop "no instance of $blocks in $design" }

# parasitics
read_spef $build/final.[string tolower $corner].spef
foreach partition $partitions {
  read_spef -path $partition $block_spef
}

# nets with loads but no parasitics, counted by level; every one must be annotated
set unannotated {}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} break
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || ![llength [sta::net_load_pins $net]]} continue
  set scope top
  foreach partition $partitions {
    if {[string match $partition/* $name]} { set scope $partition }
  }
  dict incr unannotated $scope
}
set cell_counts {}
foreach inst [get_cells -hierarchical -quiet *] {
  if {[get_property $inst is_hierarchical]} continue
  set scope top
  foreach partition $partitions {
    if {[string match $partition/* [get_full_name $inst]]} { set scope $partition }
  }
  dict incr cell_counts $scope
}
set parasitics_ok 1
set parasitics_lines {}
foreach scope [list top {*}$partitions] {
  set missing [expr {[dict exists $unannotated $scope] ? [dict get $unannotated $scope] : 0}]
  set cells [expr {[dict exists $cell_counts $scope] ? [dict get $cell_counts $scope] : 0}]
  lappend parasitics_lines [format "%-8s %7d cells, %5d loaded nets without parasitics" $scope $cells $missing]
  if {$cells == 0 || $missing > 0} { set parasitics_ok 0 }
}

# constraints
# read after the parasitics, as sign-off reads them, so that the port budgets count from the extracted mean
# clock arrival; in the flat design that mean takes in the partitions' registers too
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# the memories have a typical view only, so those of the partitions carry twice the derate too, as the
# partition's own constraints give them
foreach memory $::env(MEMORIES) {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells $memory]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells $memory]
}

# sides of the checks: setup at the slow corner, hold at both
set sides [expr {$corner eq "SS" ? {max min} : {min}}]
set check_name [dict create max setup min hold]

set report [open $out/$tag.rpt w]
puts $report "flat timing of $design, mode $mode, corner $corner"
puts $report "netlists: [join $netlists { }]"
puts $report "partitions: [expr {[llength $partitions] ? [join $partitions { }] : {none}}]"
puts $report ""
puts $report "parasitics"
foreach line $parasitics_lines { puts $report $line }
close $report

# paths
foreach side $sides {
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $out/$tag.rpt
}

# slack by path group
# an endpoint that fails in two groups counts once in the totals, with its worst slack
set group_lines {}
set worst {}
set total {}
set failing {}
foreach side $sides {
  set groups {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
    dict set groups [$end path_group_name] [list [get_property $end slack] 0.0 0]
  }
  set ends {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $end slack]
    if {$slack >= 0} continue
    set group [$end path_group_name]
    lassign [dict get $groups $group] group_worst group_total group_count
    dict set groups $group [list $group_worst [expr {$group_total + $slack}] [incr group_count]]
    set pin [get_full_name [get_property $end endpoint]]
    if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} { dict set ends $pin $slack }
  }
  if {![dict size $groups]} { stop "no [dict get $check_name $side] check was timed" }
  set side_worst ""
  dict for {group figures} $groups {
    lassign $figures group_worst group_total group_count
    lappend group_lines [format "%-6s %-14s %9.1f %10.1f %8d" [dict get $check_name $side] $group $group_worst \
      $group_total $group_count]
    if {$side_worst eq "" || $group_worst < $side_worst} { set side_worst $group_worst }
  }
  dict set worst $side $side_worst
  dict set total $side [tcl::mathop::+ 0.0 {*}[dict values $ends]]
  dict set failing $side [dict size $ends]
}

# clock arrival at the registers
# the arrival of a pin is taken midway between early and late, as the constraints' port budgets take it;
# memories, clock gates and dividers are no registers of the tree and are left out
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

set clock_lines {}
set means {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [register_arrivals $clock]
  set scopes {}
  dict for {pin time} $arrivals {
    set scope top
    foreach partition $partitions {
      if {[string match $partition/* $pin]} { set scope $partition }
    }
    dict lappend scopes $scope $time
    dict lappend scopes all $time
  }
  if {[dict size $scopes] < 3} { dict unset scopes all }
  foreach scope [list top {*}$partitions all] {
    if {![dict exists $scopes $scope]} continue
    lassign [spread [dict get $scopes $scope]] count low mean high skew
    dict set means $name $scope $mean
    lappend clock_lines [format "%-6s %-8s %7d %7.1f %7.1f %7.1f %7.1f" $name $scope $count $low $mean $high $skew]
  }
}
set offset_lines {}
dict for {name scopes} $means {
  if {![dict exists $scopes top]} continue
  foreach partition $partitions {
    if {![dict exists $scopes $partition]} continue
    lappend offset_lines [format "%-6s %-8s %+7.1f" $name $partition \
      [expr {[dict get $scopes $partition] - [dict get $scopes top]}]]
  }
}
if {[dict exists $means clk top] && [dict exists $means aclk top]} {
  lappend offset_lines [format "clk against aclk at the top %+7.1f" \
    [expr {[dict get $means clk top] - [dict get $means aclk top]}]]
}

# summary
set words {}
set failures 0
foreach side $sides {
  incr failures [dict get $failing $side]
  lappend words [format "%s worst %.1f ps, total %.1f ps, %d failing endpoints" [dict get $check_name $side] \
    [dict get $worst $side] [dict get $total $side] [dict get $failing $side]]
}
if {!$parasitics_ok} { lappend words "parasitics incomplete" }
set verdict [expr {$failures == 0 && $parasitics_ok ? "PASS" : "FAIL"}]
set result "$mode $corner: [join $words {; }]: $verdict"

set tables [list "" "slack by path group (ps)" [format "%-6s %-14s %9s %10s %8s" check group worst total failing]]
lappend tables {*}$group_lines "" "clock arrival at register clock pins, rising edge (ps)"
lappend tables [format "%-6s %-8s %7s %7s %7s %7s %7s" clock scope pins min mean max skew] {*}$clock_lines
if {[llength $offset_lines]} {
  lappend tables "" "mean arrival against the top's registers (ps)" {*}$offset_lines
}
lappend tables "" $result
set report [open $out/$tag.rpt a]
puts $report [join $tables \n]
close $report
report_clock_latency -digits 1 >> $out/$tag.rpt
report_clock_skew -digits 1 >> $out/$tag.rpt

set summary [open $out/$tag.summary.txt w]
puts $summary $result
close $summary
puts [join $tables \n]
if {$verdict ne "PASS"} { exit 1 }
