# Repair on extracted wires

# Repair setup, hold and limits on the extracted routes, with the margins of the
# repair after the tree; the tool routes each round again and undoes rounds that lose.
repair_routed_timing -setup_margin $::repair_setup_margin -hold_margin $::repair_hold_margin \
  -extract_args [list -ext_model_file $::env(EXTRACTION_RULES)] \
  -design_args [list -case_ports -slew_margin $::repair_slew_margin]
