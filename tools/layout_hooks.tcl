# commands of the layout tool that OpenROAD lacks, behind the names that the flow's scripts use

# extraction rules for the extracted timing of the routed stages
proc use_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# setup, hold and limit repair on extracted wires, with new routes, after the first detailed route
proc repair_after_route {hold_margin_ps rules} {
  repair_routed_timing -hold_margin $hold_margin_ps -extract_args [list -ext_model_file $rules]
}

# opens and loops left in the routed wires
proc check_routed_wiring {} {
  check_wiring
}
