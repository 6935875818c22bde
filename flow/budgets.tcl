set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set read_physical 0
source flow/views.tcl
proc stop {text} {
  puts "FAIL  budgets: $text"
  exit 1
}

set database $::env(BUILD)/eco.odb
if {![file exists $database]} { stop "$database is missing" }
read_db $database
read_spef $::env(BUILD)/eco.spef
set ::clock_tree_built 1
set sdc_file constraints/$::env(DESIGN).func.sdc
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# budget lines of the constraints
# each figure must match exactly once, or the table is not written
set handle [open $sdc_file]
set text [read $handle]
close $handle
foreach {key pattern} {
  input_max {set_input_delay\s+\{\*\}\$outside\s+-max\s+([0-9.]+)}
  input_min {set_input_delay\s+\{\*\}\$outside\s+-min\s+([0-9.]+)}
  output_max {set_output_delay\s+\{\*\}\$outside\s+-max\s+([0-9.]+)}
  output_min {set_output_delay\s+\{\*\}\$outside\s+-min\s+([0-9.]+)}
  driver {set_driving_cell\s+-lib_cell\s+(\S+)}
  load {set_load\s+([0-9.]+)\s+\[all_outputs\]}
  reference {set outside \[at_mean_arrival (\S+)\]}
} {
  set found [regexp -all -inline -line $pattern $text]
  if {[llength $found] != 2} { stop "$sdc_file: expected one match of '$pattern', found [expr {[llength $found] / 2}]" }
  set budget($key) [lindex $found 1]
}

# reference pin and its clock arrival
# the arrival is taken midway between early and late, as the constraints take it
set reference [at_mean_arrival $budget(reference)]
set at [lsearch $reference -reference_pin]
if {$at < 0} { stop "no reference pin: the clock tree gave no register arrival" }
set reference_pin [lindex $reference [expr {$at + 1}]]
set early [get_property $reference_pin arrival_min_rise]
set late [get_property $reference_pin arrival_max_rise]
if {$early eq "" || $late eq ""} { stop "no arrival at [get_full_name $reference_pin]" }
set reference_arrival [expr {($early + $late) / 2.0}]

# port groups by bus name
set groups {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  regsub {\[[0-9]+\]$} $name {} group
  dict lappend groups $group $port
}

# worst path of a group
proc worst {side ports direction} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -path_delay $side -from $ports -group_path_count 1 -sort_by_slack]
  } else {
    set ends [find_timing_paths -path_delay $side -to $ports -group_path_count 1 -sort_by_slack]
  }
  if {![llength $ends]} { return [list "" ""] }
  set end [lindex $ends 0]
  set points [get_property $end points]
  if {$direction eq "input"} {
    set time [get_property [lindex $points 0] arrival]
  } else {
    set time [get_property $end required]
  }
  list [format %.1f [get_property $end slack]] [format %.1f $time]
}

set out [open $::env(BUDGETS) w]
puts $out "# [file tail $::env(BUDGETS)]: written by flow/budgets.tcl from $database and $sdc_file at corner $corner; times in ps"
puts $out "# port time: the data arrival at an input port (reference arrival, budget and the driver's delay), the required time at an output port"
puts $out "# reference: clock $budget(reference), mean register arrival [format %.1f $reference_arrival] ps at [get_full_name $reference_pin]"
puts $out "group,direction,width,clock,reference_arrival_ps,budget_max_ps,budget_min_ps,driver,load_ff,setup_slack_ps,setup_port_time_ps,hold_slack_ps,hold_port_time_ps"
set untimed {}
foreach group [lsort [dict keys $groups]] {
  set ports [dict get $groups $group]
  set direction [get_property [lindex $ports 0] direction]
  if {$direction eq "input"} {
    set max $budget(input_max)
    set min $budget(input_min)
    set driver $budget(driver)
    set load ""
  } else {
    set max $budget(output_max)
    set min $budget(output_min)
    set driver ""
    set load $budget(load)
  }
  lassign [worst max $ports $direction] setup_slack setup_time
  lassign [worst min $ports $direction] hold_slack hold_time
  if {$setup_slack eq "" || $hold_slack eq ""} { lappend untimed $group }
  puts $out [join [list $group $direction [llength $ports] $budget(reference) [format %.1f $reference_arrival] $max $min \
    $driver $load $setup_slack $setup_time $hold_slack $hold_time] ,]
}
close $out
set timed [expr {[dict size $groups] - [llength $untimed]}]
puts "PASS  budgets $corner: [dict size $groups] port groups, $timed timed, reference arrival [format %.1f $reference_arrival] ps; untimed: [expr {[llength $untimed] ? [join $untimed {, }] : {none}}]"
