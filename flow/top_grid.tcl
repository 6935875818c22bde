set_thread_count 8
read_db $::env(BUILD)/pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [expr {double([[$block getCoreArea] yMin]) / $dbu}]

# the M8 pitch divides the partition's height, and each VSS and VDD pair is centred on a south partition's
# lower edge, so that every partition's M5 straps are landed on at both ends and in the middle, and the
# north pair, one partition height and a channel higher, sees almost the same landings
set part [[ord::get_db] findMaster nce_part]
set part_height [expr {double([$part getHeight]) / $dbu}]
set part_y0 {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $part} {
    lappend part_y0 [expr {double([lindex [$inst getOrigin] 1]) / $dbu}]
  }
}
set part_y0 [lindex [lsort -real $part_y0] 0]
set strap_width 1.6
set strap_spacing 1.0
set m8_pitch [expr {$part_height / 18}]
set m8_offset [expr {fmod($part_y0 - $core_y0 - ($strap_width + $strap_spacing) / 2, $m8_pitch)}]
puts [format "M8 straps: pitch %.3f um, first pair centred %.3f um above the core" $m8_pitch [expr {$m8_offset + ($strap_width + $strap_spacing) / 2}]]

# spine: rails on M1 and M2, straps on M5
# die: M8 and M9 mesh, whose M8 straps land on each partition's M5 straps through M6 and M7
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $m8_pitch -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch 8.0 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
define_pdn_grid -name partitions -macro -cells nce_part -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M8 M5} -cut_pitch {0.078 0.078} -max_rows 8

# reorder memories, from the M5 straps through their M4 pins
define_pdn_grid -name memories -macro -cells fakeram_256x128 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# M6 may be at most 0.64 um wide across its direction, so a stack from M5 to the 1.6 um M8 strap takes eight
# rows of cuts (0.6 um pads), and each one is replaced by two such stacks 0.8 um apart, which gives back most of
# the cuts of a full-width array
set twin_offset [expr {round(0.4 * $dbu)}]
set twin_vias [dict create]
proc twin_via {via} {
  global block twin_vias
  if {[[$via getTopLayer] getName] ne "M8"} {
    return $via
  }
  set name [$via getName]
  if {[dict exists $twin_vias $name]} {
    return [dict get $twin_vias $name]
  }

  # the M8 enclosure shrinks from the strap's width to 0.1 um beyond the cuts
  set reach 0
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      set reach [expr {max($reach, [$box yMax], -[$box yMin])}]
    }
  }
  set twin [odb::dbVia_create $block ${name}_twin]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getName] eq "M8"} {
      odb::dbBox_create $twin $layer [$box xMin] [expr {-$reach - 100}] [$box xMax] [expr {$reach + 100}]
    } else {
      odb::dbBox_create $twin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  dict set twin_vias $name $twin
  return $twin
}

set twin_count 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    set stack {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via ne "NULL" && [[$via getBottomLayer] getName] in {M5 M6 M7}} {
          lappend stack $sbox
        }
      } elseif {[[$sbox getTechLayer] getName] eq "M6"} {
        lappend stack $sbox
      }
    }
    foreach sbox $stack {
      if {[$sbox isVia]} {
        set via [twin_via [$sbox getBlockVia]]
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        foreach shift [list -$twin_offset $twin_offset] {
          odb::dbSBox_create $swire $via $x [expr {$y + $shift}] STRIPE
        }
      } else {
        foreach shift [list -$twin_offset $twin_offset] {
          odb::dbSBox_create $swire [$sbox getTechLayer] [$sbox xMin] [expr {[$sbox yMin] + $shift}] \
            [$sbox xMax] [expr {[$sbox yMax] + $shift}] STRIPE
        }
      }
      odb::dbSBox_destroy $sbox
      incr twin_count
    }
  }
}
if {$twin_count == 0} {
  error "no via stack from M5 to M8 was found"
}
puts "M5 to M8: $twin_count stack shapes doubled"

write_db $::env(BUILD)/grid.odb
