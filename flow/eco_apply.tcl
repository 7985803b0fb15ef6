# ECO cone swap on the loaded database: the cones that flow/eco_cones.tcl wrote are built
# from new cells, joined to the registers and ports that the database already has, and the
# cones that they replace are swept. Every cone cell is built new, even where the database has
# the same gate on the same nets: sharing one hung the new loads onto nets that the released
# repair had sized for their old ones, and cost 600 ps on the read decode.

set eco_leaf_buffer BUFx2_ASAP7_75t_L
set eco_scan_twin {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

proc eco_name {prefix name} {
  return $prefix[regsub -all {[^A-Za-z0-9_]} $name _]
}

proc eco_is_register {inst} {
  regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]
}

# The net behind an input port: the port's own buffer output where the port has one.
proc eco_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} { error "eco apply: no port $port" }
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
  }
  return $net
}

proc eco_output_net {block inst pin prefix} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco apply: [$inst getName] has no pin $pin" }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [eco_name $prefix [$inst getName]_$pin]]
    $iterm connect $net
  }
  return $net
}

proc eco_apply {cones_file prefix} {
  global eco_scan_twin
  set block [ord::get_db_block]
  set db [ord::get_db]

  set registers {}
  set clocks {}
  set data {}
  set cells {}
  set connects {}
  set leaves {}
  set file [open $cones_file]
  while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
      register { lappend registers [lrange $line 1 end] }
      clock { dict set clocks [lindex $line 1] [lrange $line 2 end] }
      data { dict set data [lindex $line 1] [lindex $line 2] }
      cell { dict set cells [lindex $line 1] [lindex $line 2] }
      connect { dict lappend connects [lindex $line 1] [lrange $line 2 3] }
      leaf { dict set leaves [lindex $line 1] [lrange $line 2 end] }
    }
  }
  close $file

  # registers: new ones as scan flops, whose shift enable is joined once they are placed, and
  # changed ones lose their data input
  set added {}
  set swept_nets {}
  foreach register $registers {
    lassign $register kind name master
    if {$kind eq "new"} {
      if {![dict exists $eco_scan_twin $master]} { error "eco apply: no scan twin for $master ($name)" }
      if {[$block findInst $name] ne "NULL"} { error "eco apply: new register $name is already there" }
      set inst [odb::dbInst_create $block [$db findMaster [dict get $eco_scan_twin $master]] $name]
      lappend added $inst
    } else {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "eco apply: changed register $name is not in the database" }
      set old [[$inst findITerm D] getNet]
      [$inst findITerm D] disconnect
      if {$old ne "NULL"} { lappend swept_nets [$old getName] }
    }
  }

  # leaves
  # The new loads of an old net hang on a buffer of their own beside its driver, so that
  # the net and the paths that the released layout closed on it keep their load.
  set map {}
  set isolated {}
  dict for {net leaf} $leaves {
    if {[lindex $leaf 0] eq "port"} {
      set old_net [eco_port_net $block [lindex $leaf 1]]
    } else {
      lassign $leaf kind inst_name pin
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { error "eco apply: leaf $inst_name is not in the database" }
      set old_net [eco_output_net $block $inst $pin $prefix]
      if {[lsearch -exact $added $inst] >= 0} {
        dict set map $net $old_net
        continue
      }
    }
    set buffer [odb::dbInst_create $block [$db findMaster $::eco_leaf_buffer] [eco_name ${prefix}leaf_ $net]]
    [$buffer findITerm A] connect $old_net
    set new_net [odb::dbNet_create $block [eco_name ${prefix}leaf_n_ $net]]
    [$buffer findITerm Y] connect $new_net
    dict set map $net $new_net
    lappend added $buffer
    lappend isolated $buffer
  }

  # cells in order from the leaves
  set pending [dict keys $cells]
  while {[llength $pending]} {
    set waiting {}
    foreach cell $pending {
      set master [dict get $cells $cell]
      set inputs {}
      set outputs {}
      set ready 1
      foreach connection [dict get $connects $cell] {
        lassign $connection pin net
        set mterm [[$db findMaster $master] findMTerm $pin]
        if {[$mterm getIoType] eq "OUTPUT"} {
          dict set outputs $pin $net
        } elseif {[dict exists $map $net]} {
          dict set inputs $pin [dict get $map $net]
        } else {
          set ready 0
          break
        }
      }
      if {!$ready} { lappend waiting $cell; continue }
      set inst [odb::dbInst_create $block [$db findMaster $master] [eco_name $prefix $cell]]
      lappend added $inst
      dict for {pin net} $inputs { [$inst findITerm $pin] connect $net }
      dict for {pin net} $outputs {
        set new_net [odb::dbNet_create $block [eco_name ${prefix}n_ $net]]
        [$inst findITerm $pin] connect $new_net
        dict set map $net $new_net
      }
    }
    if {[llength $waiting] == [llength $pending]} { error "eco apply: [llength $waiting] cells wait on each other" }
    set pending $waiting
  }

  # data inputs of the registers
  foreach register $registers {
    set name [lindex $register 1]
    set net [dict get $data $name]
    if {![dict exists $map $net]} { error "eco apply: data net $net of $name was not built" }
    [[$block findInst $name] findITerm D] connect [dict get $map $net]
  }

  # sweep: cells that drive nothing any more, back from the old data nets
  set removed 0
  while {[llength $swept_nets]} {
    set name [lindex $swept_nets 0]
    set swept_nets [lrange $swept_nets 1 end]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set loads [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]]
    if {$loads || [llength [$net getBTerms]]} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {[eco_is_register $inst] || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} continue
      set live 0
      foreach iterm [$inst getITerms] {
        set other [$iterm getNet]
        if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net} {
          if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} { set live 1 }
        }
      }
      if {$live} continue
      set inputs {}
      foreach iterm [$inst getITerms] {
        set input_net [$iterm getNet]
        if {[$iterm isInputSignal] && $input_net ne "NULL"} { lappend inputs [$input_net getName] }
      }
      odb::dbInst_destroy $inst
      lappend swept_nets {*}$inputs
      incr removed
    }
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
  }

  puts "eco apply: [llength $added] cells added ([llength $registers] registers carried, [llength $isolated] buffers on old nets), $removed removed"
  return [list $added $clocks $isolated]
}

