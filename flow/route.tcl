# Routing: global route, repair on routed estimates, detailed route

source flow/settings.tcl
load_design $build_dir/4_cts.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_wire_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route, and repair on its wires
global_route -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
report_worst_slack -max
report_worst_slack -min
report_tns

# detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

stage_hook route
write_db $build_dir/5_route.odb
