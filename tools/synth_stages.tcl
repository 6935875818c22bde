# gatesyn tools/synth_stages.tcl STAGES_DIR TOP SDC OUT_DIR RTL_FILES.. [-- MACRO_LIBERTY..]
# the flow's synthesis, unchanged, with its inner stages written for eqcheck; they leave the netlist as it is
set stages [lindex $argv 0]
set argv [lrange $argv 1 end]
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::stages
}
source tools/synth.tcl
