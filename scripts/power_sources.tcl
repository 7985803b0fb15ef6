# Bump positions for signoff/pnt_saturation.toml's [power] sources, from a DEF with the power grid.
# The block sits under a flip-chip array with each rail's bumps 50 um apart, VSS offset from
# VDD by half a pitch in both directions. A bump's 16 um pad lands on every M9 strap of its net
# that it covers, and each such strap is fed at the pad's centre line and 6 um above and below.
# openroad -no_init -exit scripts/power_sources.tcl, with PLATFORM_DIR and SOURCES_DEF set.

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} { read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform_dir/lef/fakeram7_256x256.lef
read_def $::env(SOURCES_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set pitch 50.0
set pad 16.0
set strap_width 1.6

foreach net {VDD VSS} start {25.0 50.0} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    }
  }
  set straps [lsort -unique -real $straps]
  if {![llength $straps]} { error "no M9 straps on $net" }
  set points {}
  set reach [expr {$pad / 2 - $strap_width / 2}]
  for {set y $start} {$y < $height} {set y [expr {$y + $pitch}]} {
    for {set x $start} {$x < $width} {set x [expr {$x + $pitch}]} {
      set covered [lmap strap $straps { expr {abs($strap - $x) <= $reach ? $strap : [continue]} }]
      if {![llength $covered]} { error "the $net bump at ($x, $y) covers no M9 strap" }
      foreach strap $covered {
        foreach dy {-6 0 6} {
          lappend points [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
        }
      }
    }
  }
  puts "sources.$net = \["
  foreach point [lrange $points 0 end-1] { puts "  $point," }
  puts "  [lindex $points end]"
  puts "\]"
}
