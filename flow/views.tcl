# Hand-off views of the routed block: abstract LEF, SPEF and netlist

source flow/settings.tcl
load_design $build_dir/6_final.odb
set views $build_dir/views
file mkdir $views

# The abstract blocks every layer in use over the whole die, but for M7: there it blocks only
# the two thirds that the block routes on, so the reserved stripes stay open to the top's
# converter buses.
write_abstract_lef -bloat_occupied_layers $views/pnt.lef
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set m7_obstructions {}
for {set x 0} {$x < $die_width} {set x [expr {$x + $m7_stripe_pitch}]} {
  set right [expr {min($x + $m7_stripe_pitch, $die_width)}]
  if {$x + $m7_stripe_width < $right} {
    append m7_obstructions [format "     RECT %.3f 0 %.3f %.3f ;\n" [expr {$x + $m7_stripe_width}] $right $die_height]
  }
}
set file [open $views/pnt.lef]
set lef [read $file]
close $file
# The writer's own banner line names the build's tools and versions, which the released copy
# leaves out, so that views/ changes only when the views do.
regsub -line {^# generated-by:.*\n} $lef {} lef
if {![regsub {LAYER M7 ;\n\s*RECT[^;]*;\n} $lef "LAYER M7 ;\n$m7_obstructions" lef]} { error "views: no M7 obstruction in the abstract" }
set file [open $views/pnt.lef w]
puts $file "# PNT abstract, written by make views from the routed database; views/ holds the released copy"
puts -nonewline $file $lef
close $file

extract_parasitics -ext_model_file $rc_rules
write_spef $views/pnt.spef
write_verilog -remove_cells [list $tap_cell {*}$fill_cells] $views/pnt.v
file copy -force flow/pnt_func.sdc flow/pnt_scan_shift.sdc $views
