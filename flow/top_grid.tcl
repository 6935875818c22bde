set_thread_count 8
read_db $::env(BUILD)/pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# spine: rails on M1 and M2, straps on M5
# die: M8 and M9 mesh, whose M8 straps cross each partition at 16 um and land on M5 through M6 and M7
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.2
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 16.0 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 16.0 -offset 4.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
define_pdn_grid -name partitions -macro -cells nce_part -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M8 M5} -cut_pitch {0.078 0.078}

# reorder memories, from the M5 straps through their M4 pins
define_pdn_grid -name memories -macro -cells fakeram_256x128 -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
write_db $::env(BUILD)/grid.odb
