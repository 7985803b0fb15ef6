# Bump positions for signoff/pnt.toml's [power] sources, from a DEF with the power grid.
# The block sits under a flip-chip array with each rail's bumps 50 um apart, VSS offset from
# VDD by half a pitch in both directions. Each bump lands on the nearest M9 strap of its net.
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
  for {set y $start} {$y < $height} {set y [expr {$y + $pitch}]} {
    for {set x $start} {$x < $width} {set x [expr {$x + $pitch}]} {
      set nearest [lindex [lsort -real -index 1 [lmap strap $straps { list $strap [expr {abs($strap - $x)}] }]] 0 0]
      lappend points [format {["M9", %.3f, %.3f]} $nearest $y]
    }
  }
  puts "sources.$net = \[[join $points {, }]\]"
}
