# Clock tree: the register tree, then the SRAM branch, then timing repair on propagated clocks

source flow/settings.tcl
load_design $build_dir/3_place.odb
read_flow_constraints
set_wire_estimates
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM clock pins off the register tree
# The tree builder balances the SRAMs with the registers, which would leave their 50 ps hold to
# delay cells. Their clock pins come off the tree here and get a short branch of their own.
set block [ord::get_db_block]
set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne $sram_master} continue; set inst }]
foreach inst $srams { [$inst findITerm clk] disconnect }

# register tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L {*}[tool_options clock_tree_synthesis]

# SRAM branch
# The register tree reaches the SRAM field only in its late levels, so the SRAMs get a branch
# of their own from the clock port: a root at the port, a trunk at the top of the logic band, a
# buffer for each half of the field, one at mid height in each channel, and a leaf beside the
# two clock pins of each row (at the seam for the lower row, at the top for the upper one).
# Both leaves of a channel lie 42 um from its buffer, so the 16 pins arrive within a few ps.
proc clock_buffer {name x y input} {
  make_instance $name BUFx16f_ASAP7_75t_L
  make_net ${name}_out
  connect_pin $input $name/A
  connect_pin ${name}_out $name/Y
  [[ord::get_db_block] findNet ${name}_out] setSigType CLOCK
  place_inst -name $name -location [list $x $y]
  return ${name}_out
}

set rows {}
foreach inst $srams {
  dict lappend rows [ord::dbu_to_microns [[$inst getBBox] yMin]] $inst
}
set row_bottoms [lsort -real [dict keys $rows]]
set field_bottom [lindex $row_bottoms 0]
set seam [lindex $row_bottoms 1]
set sram_height [ord::dbu_to_microns [[[lindex $srams 0] getMaster] getHeight]]
set channels {}
foreach {west east} [lsort -real -index 0 [lmap inst [dict get $rows $seam] { list [ord::dbu_to_microns [[$inst getBBox] xMin]] $inst }]] {
  set west_edge [ord::dbu_to_microns [[[lindex $west 1] getBBox] xMax]]
  lappend channels [expr {($west_edge + [lindex $east 0]) / 2}]
}
set die_middle [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2}]
set band_top [expr {$field_bottom - 2}]

set root [clock_buffer sram_clock_root $die_middle 4 clk]
set trunk [clock_buffer sram_clock_trunk $die_middle $band_top $root]
set west_half [clock_buffer sram_clock_west [expr {([lindex $channels 0] + [lindex $channels 1]) / 2}] $band_top $trunk]
set east_half [clock_buffer sram_clock_east [expr {([lindex $channels 2] + [lindex $channels 3]) / 2}] $band_top $trunk]
foreach x $channels group {0 1 2 3} {
  set half [expr {$group < 2 ? $west_half : $east_half}]
  set channel [clock_buffer sram_clock_channel$group $x [expr {$seam + $sram_height / 2}] $half]
  foreach bottom $row_bottoms row {lower upper} {
    set leaf [clock_buffer sram_clock_${row}$group $x [expr {$bottom + $sram_height - 2}] $channel]
    foreach inst [dict get $rows $bottom] {
      set box [$inst getBBox]
      if {[ord::dbu_to_microns [$box xMax]] > $x - 40 && [ord::dbu_to_microns [$box xMin]] < $x + 40} {
        connect_pin $leaf [$inst getName]/clk
      }
    }
  }
}
set_dont_touch [get_cells sram_clock_*]
detailed_placement

# register delay
# The branch still ends about as late as the register tree, so buffers go in front of the
# register tree's root until the SRAMs lead by their target at FF. Every register moves alike,
# and port budgets count from their mean arrival. The branch is mostly wire, which does not
# slow down at SS, so the lead there comes out about twice the FF lead, and the SRAM read
# captures need a few hold buffers at SS.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source scripts/sram_clock_lead.tcl
set register_root [lindex [lmap pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  if {[string match sram_clock_* [get_full_name [$pin instance]]]} continue
  get_full_name $pin
}] 0]
for {set steps 0} {[lindex [sram_clock_leads] 1] < $sram_clock_lead_ff + $sram_clock_lead_routing} {incr steps} {
  if {$steps == 12} { error "cts: the SRAM branch is no earlier than the registers after 12 delay buffers" }
  set delay [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $register_root] \
    -buffer_name register_clock_delay -net_name register_clock_delay]
  set_dont_touch $delay
  estimate_parasitics -placement
}
detailed_placement
global_connect

# timing on the built tree
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

stage_hook cts
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build_dir/4_cts.odb
sram_clock_lead [expr {$sram_clock_lead_ff + $sram_clock_lead_routing}]
