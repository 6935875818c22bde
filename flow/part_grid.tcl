set_thread_count 8
read_db $::env(BUILD)/pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2, straps on M5, which are the supply pins of the block
# the top's M8 straps land on the M5 straps, so these run across the whole block, memories included
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.2 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# memories, fed from the M5 straps through their M4 pins
define_pdn_grid -name memories -macro -cells {fakeram_256x64 fakeram7_64x256} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
write_db $::env(BUILD)/grid.odb
