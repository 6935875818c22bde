source flow/scan_procs.tcl

set block [ord::get_db_block]
foreach {flops ports} [scan_groups] {
  stitch_chains $flops $ports 10.0
}

if {$::env(DESIGN) eq "nce_top"} {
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
