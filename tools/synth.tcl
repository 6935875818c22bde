# gatesyn tools/synth.tcl TOP SDC OUT_DIR RTL_FILES.. [-- MACRO_LIBERTY..]
lassign $argv top sdc out
set words [lrange $argv 3 end]
set split [lsearch -exact $words --]
if {$split < 0} {
  set sources $words
  set macros {}
} else {
  set sources [lrange $words 0 $split-1]
  set macros [lrange $words $split+1 end]
}
set_thread_count 8

# slow corner, regular threshold first so that flops and clock cells take it
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] end]
  }
}
foreach lib $macros {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, and scan flops come in at the scan step
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}

# registers as written, in their own polarity, for the equivalence and scan steps, and every memory macro
# kept, also the reorder macro whose upper bits nothing reads
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set boxes {}
if {[info exists ::env(BLACK_BOXES)]} {
  foreach box $::env(BLACK_BOXES) { lappend boxes -blackbox $box }
}
# every module kept, for the cell count of each unit
if {[info exists ::env(KEEP_HIERARCHY)]} {
  set_keep_hierarchy -all
}
read_rtl -top $top {*}$boxes {*}$sources

read_sdc -read_dir /opt/signoff $sdc
synthesize -effort medium

write_netlist $out/synth.v
report_cell_usage -flat > $out/synth.cells.rpt
report_design_area > $out/synth.area.rpt
report_checks -path_count 5 -group_path_count 2 > $out/synth.timing.rpt
report_wns > $out/synth.wns.rpt
if {[info exists ::env(KEEP_HIERARCHY)]} {
  report_cell_usage > $out/units.rpt
}
