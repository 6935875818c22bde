set_thread_count 8
read_db $::env(BUILD)/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# pilot buffer along the south side and estimate buffer along the north side
# each pair stands back to back, so that pins face the pin band or a channel shared with the next pair; the
# two banks of one column face each other across a channel, which keeps the read select local
set pin_band 12.0
set channel 12.0
set buffer_width 16.72
set buffer_height 42.0
set pilot [macros fakeram_256x64 $::env(PILOT_MACROS)]
set estimate [macros fakeram_256x64 $::env(ESTIMATE_MACROS)]
if {[llength $pilot] != 6 || [llength $estimate] != 6} {
  error "expected six macros in each buffer, found [llength $pilot] and [llength $estimate]"
}
set slots {2 0 3 1 4 5}
foreach {row y} [list $pilot $core_y0 $estimate [expr {$core_y1 - $buffer_height}]] {
  for {set index 0} {$index < 6} {incr index} {
    set name [lindex $row [lindex $slots $index]]
    set pair [expr {$index / 2}]
    set side [expr {$index % 2}]
    set x [expr {$core_x0 + $pin_band + $pair * (2 * $buffer_width + $channel) + $side * $buffer_width}]
    place_macro -macro_name $name -location [list $x $y] -orientation [expr {$side ? "MY" : "R0"}]
  }
}

# bundle store at the far end of the middle band, pins toward the lanes
# the lower macro is mirrored, so that both read ports meet at the middle and the sparse address and control
# pins face the corners beside the buffer rows, where the logic of the corner areas leaves
set store_width 33.25
set store_height 46.8
set store [macros fakeram7_64x256 $::env(STORE_MACROS)]
set middle [expr {($core_y0 + $core_y1) / 2}]
set x [expr {$core_x1 - $store_width}]
place_macro -macro_name [lindex $store 0] -location [list $x [expr {$middle - $store_height}]] -orientation MX

# the pin grid sets a mirrored macro 24 nm off that of an upright one, so the two cannot abut; they stand
# apart by the M4 spacing to wide metal instead
set store_spacing 0.072
set lower [[$block findInst [lindex $store 0]] getBBox]
place_macro -macro_name [lindex $store 1] -location [list $x [expr {double([$lower yMax]) / $dbu + $store_spacing}]] \
  -orientation R0

# store pin fan-out
# the two read ports put 512 pins on consecutive M4 tracks at the middle of the store's edge, so the rows end
# 10 um short of it, which leaves about 270 M3 and 200 M5 tracks free of cells and rails for them to turn on
set fanout_clear 10.0
set store_y0 [expr {double([$lower yMin]) / $dbu}]
set upper [[$block findInst [lindex $store 1]] getBBox]
set store_y1 [expr {double([$upper yMax]) / $dbu}]
set row_end [expr {int(round(($x - $fanout_clear) * $dbu))}]
set halo [expr {int(round(0.54 * $dbu))}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $store_y0 * $dbu - $halo || [$box yMin] >= $store_y1 * $dbu + $halo} continue
  if {[$box xMax] <= $row_end} continue
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set sites [expr {($row_end - [$box xMin]) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $site_width
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# taps
# rows stop 0.54 um short of each macro, so that the well taps stay clear of the macro edges
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.54 -halo_width_y 0.54

write_db $::env(BUILD)/macros.odb