# places
# A new cell starts at the mean place of the cells that share its nets, found in rounds so
# that the places spread from the old cells into the cone; nets of more than 30 pins, such as
# the clock and reset, pull only a cell that has no other. A register follows its data input
# alone, so that a long wire falls on its output, which has the whole cycle, and not into an
# input budget such as that of dm_ready. A buffer on an old net starts at that net's driver
# and stays there. The legalizer then moves it to a free site nearby.
proc eco_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_place {insts anchored} {
  set new {}
  foreach inst $insts { dict set new [$inst getName] $inst }
  set place {}
  foreach inst $anchored {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      set origin [eco_center [$driver getInst]]
    } else {
      set bterm [lindex [[[$inst findITerm A] getNet] getBTerms] 0]
      set box [$bterm getBBox]
      set origin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    dict set place [$inst getName] $origin
    dict set new [$inst getName] anchored
  }
  set neighbours {}
  foreach inst $insts {
    set register [eco_is_register $inst]
    foreach limit {30 100000} {
      set others {}
      foreach iterm [$inst getITerms] {
        if {$register && [[$iterm getMTerm] getName] ne "D"} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set pins [$net getITerms]
        if {[llength $pins] > $limit} continue
        foreach pin $pins {
          set other [$pin getInst]
          if {$other ne $inst} { lappend others $other }
        }
      }
      if {[llength $others]} break
    }
    dict set neighbours [$inst getName] $others
  }
  for {set round 0} {$round < 60} {incr round} {
    foreach inst $insts {
      if {[dict get $new [$inst getName]] eq "anchored"} continue
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach other [dict get $neighbours [$inst getName]] {
        set name [$other getName]
        if {[dict exists $new $name]} {
          if {![dict exists $place $name]} continue
          lassign [dict get $place $name] x y
        } else {
          lassign [eco_center $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      if {$count} { dict set place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
    }
  }
  set unplaced 0
  foreach inst $insts {
    if {![dict exists $place [$inst getName]]} {
      puts "eco place: [$inst getName] ([[$inst getMaster] getName]) has no placed neighbour"
      incr unplaced
      continue
    }
    lassign [dict get $place [$inst getName]] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {int($x - $width / 2)}] [expr {int($y - $height / 2)}]
    $inst setPlacementStatus PLACED
  }
  if {$unplaced} { error "eco place: $unplaced new cells share no net with a placed cell" }
}

# clocks
# The clock gate or port at the root of a register's clock net, through tree buffers
proc eco_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Leaf nets of a root: nets of the root's tree that drive register clock pins, with the place
# of their driver and their count of sinks.
proc eco_clock_leaves {root} {
  set block [ord::get_db_block]
  set inst [$block findInst $root]
  if {$inst ne "NULL"} {
    set start [[$inst findITerm GCLK] getNet]
    set origin [eco_center $inst]
  } else {
    set start [[$block findBTerm $root] getNet]
    set origin {0 0}
  }
  set leaves {}
  set pending [list [list $start $origin]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net origin
    set pending [lrange $pending 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|INV|CLKBUF|HB)} $master]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [list [$output getNet] [eco_center $load]] }
        }
      } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} $master]} {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves [list $net $origin $sinks] }
  }
  return $leaves
}

