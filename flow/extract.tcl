set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $::env(MEMORIES) {
  read_lef $platform/lef/$memory.lef
}
foreach block $::env(BLOCKS) {
  read_lef $::env(BUILD)/../part/$block.lef
}
read_def $::env(EXTRACT_DEF)

# via resistances
# the kit's LEF gives the cuts none, so they take the values of the platform's RC script, V9 as V8
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
