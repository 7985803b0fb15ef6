# After detailed routing: timing repair on extracted wires, which the layout tool does in place
# with its own incremental routing.
repair_routed_timing -all_gains -setup_margin $::setup_margin -extract_args "-ext_model_file $::rc_rules"
