# ECO round on extracted wires: the layout tool's routed repair, which resizes and buffers,
# routes the changed nets again and extracts, and undoes a round that loses.
repair_routed_timing -all_gains -setup_margin $::setup_margin -hold_margin $::hold_margin_routed -extract_args "-ext_model_file $::rc_rules"
