# Finish: fill, checks, and the final database, DEF and netlist

source flow/settings.tcl
load_design $build_dir/5_route.odb
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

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
sram_clock_leads

# results
stage_hook finish
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $build_dir/6_final.v
