read_db $::env(BUILD)/$::env(STAGE).odb

# taps, fill and decaps carry no logic and have no model
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  set logic 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} { set logic 1 }
  }
  if {!$logic} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "netlist: $removed cells without logic left out"

write_verilog $::env(NETLIST)
