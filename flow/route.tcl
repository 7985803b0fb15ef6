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

# useful skew
# The ends that repair leaves are long tracker and front-end paths whose capture registers the
# tree reaches 50 to 70 ps before their launch registers. Each such register whose own outputs
# have the slack to give gets a buffer on its clock pin, one for the registers of a leaf net.
# Registers on port paths keep their clock, because port budgets count from the mean arrival.
set port_registers {}
foreach inst [concat [get_fanout -from [get_ports {det_* dm_ready apb_p*}] -endpoints_only -only_cells] \
                    [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $inst] 1
}
set skew_groups {}
foreach path [find_timing_paths -path_delay max -group_path_count $skew_ends_max -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  set inst [get_cells -quiet -of_objects $pin]
  if {$inst eq ""} continue
  set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
  if {$clock_pin eq "" || ![regexp {^(SDFH|DFFHQN)} [get_property $inst ref_name]]} continue
  if {[dict exists $port_registers [get_full_name $inst]]} continue
  set given 1e9
  foreach output [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $output slack_max]
    if {[string is double -strict $slack] && $slack < $given} { set given $slack }
  }
  if {$given < $skew_output_slack} continue
  dict lappend skew_groups [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
}
set skew_buffers 0
dict for {leaf pins} $skew_groups {
  set buffer [insert_buffer -buffer_cell $skew_buffer -load_pins [lsort -unique $pins] \
    -buffer_name useful_skew -net_name useful_skew]
  set_dont_touch $buffer
  incr skew_buffers
}
puts "route: $skew_buffers useful-skew buffers for [llength [concat {*}[dict values $skew_groups]]] registers"
estimate_parasitics -global_routing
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
