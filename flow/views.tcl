set platform $::env(FLOW_HOME)/platforms/asap7

# physical views
if {![info exists read_physical] || $read_physical} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach memory $::env(MEMORIES) {
    read_lef $platform/lef/$memory.lef
  }
  foreach block $::env(BLOCKS) {
    read_lef $::env(BUILD)/../part/$block.lef
  }
}

# one corner a session: SS (default), TT or FF; the steps from the clock tree on repair SS and FF together
if {![info exists corners]} {
  set corners [list [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
# synthesis maps to RVT and LVT, and the super-low threshold cells serve timing repair on the worst paths only
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty {*}$scene [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] end]
    }
  }
  foreach memory $::env(MEMORIES) {
    read_liberty {*}$scene $platform/lib/NLDM/$memory.lib
  }
  foreach block $::env(BLOCKS) {
    read_liberty {*}$scene $::env(BUILD)/../part/$block.[string tolower $corner].lib
  }
}
set corner [lindex $corners 0]
