# Spare cells for later metal-only changes, and the clock leaf nearest to a new register

# cluster contents
# The kit has no two-input multiplexer, so an AO22 with the cluster's inverter on the select
# stands in for one.
set spare_gates {
  inv1 INVx1_ASAP7_75t_L
  inv2 INVx2_ASAP7_75t_L
  buf BUFx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2 NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  xor2 XOR2x1_ASAP7_75t_L
  ao22 AO22x1_ASAP7_75t_L
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L

proc microns {value} { ord::dbu_to_microns $value }

proc instance_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Buffers and inverters: one signal input, one output, and no clock pin
proc passes_signal {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set name [[$iterm getMTerm] getName]
    if {$name eq "CLK"} { return 0 }
    if {[$iterm isInputSignal]} { incr inputs } elseif {[$iterm isOutputSignal]} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isBlock]}
}

# Nets of a buffer tree from its root net, each with its count of inversions
proc buffer_tree_nets {root} {
  set found {}
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inversions]
    lappend found $net $inversions
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![passes_signal $inst]} continue
      set next $inversions
      if {[string match INV* [[$inst getMaster] getName]]} { incr next }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] $next }
      }
    }
  }
  return $found
}

# The root net of a tree: a port, or the output of a clock gate
proc tree_root_net {root} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $root]
  if {$bterm ne "NULL"} { return [$bterm getNet] }
  set gate [$block findInst $root]
  if {$gate eq "NULL"} { error "clock root $root is neither a port nor an instance" }
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  error "clock gate $root drives no net"
}

# Leaf nets below a root: clock nets with register clock pins among their loads, reached
# through an even number of inversions. Nets of a dont_touch driver are left out, because the
# useful-skew buffers are dont_touch and their delay was chosen for the registers they drive.
proc clock_leaves {root} {
  set leaves {}
  foreach {net inversions} [buffer_tree_nets [tree_root_net $root]] {
    if {$inversions % 2} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[$driver getInst] isDoNotTouch]} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# scan_en nets that drive shift enables, with an even number of inversions from the port
proc scan_enable_nets {} {
  set nets {}
  foreach {net inversions} [buffer_tree_nets [tree_root_net scan_en]] {
    if {$inversions % 2} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SE"} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# Manhattan distance from a point to the box of a net's pins, in database units
proc net_distance {x y net} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    lassign [instance_center [$iterm getInst]] px py
    set x0 [expr {min($x0, $px)}]
    set y0 [expr {min($y0, $py)}]
    set x1 [expr {max($x1, $px)}]
    set y1 [expr {max($y1, $py)}]
  }
  expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}
}

# The nearest of the nets whose loads number fewer than limit, or the nearest of all if none does
proc nearest_net {inst nets limit} {
  lassign [instance_center $inst] x y
  set best {}
  foreach net $nets {
    set loads [expr {[llength [$net getITerms]] - 1}]
    set key [list [expr {$loads >= $limit}] [net_distance $x $y $net]]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0] || \
        ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
      set best [concat $key [list $net]]
    }
  }
  if {$best eq ""} { error "no net to connect [$inst getName] to" }
  lindex $best 2
}

