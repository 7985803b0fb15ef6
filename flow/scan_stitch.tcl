# Scan stitch by placement, sourced by the placement stage after the first global placement.
# Chains 0 to 14 take the core registers in vertical slabs from west to east, and chain 15
# takes the APB registers. Each chain runs up the west half of its slab and down the east
# half, so both ends lie near the south edge where the scan ports are.

set block [ord::get_db_block]
set core_chains 15
set band_height 10.0

# registers and their domains
set domain {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend flops $inst
  dict set domain [$inst getName] [clock_port [[$inst findITerm CLK] getNet]]
}

# A register whose data comes from the other clock within three gates captures a crossing
# (a synchronizer's first stage or held data). No chain may end on one, because scan_out would
# then be a second reader of a synchronizer stage.
proc captures_crossing {flop} {
  global domain
  set own [dict get $domain [$flop getName]]
  set nets [list [[$flop findITerm D] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[dict exists $domain [$inst getName]]} {
        if {[dict get $domain [$inst getName]] ne $own} { return 1 }
        continue
      }
      if {[string match DFFASRHQN* [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend next [$iterm getNet] }
      }
    }
    set nets $next
  }
  return 0
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Up one column of registers and back down the next, in bands of band_height.
proc column_order {insts direction} {
  global band_height
  set keyed [lmap inst $insts {
    lassign [location $inst] x y
    set band [expr {int($y / $band_height)}]
    list $band [expr {$band % 2 ? -$x : $x}] $inst
  }]
  set order [expr {$direction eq "up" ? "-increasing" : "-decreasing"}]
  lmap entry [lsort $order -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }
}

# Registers behind one clock gate share a clock net and so a branch of the tree, whose skew
# against other branches the tree builder balances only coarsely. The chain takes each such
# group in one run, in the same snake order by the group's centre, so that shift paths cross
# between branches once per group instead of at most stages, which saves hold buffers.
proc gated_order {insts direction} {
  global band_height
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {net members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign [location $member] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    set band [expr {int($sum_y / $count / $band_height)}]
    lappend keyed [list $band [expr {$band % 2 ? -$sum_x / $count : $sum_x / $count}] $members]
  }
  set order [expr {$direction eq "up" ? "-increasing" : "-decreasing"}]
  set result {}
  foreach entry [lsort $order -integer -index 0 [lsort -real -index 1 $keyed]] {
    set result [concat $result [column_order [lindex $entry 2] $direction]]
  }
  return $result
}

proc slab_order {insts} {
  set by_x [lsort -real -index 0 [lmap inst $insts { list [lindex [location $inst] 0] $inst }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] { lindex $entry 1 }]
  set east [lmap entry [lrange $by_x $half end] { lindex $entry 1 }]
  concat [gated_order $west up] [gated_order $east down]
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

proc stitch {chain flops} {
  set count [llength $flops]
  for {set last [expr {$count - 1}]} {$last > 0 && [captures_crossing [lindex $flops $last]]} {incr last -1} {}
  if {$last != $count - 1} {
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
  }
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} { $scan_input disconnect }
    $scan_input connect $previous
    set previous [output_net $flop]
  }

  # The RTL ties scan_out low through a buffer; that buffer now takes the chain's last stage.
  set out_net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    $input disconnect
    $input connect $previous
  } else {
    if {$driver ne "NULL"} { $driver disconnect }
    set bterm [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
    $bterm disconnect
    $bterm connect $previous
  }
  return $flops
}

# core chains, slabs matched to the scan ports from west to east
set core_flops [lmap flop $flops { if {[dict get $domain [$flop getName]] ne "clk"} continue; set flop }]
set apb_flops [lmap flop $flops { if {[dict get $domain [$flop getName]] ne "apb_clk"} continue; set flop }]
set unknown [expr {[llength $flops] - [llength $core_flops] - [llength $apb_flops]}]
if {$unknown} { error "scan stitch: $unknown registers on neither clock" }

set ports [lsort -real -index 0 [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
  set box [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]
  list $box $chain
}]]
set by_x [lsort -real -index 0 [lmap flop $core_flops { list [lindex [location $flop] 0] $flop }]]
set total [llength $by_x]
set chains {}
for {set slab 0} {$slab < $core_chains} {incr slab} {
  set first [expr {$slab * $total / $core_chains}]
  set last [expr {($slab + 1) * $total / $core_chains - 1}]
  set chain [lindex $ports $slab 1]
  dict set chains $chain [stitch $chain [slab_order [lmap entry [lrange $by_x $first $last] { lindex $entry 1 }]]]
}
dict set chains 15 [stitch 15 [slab_order $apb_flops]]

# chain list for the shift test
set file [open $build_dir/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $chain]
  puts "scan stitch: chain $chain, [llength $members] registers"
  puts $file "chain $chain [join [lmap flop $members { $flop getName }]]"
}
close $file
