set_thread_count 8
source flow/views.tcl
read_verilog $::env(BUILD)/synth.v
link_design nce_part
read_sdc constraints/nce_part.func.sdc

# areas, with the flops at their scan size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match DFFHQNx* [$master getName]]} {
    set cell_area [expr {$cell_area + 0.27 * $row_height}]
  }
}

# macro sizes
set buffer [[ord::get_db] findMaster fakeram_256x64]
set buffer_width [expr {double([$buffer getWidth]) / $dbu}]
set buffer_height [expr {double([$buffer getHeight]) / $dbu}]
set store [[ord::get_db] findMaster fakeram7_64x256]
set store_height [expr {double([$store getHeight]) / $dbu}]

# outline
# the pin band holds the port registers, and each channel the registers and hold buffers of two facing pin
# edges; the store needs two macro heights between the buffer rows
set pin_band 12.0
set channel 12.0
set store_gap 3.0
set utilization 0.62
set tap_share 0.01
set min_width [expr {$pin_band + 6 * $buffer_width + 3 * $channel}]
set min_height [expr {2 * $buffer_height + 2 * $store_height + 4 * $store_gap}]
set core_needed [expr {($cell_area + $macro_area) * (1 + $tap_share) / $utilization}]
set height [expr {max($min_height, sqrt($core_needed))}]
set width [expr {max($min_width, $core_needed / $height)}]
set sites [expr {int(ceil($width / $site_width))}]
set rows [expr {int(ceil($height / $row_height))}]
if {$rows % 2} { incr rows }
set margin 1.08
set core_x1 [expr {$margin + $sites * $site_width}]
set core_y1 [expr {$margin + $rows * $row_height}]
set die_x1 [expr {$core_x1 + $margin}]
set die_y1 [expr {$core_y1 + $margin}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area [expr {$core_x1 - $margin}] [expr {$core_y1 - $margin}] \
  [expr {100 * ($cell_area + $macro_area) * (1 + $tap_share) / (($core_x1 - $margin) * ($core_y1 - $margin))}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $margin $margin $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

write_db $::env(BUILD)/floorplan.odb
