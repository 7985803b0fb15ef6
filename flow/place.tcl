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
# test_mode is held by case analysis, which buffer_ports passes over. It also passed over rst_n,
# whose pin drives the synchronizer's clear directly, so every port left without a buffer gets
# one here. Timing repair on the reset's recovery path later moved loads back onto the rst_n
# pin, so these three port nets are kept as they are from here on.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
foreach port {test_mode rst_n apb_rst_n} {
  set net [[ord::get_db_block] findNet $port]
  set loads [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {!([llength $loads] == 1 && [string match BUF* [lindex $loads 0]])} {
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${port}_buffer -net_name ${port}_buffered
  }
  set_dont_touch [get_nets $port]
}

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
