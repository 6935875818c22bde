source flow/scan_procs.tcl

set block [ord::get_db_block]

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