# Each new register joins the nearest leaf net of its root's tree, and a leaf takes at most
# leaf_limit new registers, so that it keeps its slew and its old sinks move by a few ps at
# most. Registers of one counter then sit on leaves that the tree builder balanced, within its
# skew limit; clusters on cloned leaf buffers came out up to 90 ps apart, on the length of
# their new input wires.
proc eco_connect_clocks {registers clocks leaf_limit} {
  set block [ord::get_db_block]
  set by_root {}
  foreach inst $registers {
    set name [$inst getName]
    lassign [dict get $clocks $name] kind root sibling
    if {$kind eq "gate" && [$block findInst $root] eq "NULL"} {
      if {$sibling eq "" || [$block findInst $sibling] eq "NULL"} { error "eco clocks: no branch for $name" }
      set root [eco_clock_root [[[$block findInst $sibling] findITerm CLK] getNet]]
    }
    if {$root eq ""} { error "eco clocks: no root for $name" }
    dict lappend by_root $root $inst
  }

  set used_leaves {}
  dict for {root insts} $by_root {
    set leaves [eco_clock_leaves $root]
    if {![llength $leaves]} { error "eco clocks: root $root has no leaf" }
    if {[llength $leaves] * $leaf_limit < [llength $insts]} { error "eco clocks: root $root has too few leaves for [llength $insts] registers" }
    set taken {}
    foreach inst $insts {
      lassign [eco_center $inst] x y
      set best ""
      set best_distance 1e18
      foreach leaf $leaves {
        lassign $leaf net origin sinks
        if {[dict exists $taken [$net getName]] && [dict get $taken [$net getName]] >= $leaf_limit} continue
        lassign $origin leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} { set best_distance $distance; set best $net }
      }
      [$inst findITerm CLK] connect $best
      dict incr taken [$best getName]
    }
    set used_leaves [concat $used_leaves [dict keys $taken]]
  }
  puts "eco clocks: [llength $registers] registers on [dict size $by_root] clock trees, joined to [llength $used_leaves] leaf nets"
  return $used_leaves
}
