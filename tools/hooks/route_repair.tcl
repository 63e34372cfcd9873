# Setup and hold on extracted wires, with routing of the changed nets after
# each round; the tool takes back a round that makes things worse.
repair_routed_timing -setup_margin $::routed_setup_margin -hold_margin $::hold_margin \
  -extract_args [list -ext_model_file $::extraction_rules]
