# ECO layout: the cone swap, spare cells, clock tree and scan chains on a copy of the released
# final database (ECO_BASE), then routing of the nets that changed. One session, so that the
# incremental global route sees every edit.

source flow/settings.tcl
source flow/eco_apply.tcl
source flow/eco_spares.tcl
source flow/eco_scan.tcl
load_design $::env(ECO_BASE)
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_wire_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# connectivity before the edits, by which the changed nets are found
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  lsort $pins
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_pins $net]
}
set old_cells {}
foreach inst [$block getInsts] { dict set old_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]] }

remove_fillers
global_route -start_incremental

# cone swap
lassign [eco_apply $build_dir/cones.txt eco_] added clocks isolated
eco_place $added $isolated
set new_registers [lmap inst $added { if {![string match SDF* [[$inst getMaster] getName]]} continue; set inst }]

# Cells that the round leaves alone keep their places: they are locked through the
# placement and set free again after it, so that only new cells move. The new cells start
# at the mean place of their nets, which piles a cone onto a few rows beside the register
# file and overflows its routing, so an incremental global placement spreads them first.
set held $isolated
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  lappend held $inst
}
foreach inst $held { $inst setPlacementStatus LOCKED }
set eco_place_density 0.70
global_placement -incremental -density $eco_place_density
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# clock tree, once the new registers have their places
set eco_clock_leaf_limit 4
set clock_leaves_used [eco_connect_clocks $new_registers $clocks $eco_clock_leaf_limit]

# repair on placement wires
# The new cones come from synthesis without wires, so their drivers are sized for loads that
# the layout does not give them. They are repaired here, ahead of routing, and the routed
# rounds that follow take only what extraction adds.
# Old cells are held with dont_touch, so that the repair sizes and buffers the new logic
# alone, and the buffers that keep new loads off old nets stay. Capture registers that still miss get a clock buffer, as in the flow's routing.
set touchable {}
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]] || [$inst isDoNotTouch]} continue
  $inst setDoNotTouch 1
  lappend touchable $inst
}
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
set skew_groups {}
dict for {leaf pins} [useful_skew_groups 0] {
  set pins [lmap pin $pins { if {[[$block findInst [file dirname $pin]] isDoNotTouch]} continue; set pin }]
  if {[llength $pins]} { dict set skew_groups $leaf $pins }
}
useful_skew $skew_groups
puts "eco route: [dict size $skew_groups] useful-skew buffers for [llength [concat {*}[dict values $skew_groups]]] registers"
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
foreach inst $touchable { $inst setDoNotTouch 0 }
report_worst_slack -max
report_worst_slack -min
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $old_cells $name] 1] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# spare cells, and the shift enables of the new registers from the nearest enable net
place_spares
set enables [scan_enable_nets]
foreach inst $new_registers { [$inst findITerm SE] connect [nearest_net $inst $enables 24] }

# scan chains
restitch_chains [file dirname $::env(ECO_BASE)]/scan_chains.txt $build_dir/scan_chains.txt
check_placement
write_db $build_dir/7_eco_place.odb

# nets whose pins changed, or whose cells moved or were resized, lose their wires and are
# routed again
proc reroute_changed {before old_cells} {
  set block [ord::get_db_block]
  set changed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set same [expr {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {!$same} break
      set inst [$iterm getInst]
      set inst_name [$inst getName]
      if {![dict exists $old_cells $inst_name] || [dict get $old_cells $inst_name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
        set same 0
      }
    }
    if {$same} continue
    incr changed
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  return $changed
}
puts "eco route: [reroute_changed $before $old_cells] nets changed by the edits"
global_route -end_incremental

# detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
extract_parasitics -ext_model_file $rc_rules -for_timing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build_dir/7_eco_route.odb
