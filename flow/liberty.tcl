# Timing view of the routed block at one corner (LIBERTY_CORNER: SS or FF), in a session of its own

source flow/settings.tcl
set corner $::env(LIBERTY_CORNER)
load_corner $corner $build_dir/6_final.odb
file mkdir $build_dir/views
set ::clock_tree_built 1

# The model must not carry the ports' driver into every arc, clock port included, so the
# constraints are read here with set_driving_cell passed over; the parent supplies its own.
rename set_driving_cell constraints_driving_cell
proc set_driving_cell {args} {}
read_sdc flow/pnt_func.sdc
rename set_driving_cell ""
rename constraints_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# The functional SDC takes the reset synchronizers' release to det_ready, dm_valid and
# apb_pready out of setup, because the registers behind the port gates are still in reset in
# that cycle. A timing model keeps no exception, so its clock-to-output arcs would carry the
# release, and the top would time it. The release flops' clock arcs are left out of the model
# instead; their paths reach the ports later than the gated registers' at both corners, so the
# earliest arcs stay as they are. Assertion of the resets keeps its arcs.
set_disable_timing -from CLK -to QN [get_cells {u_core_reset.release_stage* u_apb_reset.release_stage*} -filter "ref_name =~ DFFASRHQN*"]

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/views/pnt_$corner.spef
read_spef $build_dir/views/pnt_$corner.spef
set view $build_dir/views/pnt_$corner.lib
write_timing_model -library_name pnt_$corner -cell_name pnt $view
set file [open $view]
set liberty [read $file]
close $file
regsub -line {^/\* generated-by:.*\*/\n} $liberty {} liberty
set file [open $view w]
puts $file "/* PNT timing view at $corner, written by make views from the routed database; views/ holds the released copy */"
puts -nonewline $file $liberty
close $file
