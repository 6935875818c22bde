set_thread_count 8
source flow/views.tcl
read_verilog $::env(BUILD)/synth.v
link_design nce_top
read_sdc constraints/nce_top.func.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054
proc microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

# partition and memory sizes
set part [$db findMaster nce_part]
set part_width [microns [$part getWidth]]
set part_height [microns [$part getHeight]]
set reorder [$db findMaster fakeram_256x128]
set reorder_width [microns [$reorder getWidth]]

# column: the two reorder columns face each other across a channel, each kept off the partition's pin edge
# by a band in which the partition pins are reached
set pin_band 4.0
set reorder_channel 16.0
set column_width [expr {2 * ($reorder_width + $pin_band) + $reorder_channel}]

# base: two FIFO entries and a register for every south pin, at half density over the full width
set south_bits 0
foreach bterm [$block getBTerms] {
  if {[regexp {^(grid|est|cov)_} [$bterm getName]]} { incr south_bits }
}
set flop_area [expr {[microns [[$db findMaster SDFHx1_ASAP7_75t_R] getWidth]] * $row_height}]
set die_width [expr {2 * $part_width + $column_width}]
set base_height [expr {max(20.0, 3 * $south_bits * $flop_area * 1.5 / ($die_width * 0.5))}]

# channel between the two partitions of a column
set channel 10.8

set sites [expr {int(ceil($die_width / $site_width))}]
set rows [expr {int(ceil(($base_height + 2 * $part_height + $channel) / $row_height))}]
if {$rows % 2} { incr rows }
set die_x1 [expr {$sites * $site_width}]
set die_y1 [expr {$rows * $row_height}]
puts [format "outline: partitions %.2f x %.2f um, column %.2f um, base %.2f um (%d south bits), die %.2f x %.2f um" \
  $part_width $part_height $column_width $base_height $south_bits $die_x1 $die_y1]

# rows stop two rows short of the south and north edges: a rail on the die edge gets no vias to the straps
set edge_rows 2
set core_y0 [expr {$edge_rows * $row_height}]
set core_y1 [expr {$die_y1 - $edge_rows * $row_height}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_x1 $die_y1] -core_area [list 0 $core_y0 $die_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

write_db $::env(BUILD)/floorplan.odb
