# ECO repair: setup and hold on parasitics extracted from the ECO layout itself, with the
# flow's margins, repeated with incremental routing until that extraction is clean. The
# result takes the name of the flow's routed database, so that the finish stage runs on it.

source flow/settings.tcl
load_design $build_dir/7_eco_route.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
set_wire_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Ends that the routed repair leaves get a clock buffer on their capture registers, as in the
# flow's routing stage, with hold repaired after it. Only the nets of new or resized cells and
# the leaf nets that lost registers are routed again.
proc skew_round {groups} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  global_route -start_incremental
  set changed [useful_skew $groups]
  repair_timing -hold -hold_margin $::hold_margin_routed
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
  detailed_route -output_drc $::build_dir/route_skew_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
}

# A round is the routed repair, or a skew round where the repair before it gained nothing.
set eco_repair_rounds 6
set last_setup -1e9
set history {}
for {set round 0} {1} {incr round} {
  extract_parasitics -ext_model_file $rc_rules -for_timing
  set setup [sta::worst_slack -max]
  set hold [sta::worst_slack -min]
  set tns [sta::total_negative_slack -max]
  puts [format "eco repair: round %d, setup %.1f ps, hold %.1f ps, tns %.1f ps" $round $setup $hold $tns]
  lappend history [list $round $setup $hold $tns]
  if {$setup >= 0 && $hold >= 0} break
  if {$round == $eco_repair_rounds} { puts "eco repair: not clean after $round rounds"; break }
  set groups [useful_skew_groups $setup_margin]
  if {$setup - $last_setup < 0.5 && [dict size $groups]} {
    puts "eco repair: round [expr {$round + 1}] gives [dict size $groups] useful-skew buffers for [llength [concat {*}[dict values $groups]]] registers"
    skew_round $groups
  } else {
    stage_hook eco/repair
  }
  set last_setup $setup
}
report_worst_slack -max
report_worst_slack -min
report_tns
set file [open $build_dir/eco_repair_rounds.txt w]
foreach entry $history { puts $file [format "%d %.1f %.1f %.1f" {*}$entry] }
close $file
write_db $build_dir/5_route.odb