# The leaf net whose driver is nearest to inst, preferring leaves of fewer than limit loads. A
# join near the driver adds a short branch, where one near the far end of the pins' box can
# hang the flop at the end of a long leaf wire (spare_15_flop reached 63.3 ps of slew so).
proc nearest_leaf_driver {inst nets limit} {
  lassign [instance_center $inst] x y
  set best {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [instance_center [$driver getInst]] driver_x driver_y
    set loads [expr {[llength [$net getITerms]] - 1}]
    set key [list [expr {$loads >= $limit}] [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    if {$best eq "" || [lindex $key 0] < [lindex $best 0] || \
        ([lindex $key 0] == [lindex $best 0] && [lindex $key 1] < [lindex $best 1])} {
      set best [concat $key [list $net]]
    }
  }
  if {$best eq ""} { error "no driven leaf to connect [$inst getName] to" }
  lindex $best 2
}

# The leaf clock net under root (the port clk or a clock gate's instance) nearest to inst,
# preferring leaves of fewer than limit sinks; returns the dbNet.
proc nearest_clock_leaf {inst root {limit 24}} {
  if {[string match *dbInst* $inst] == 0} { set inst [[ord::get_db_block] findInst $inst] }
  set leaves [clock_leaves $root]
  if {![llength $leaves]} { error "no leaf clock net under $root" }
  nearest_leaf_driver $inst $leaves $limit
}

# Placed utilization as the floorplan check counts it: cells other than taps, fill and decaps,
# and the SRAMs, over the core.
proc placed_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  expr {$area / ([microns [$core dx]] * [microns [$core dy]])}
}

# Clusters of spare cells: band_columns x band_rows in the logic band below the SRAM field and
# channel_rows up each channel between its macros. Returns the nets whose pins changed.
proc place_spares {{band_columns 8} {band_rows 3} {channel_rows 4}} {
  global spare_gates spare_flop spare_tie macro_halo
  set db [ord::get_db]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_x0 [microns [$core xMin]]
  set core_x1 [microns [$core xMax]]
  set core_y0 [microns [$core yMin]]
  set core_y1 [microns [$core yMax]]
  set before [placed_utilization]

  # logic band and channels from the SRAM outlines
  set field_bottom $core_y1
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set field_bottom [expr {min($field_bottom, [microns [$box yMin]])}]
    lappend spans [list [microns [$box xMin]] [microns [$box xMax]]]
  }
  set spans [lsort -real -index 0 $spans]
  set channels {}
  set east $core_x0
  foreach span $spans {
    lassign $span x0 x1
    if {$x0 - $east > 4 * $macro_halo} { lappend channels [list $east $x0] }
    set east [expr {max($east, $x1)}]
  }
  set band_top [expr {$field_bottom - $macro_halo}]

  set targets {}
  for {set row 0} {$row < $band_rows} {incr row} {
    for {set column 0} {$column < $band_columns} {incr column} {
      set x [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / $band_columns}]
      set y [expr {$core_y0 + ($row + 0.5) * ($band_top - $core_y0) / $band_rows}]
      lappend targets [list band $x $y]
    }
  }
  set number 0
  foreach channel $channels {
    lassign $channel x0 x1
    for {set row 0} {$row < $channel_rows} {incr row} {
      set y [expr {$field_bottom + ($row + 0.5) * ($core_y1 - $field_bottom) / $channel_rows}]
      lappend targets [list "channel $number" [expr {($x0 + $x1) / 2}] $y]
    }
    incr number
  }

  # The routed database is filled; the fill goes so that the spares find free sites, and the
  # stage puts it back after routing.
  remove_fillers

  # cells of each cluster, laid out from the target and legalized below
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [microns [$site getWidth]]
  set row_height [microns [$site getHeight]]
  set clusters {}
  set spares {}
  set gates {}
  set nets {}
  set index 0
  foreach target $targets {
    lassign $target region x y
    set prefix [format "spare_%02d" $index]
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    lappend nets $tie_net
    set members {}
    foreach {kind master} [concat $spare_gates [list tie $spare_tie flop $spare_flop]] {
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_$kind]
      lappend members $inst
      if {$kind eq "tie"} {
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $tie_net } }
      } elseif {$kind eq "flop"} {
        [$inst findITerm D] connect $tie_net
      } else {
        foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { $iterm connect $tie_net } }
      }
      if {$kind ne "flop"} { lappend gates $inst }
    }
    set place_x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    set place_y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
    foreach inst $members {
      $inst setLocation [ord::microns_to_dbu $place_x] [ord::microns_to_dbu $place_y]
      $inst setPlacementStatus PLACED
      set place_x [expr {$place_x + [microns [[$inst getMaster] getWidth]]}]
    }
    lappend clusters [list $prefix $region $members]
    lappend spares {*}$members
    incr index
  }

  # Legalize the spares alone: every other placed cell is locked and set free again after.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [string match spare_* [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  check_placement

  # shift enable and clock of the spare flops, at their legal places
  set enables [scan_enable_nets]
  set leaves [clock_leaves clk]
  foreach cluster $clusters {
    set flop [lindex $cluster 2 end]
    set enable [nearest_net $flop $enables 24]
    set leaf [nearest_leaf_driver $flop $leaves 24]
    [$flop findITerm SE] connect $enable
    [$flop findITerm CLK] connect $leaf
    lappend nets $enable $leaf
  }

  # A dont_touch flop stops the clock tree tools, so only the gates and ties are held.
  set_dont_touch [get_cells [lmap inst $gates { $inst getName }]]
  global_connect

  # report
  puts "spare clusters: [llength $clusters]"
  puts [format "%-9s %-10s %8s %8s %7s  %s" cluster region x y spread clock]
  foreach cluster $clusters {
    lassign $cluster prefix region members
    set xs [lmap inst $members { microns [lindex [instance_center $inst] 0] }]
    set ys [lmap inst $members { microns [lindex [instance_center $inst] 1] }]
    set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set leaf [[[lindex $members end] findITerm CLK] getNet]
    puts [format "%-9s %-10s %8.2f %8.2f %7.2f  %s" $prefix $region $x $y $spread [$leaf getName]]
  }
  puts [format "%-6s %-22s %6s %10s" kind master count "area um2"]
  set total_area 0.0
  foreach {kind master} [concat $spare_gates [list flop $spare_flop tie $spare_tie]] {
    set cell [$db findMaster $master]
    set area [expr {[llength $clusters] * [microns [$cell getWidth]] * [microns [$cell getHeight]]}]
    set total_area [expr {$total_area + $area}]
    puts [format "%-6s %-22s %6d %10.2f" $kind $master [llength $clusters] $area]
  }
  puts [format "spare cells: %d in %d clusters, %.2f um2; placed utilization %.3f%% before, %.3f%% after" \
    [llength $spares] [llength $clusters] $total_area [expr {100 * $before}] [expr {100 * [placed_utilization]}]]

  lsort -unique [lmap net $nets { $net getName }]
}
