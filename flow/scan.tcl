set_thread_count 8
read_db $::env(BUILD)/grid.odb

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
set scan_enable [port_net scan_en]

# scan flops
# the kit's scan flop differs from the plain flop only by SE and SI, so each flop is rebuilt under its own name
# with the same connections; flops with an asynchronous clear have no scan twin and stay off the chains
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} continue
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped"

global_connect
write_db $::env(BUILD)/scan.odb
