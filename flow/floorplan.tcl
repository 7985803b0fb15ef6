# Floorplan: outline, SRAM field, pins, M7 reservation and taps

source flow/settings.tcl
load_design ""
read_verilog $build_dir/synth.v
link_design pnt

# outline
# Width W and height H follow from the synthesized area: W * H = (cells + SRAMs) / 0.56 and
# W = 1.4 H, each rounded up to the size step, unless the outline is frozen.
set cell_area 0.0
set sram_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} { set sram_area [expr {$sram_area + $area}] } else { set cell_area [expr {$cell_area + $area}] }
}
if {[llength $frozen_core]} {
  lassign $frozen_core core_width core_height
} else {
  set core_area [expr {($cell_area + $sram_area) / $core_utilization}]
  set core_height [expr {ceil(sqrt($core_area / $core_aspect) / $size_step) * $size_step}]
  set core_width [expr {ceil($core_height * $core_aspect / $size_step) * $size_step}]
}
puts [format "floorplan: cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $sram_area $core_width $core_height [expr {100 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAM field
# Four groups of two streams span the core from west to east. In group g the A macros (MY, pins
# east) and the B macros (R0, pins west) face one channel; stream 2g takes the north row and
# stream 2g+1 the row below it. The channel takes whatever width the outline leaves.
set srams [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set inst
}]
set master [[lindex $srams 0] getMaster]
set sram_width [ord::dbu_to_microns [$master getWidth]]
set sram_height [ord::dbu_to_microns [$master getHeight]]
set channel [expr {($core_width - 8 * $sram_width) / 4}]
puts [format "floorplan: %d SRAMs, channel %.3f um, logic band %.2f um" [llength $srams] $channel [expr {$core_height - 2 * $sram_height - $sram_row_gap}]]
if {[llength $srams] != 16 || $channel < 20} { error "floorplan: the SRAM field does not fit" }

set core_top [expr {$core_margin + $core_height}]
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {g_stream\\?\[(\d+)\\?\][./]u_sram_([ab])} $name -> stream side]} { error "floorplan: unexpected SRAM $name" }
  set group [expr {$stream / 2}]
  set x [expr {$core_margin + $group * (2 * $sram_width + $channel)}]
  set orientation MY
  if {$side eq "b"} {
    set x [expr {$x + $sram_width + $channel}]
    set orientation R0
  }
  set y [expr {$core_top - $sram_height - ($stream % 2) * ($sram_height + $sram_row_gap)}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
}
set field_bottom [expr {$core_top - 2 * $sram_height - $sram_row_gap}]

# pins
# A top has already placed release 1.0, so every pin takes the layer, shape and place that it has
# in 1.0's floorplan. There the detector ports enter the logic band from the west and the
# demapper ports leave it to the east; clock, resets, APB and test ports come from the south,
# with the clock at the middle.
set pin_file [open $frozen_pins]
set pin_text [read $pin_file]
close $pin_file
set pin_pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) N ;}
set placed_pins 0
foreach {match name layer x1 y1 x2 y2 x y} [regexp -all -inline -- $pin_pattern $pin_text] {
  set center [list [expr {($x + ($x1 + $x2) / 2.0) / 1000.0}] [expr {($y + ($y1 + $y2) / 2.0) / 1000.0}]]
  set size [list [expr {($x2 - $x1) / 1000.0}] [expr {($y2 - $y1) / 1000.0}]]
  place_pin -pin_name $name -layer $layer -location $center -pin_size $size
  incr placed_pins
}
if {$placed_pins != [llength [get_ports *]]} {
  error "$frozen_pins places $placed_pins pins, the design has [llength [get_ports *]]"
}

# M7 reservation
for {set x 0} {$x + $m7_stripe_width <= $die_width} {set x [expr {$x + $m7_stripe_pitch}]} {
  create_obstruction -layer M7 -region [list $x 0 [expr {$x + $m7_stripe_width}] $die_height]
}

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

stage_hook floorplan
write_db $build_dir/1_floorplan.odb
