# Placement: global placement, scan stitch, port buffers, repair and legalization

source flow/settings.tcl
load_design $build_dir/2_scan.odb
read_flow_constraints
set_wire_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, then chains by location
global_placement -density $place_density
source flow/scan_stitch.tcl

# timing-driven placement
global_placement -incremental -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement

# port buffers
# test_mode is held by case analysis, which buffer_ports passes over.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
insert_buffer -net test_mode -buffer_cell BUFx4_ASAP7_75t_L -buffer_name test_mode_buffer -net_name test_mode_buffered

# repair and legalization
repair_design
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement

stage_hook place
report_design_area
report_worst_slack -max
report_tns
write_db $build_dir/3_place.odb
