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
# have the slack to give gets a buffer on its clock pin (useful_skew in settings.tcl).
set skew_groups [useful_skew_groups 0]
useful_skew $skew_groups
puts "route: [dict size $skew_groups] useful-skew buffers for [llength [concat {*}[dict values $skew_groups]]] registers"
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

# useful skew on routed wires
# Detailed routing takes some front-end paths 10 to 15 ps below their slack on global-route
# wires, more than the routed repair wins back (r18). Their capture registers keep 80 ps and
# more at their outputs, so they get the same clock buffers, chosen on extracted wires for the
# ends under the setup margin, in up to skew_rounds_routed rounds. A buffer can take hold from
# a scan neighbour of its registers, so hold is repaired in each round. Cells already placed
# stay where they are, and only the nets of new or resized cells and the leaf nets that lost
# registers are routed again.
set block [ord::get_db_block]
for {set round 1} {$round <= $skew_rounds_routed} {incr round} {
  extract_parasitics -ext_model_file $rc_rules -for_timing
  set skew_groups [useful_skew_groups $setup_margin]
  puts "route: round $round on routed wires, [dict size $skew_groups] useful-skew buffers for [llength [concat {*}[dict values $skew_groups]]] registers"
  if {![dict size $skew_groups]} break
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  global_route -start_incremental
  set changed [useful_skew $skew_groups]
  repair_timing -hold -hold_margin $hold_margin_routed
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED; lappend held $inst }
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend changed [[$iterm getNet] getName] }
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  foreach name [lsort -unique $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/route_skew_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
}
extract_parasitics -ext_model_file $rc_rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build_dir/5_route.odb
