set_thread_count 8
read_db $::env(BUILD)/floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }
set die_x1 [microns [[$block getDieArea] xMax]]
set core_y1 [microns [[$block getCoreArea] yMax]]

# partitions by name: P0 south-west, P1 south-east, P2 north-west, P3 north-east
# the western pair is mirrored so that every partition's pin edge faces the column
set part [$db findMaster nce_part]
set part_width [microns [$part getWidth]]
set part_height [microns [$part getHeight]]
set channel 10.8
set base_height [expr {$core_y1 - 2 * $part_height - $channel}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nce_part"} continue
  if {![regexp {(\d+)} [$inst getName] -> index]} { error "no partition number in [$inst getName]" }
  set east [expr {$index % 2}]
  set north [expr {$index / 2}]
  set x [expr {$east ? $die_x1 - $part_width : 0}]
  set y [expr {$base_height + $north * ($part_height + $channel)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$east ? "R0" : "MY"}]
}

# reorder buffer in the upper half of the column, two columns of macros with their pins on a middle channel
set reorder [$db findMaster fakeram_256x128]
set reorder_width [microns [$reorder getWidth]]
set reorder_height [microns [$reorder getHeight]]
set pin_band 4.0
set upper [expr {($base_height + $part_height + $channel / 2 + $core_y1) / 2}]

# a memory's lowest pins lie 0.05 um from its edge, and a wire entering one on M4 broke the spacing to the
# obstruction of an abutting memory below, so the two levels stand 1 um apart
set stack_gap 1.0
set names [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  $inst getName
}]]
set index 0
foreach name $names {
  set east [expr {$index % 2}]
  set level [expr {$index / 2}]
  set x [expr {$east ? $die_x1 - $part_width - $pin_band - $reorder_width : $part_width + $pin_band}]
  set y [expr {$upper - $reorder_height - $stack_gap / 2 + $level * ($reorder_height + $stack_gap)}]
  place_macro -macro_name $name -location [list $x $y] -orientation [expr {$east ? "R0" : "MY"}]
  incr index
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.54 -halo_width_y 0.54

write_db $::env(BUILD)/macros.odb
