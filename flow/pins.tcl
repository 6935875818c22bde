set_thread_count 8
read_db $::env(BUILD)/macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]

set ports_file $::env(BUILD)/ports.txt
set ports [open $ports_file w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $ports "[$bterm getName] [$bterm getIoType]"
}
close $ports

# partition pins on the spine side, 2 um inside the corners
# top pins on the south edge across the base, and on the north edge across the column
if {$::env(DESIGN) eq "nce_part"} {
  set edges [list west:M4:2:[expr {$die_y1 - 2}]:0.048:0.012:0]
} else {
  set column_x0 0
  set column_x1 $die_x1
  foreach inst [$block getInsts] {
    if {![string match nce_part [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set top_half [expr {[$box yMax] > [$die yMax] / 2}]
    if {!$top_half} continue
    if {[$box xMax] < [$die xMax] / 2} {
      set column_x0 [expr {double([$box xMax]) / $dbu}]
    } else {
      set column_x1 [expr {double([$box xMin]) / $dbu}]
    }
  }
  set edges [list south:M5:2:[expr {$die_x1 - 2}]:0.048:0.012:0 \
    north:M5:[expr {$column_x0 + 2}]:[expr {$column_x1 - 2}]:0.048:0.012:$die_y1]
}
exec python3 flow/pins.py $::env(DESIGN) $ports_file $::env(BUILD)/pins.place.tcl {*}$edges
source $::env(BUILD)/pins.place.tcl

write_db $::env(BUILD)/pins.odb
