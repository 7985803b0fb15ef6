# Timing ECO on the final database: one repair round on the sign-off parasitics
# (ECO_PARASITICS: the folder of a sign-off run's SS.spef and FF.spef)

source flow/settings.tcl
load_design $build_dir/6_final.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_wire_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

read_spef -corner slow $::env(ECO_PARASITICS)/SS.spef
read_spef -corner fast $::env(ECO_PARASITICS)/FF.spef
report_worst_slack -max
report_worst_slack -min

# Cells that the round leaves alone keep their places: they are locked through the
# legalization and set free again after it, so that only new and resized cells move.
remove_fillers
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
# Sign-off parasitics need no margin, so only ends that miss get hold buffers.
repair_timing -hold -hold_margin 0

set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
  if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
global_route -end_incremental
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
filler_placement $fill_cells
global_connect

stage_hook eco
write_db $build_dir/7_eco.odb
write_def $build_dir/7_eco.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $build_dir/7_eco.v
