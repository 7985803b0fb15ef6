# Picture of an ECO layout with its new cells marked: the new and changed registers and their
# cones in highlight group 0, the spare cells in group 1, over the placement with routing hidden.
# openroad -no_init -exit scripts/eco_picture.tcl, with PLATFORM_DIR, PICTURE_DEF, PICTURE_PNG
# and ECO_TARGETS (the ECO's list of new and changed registers) set.

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# new cells: cone cells and isolation buffers are named eco_*, registers by the target list
set marked {}
set file [open $::env(ECO_TARGETS)]
while {[gets $file line] >= 0} { dict set marked [lindex $line 1] 1 }
close $file
set new_cells {}
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    lappend spares $inst
  } elseif {[string match eco_* $name] || [dict exists $marked $name]} {
    lappend new_cells $inst
  }
}
puts "eco picture: [llength $new_cells] new cells, [llength $spares] spare cells marked"

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::clear_highlights -1
foreach inst $new_cells { gui::highlight_inst [$inst getName] 0 }
foreach inst $spares { gui::highlight_inst [$inst getName] 1 }
save_image -width 1200 $::env(PICTURE_PNG)
