# Finish: fill, checks, and the final database, DEF and netlist

source flow/settings.tcl
load_design $build_dir/5_route.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# Vt mix
# Synthesis and repair take SLVT wherever it gains a little, and the specification allows it
# on at most 35% of the cells. Cells with 50 ps of setup slack or more go back to LVT, most
# slack first and each checked again just before, until SLVT is at most 33% of the cells.
# The footprints are equal, so no wire moves.
set slvt_share 0.33
set slvt_swap_slack 50
extract_parasitics -ext_model_file $rc_rules -for_timing
set cells [get_cells * -filter "ref_name !~ TAPCELL*"]
set slvt {}
foreach inst $cells {
  if {![string match *_ASAP7_75t_SL [get_property $inst ref_name]]} continue
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  if {$worst < 1e8} { lappend slvt [list $worst $inst] }
}
set excess [expr {[llength $slvt] - int($slvt_share * [llength $cells])}]
set swapped 0
foreach entry [lsort -real -decreasing -index 0 $slvt] {
  if {$swapped >= $excess || [lindex $entry 0] < $slvt_swap_slack} break
  set inst [lindex $entry 1]
  set worst 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
  }
  if {$worst < $slvt_swap_slack} continue
  set lvt [string map {_ASAP7_75t_SL _ASAP7_75t_L} [get_property $inst ref_name]]
  if {[replace_cell $inst [lindex [get_lib_cells */$lvt] 0]]} { incr swapped }
}
puts "finish: $swapped SLVT cells back to LVT, [expr {[llength $slvt] - $swapped}] SLVT of [llength $cells] cells left"

# fill
filler_placement $fill_cells
global_connect

# checks
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# timing on extracted wires
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/6_final.spef
read_spef -corner slow $build_dir/6_final.spef
read_spef -corner fast $build_dir/6_final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
source scripts/sram_clock_lead.tcl
sram_clock_lead $sram_clock_lead_ff

# results
stage_hook finish
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $build_dir/6_final.v
