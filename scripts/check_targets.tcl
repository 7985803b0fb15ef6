# Targets of the specification that the sign-off command does not measure, on the routed DEF.
# openroad -no_init -exit scripts/check_targets.tcl, with PLATFORM_DIR, BUILD_DIR, CHECK_DEF and
# SYNTH_NETLIST set. Prints one line a target and ends with "N passed, N open, N failed"; a target
# that signoff/pending lists as check_targets.NAME is printed as OPEN and does not fail.
#
# Seen to fail on a copy of a routed DEF with one M6 segment moved to M8 ("FAIL routing_layers")
# and on one with a clock buffer swapped to its SLVT twin ("FAIL lvt_clock").

source flow/settings.tcl
read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
read_lef $sram_lef
read_def $::env(CHECK_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
# pending rows of this check
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  while {[gets $file line] >= 0} {
    if {[regexp {^(check_targets\.\S+)} $line -> key]} { lappend pending $key }
  }
  close $file
}

set passed 0
set open 0
set failed 0
proc target {name ok detail} {
  global passed open failed pending
  set listed 0
  foreach key $pending { if {[string match $key check_targets.$name]} { set listed 1 } }
  if {$ok} {
    set verdict PASS
    incr passed
  } elseif {$listed} {
    set verdict OPEN
    incr open
  } else {
    set verdict FAIL
    incr failed
  }
  puts [format "%-4s %-16s %s" $verdict $name $detail]
}
proc um {value} { ord::dbu_to_microns $value }
proc flavor {master} { regexp -inline {[^_]+$} [$master getName] }
proc physical_only {master} { regexp {^(TAPCELL|FILLER|DECAP)} [$master getName] }

# Vt mix: SLVT at most 35% of the cells, for the leakage budget
set counts {L 0 SL 0 R 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  dict incr counts [flavor $master]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {double([dict get $counts SL]) / $cells}]
target slvt_share [expr {$share <= 0.35}] [format "%.1f%% SLVT of %d cells (LVT %d, RVT %d)" \
  [expr {100 * $share}] $cells [dict get $counts L] [dict get $counts R]]

# registers, clock gates and every driver of a clock net in LVT
set sequential {}
set clock_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]] && [flavor $master] ne "L"} { lappend sequential [$inst getName] }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && ![$master isBlock] && [flavor $master] ne "L"} { lappend clock_cells [[$iterm getInst] getName] }
  }
}
target lvt_registers [expr {![llength $sequential]}] "[llength $sequential] registers or clock gates not LVT [lrange $sequential 0 2]"
target lvt_clock [expr {![llength $clock_cells]}] "[llength $clock_cells] clock net drivers not LVT [lrange $clock_cells 0 2]"

# outline: a rectangle of 1.4 to 1, west to east
set file [open $::env(CHECK_DEF)]
while {[gets $file line] >= 0} {
  if {[regexp {^DIEAREA (.*);} $line -> points]} break
}
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
target outline [expr {[regexp -all {\(} $points] == 2 && abs($aspect / $core_aspect - 1) < 0.01}] \
  [format "die %.2f x %.2f um, %.3f : 1" [um [$die dx]] [um [$die dy]] $aspect]

# Starting utilization: the synthesized cells and the SRAMs over the core. The outline snaps up to
# the size step, so it may come out up to 1.5 points under the 56% it was sized for.
set netlist [open $::env(SYNTH_NETLIST)]
set start_area 0.0
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*(\w+)\s+\\?\S+\s*\(} $line -> name]} continue
  set master [$db findMaster $name]
  if {$master eq "NULL"} continue
  set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
close $netlist
set core [$block getCoreArea]
set utilization [expr {$start_area / ([um [$core dx]] * [um [$core dy]])}]
target utilization [expr {$utilization <= $core_utilization + 0.0005 && $utilization >= $core_utilization - 0.015}] \
  [format "%.1f%% of the core at synthesis (%.0f um2), sized for %.0f%%" [expr {100 * $utilization}] $start_area [expr {100 * $core_utilization}]]

# Routing: signal wires and vias on M1 to M7 only, with the M7 reservation kept clear. The
# NETS section names the layer of every segment and the via that ends it.
set tech [$db getTech]
set top_level [[$tech findLayer M7] getRoutingLevel]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMax] - [$box yMin] >= [$die dy]} { lappend stripes [list [$box xMin] [$box xMax]] }
}
set blocked [tcl::mathop::+ 0 {*}[lmap stripe $stripes { expr {[lindex $stripe 1] - [lindex $stripe 0]} }]]
set half_width [expr {[[$tech findLayer M7] getWidth] / 2}]
set high_nets {}
set striped_nets {}
set via_top {}
set in_nets 0
while {[gets $file line] >= 0} {
  if {[string match "NETS *" $line]} { set in_nets 1; continue }
  if {!$in_nets} continue
  if {[string match "END NETS*" $line]} break
  regexp {^\s*- (\S+)} $line -> net
  if {![regexp {(?:ROUTED|NEW) (\S+) .*?\( (-?\d+) \S+ (?:-?\d+ )?\)(.*)} $line -> layer x rest]} continue
  set level [[$tech findLayer $layer] getRoutingLevel]
  if {[regexp {\)\s+([A-Za-z]\w*)\s*;?\s*$} $line -> via]} {
    if {![dict exists $via_top $via]} {
      set found [$tech findVia $via]
      if {$found eq "NULL"} { set found [$block findVia $via] }
      dict set via_top $via [[$found getTopLayer] getRoutingLevel]
    }
    set level [expr {max($level, [dict get $via_top $via])}]
  }
  if {$level > $top_level} { dict set high_nets $net 1 }
  if {$layer eq "M7"} {
    foreach stripe $stripes {
      if {$x + $half_width > [lindex $stripe 0] && $x - $half_width < [lindex $stripe 1]} { dict set striped_nets $net 1 }
    }
  }
}
close $file
target routing_layers [expr {![dict size $high_nets]}] "[dict size $high_nets] signal nets above M7 [lrange [dict keys $high_nets] 0 2]"
target m7_reservation [expr {abs(double($blocked) / [$die dx] - 1.0 / 3) < 0.02 && ![dict size $striped_nets]}] \
  [format "%d stripes, %.1f%% of the width, %d nets in them %s" [llength $stripes] [expr {100.0 * $blocked / [$die dx]}] \
  [dict size $striped_nets] [lrange [dict keys $striped_nets] 0 2]]

puts "$passed passed, $open open, $failed failed"
if {$failed} { exit 1 }
