# parasitics of the routed wires
# the layout tool's own extraction reads the routed top's clock about 21 ps earlier at SS than sign-off's, with
# every setting of it, so the routed stages write the layout as DEF and have the open tool's extractor read it
# as sign-off does; one SPEF serves every corner, since the rules hold one model
proc extract_routed {name} {
  set def $::env(BUILD)/$name.extract.def
  set spef $::env(BUILD)/$name.spef
  write_def $def
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -no_splash -no_init -threads 1 -exit flow/extract.tcl \
    > $::env(BUILD)/$name.extract.log 2>@1
  file delete $def
  read_spef $spef
  return $spef
}

# worst slack in ps, max or min
proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  lindex $text end
}
