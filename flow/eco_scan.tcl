# Re-stitch of the core scan chains: flops on no chain go in where they cost the least wire

# Names keep the backslashes of the database, so lines are split on blanks, not read as lists.
proc read_chain_list {file} {
  set chains {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] < 3 || [lindex $words 0] ne "chain" || ![string is integer -strict [lindex $words 1]]} {
      close $channel
      error "chain list $file: unreadable line: [string range $line 0 79]"
    }
    dict set chains [lindex $words 1] [lrange $words 2 end]
  }
  close $channel
  return $chains
}

proc write_chain_list {file chains} {
  set channel [open $file w]
  foreach chain [lsort -integer [dict keys $chains]] {
    puts $channel "chain $chain [join [dict get $chains $chain]]"
  }
  close $channel
}

proc flop_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock port behind a clock net. The routed tree is deeper than the 16 nets that
# clock_port of the flow settings follows, so this walk has no such limit.
proc clock_source {net} {
  set seen {}
  while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK A}} { set next [$iterm getNet] }
    }
    set net $next
  }
  return ""
}

# open, tied (a tie cell drives SI) or driven
proc scan_input_state {flop} {
  set net [[$flop findITerm SI] getNet]
  if {$net eq "NULL"} { return open }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    if {[llength [$net getBTerms]]} { return driven }
    return open
  }
  if {[string match TIE* [[[$driver getInst] getMaster] getName]]} { return tied }
  return driven
}

# The flop whose QN reaches SI, through buffers and inverters; empty for a port or anything else
proc chain_source {flop} {
  set net [[$flop findITerm SI] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "QN"} { return [$inst getName] }
    set inputs [lmap iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set iterm
    }]
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# A tie cell left without loads goes with its net.
proc free_scan_input {flop} {
  set input [$flop findITerm SI]
  set net [$input getNet]
  if {$net eq "NULL"} return
  $input disconnect
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { odb::dbInst_destroy [$driver getInst] }
  odb::dbNet_destroy $net
}

proc scan_output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan"]
    $output connect $net
  }
  return $net
}

# Inserting a flop at (x, y) into the link from driver D to the flop B adds
# |D - F| + |F - B| - |D - B|, which is twice the Manhattan distance from F to the box of D and B.
# A gap is that box followed by the name of B.
proc gap_box {driver flop} {
  lassign [flop_center $driver] x0 y0
  lassign [flop_center $flop] x1 y1
  list [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}] [$flop getName]
}

proc gap_cost {x y box} {
  lassign $box x0 y0 x1 y1
  expr {2 * (max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1))}
}

proc best_gap {x y gaps} {
  set best_cost 1e18
  set best ""
  foreach {x0 y0 x1 y1 name} $gaps {
    set cost [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $name
    }
  }
  list [expr {2 * $best_cost}] $best
}

# Puts flop name into chain just ahead of next_name: the SI of the next flop moves to the new
# flop's QN, and the new flop's SI takes its old net. Updates the chain list and the chain's
# links, leaves the changed nets in ::inserted_nets and returns the two new links.
proc insert_flop {chains_name gaps_name chain name next_name} {
  upvar $chains_name chains $gaps_name gaps
  set block [ord::get_db_block]
  set flop [$block findInst $name]
  set next [$block findInst $next_name]
  set members [dict get $chains $chain]
  set position [lsearch -exact $members $next_name]
  set previous [lindex $members [expr {$position - 1}]]
  if {[chain_source $next] ne $previous} { error "chain $chain: in the database $next_name does not follow $previous" }
  set next_input [$next findITerm SI]
  set link [$next_input getNet]
  set driver [[$link getFirstOutput] getInst]
  free_scan_input $flop
  $next_input disconnect
  [$flop findITerm SI] connect $link
  set output [scan_output_net $flop]
  $next_input connect $output
  set ::inserted_nets [list [$link getName] [$output getName]]

  dict set chains $chain [linsert $members $position $name]
  set index [lsearch -exact $gaps $next_name]
  set before_box [gap_box $driver $flop]
  set after_box [gap_box $flop $next]
  set gaps [lreplace $gaps [expr {$index - 4}] $index {*}$before_box {*}$after_box]
  list $before_box $after_box
}

# Every scan flop on no chain (SI open or tied) goes between two neighbours of a chain of its
# own clock. Flops of clk go onto the core chains so that these still differ by at most one
# flop, and flops of another clock into the cheapest link of that clock's chains. Chain ends
# never change, so no chain comes to end on a register that captures a crossing. Writes the new
# chain list and returns the nets whose pins changed.
proc restitch_chains {chain_file_in chain_file_out} {
  set block [ord::get_db_block]
  set chains [read_chain_list $chain_file_in]

  # listed and unchained flops
  set listed {}
  dict for {chain names} $chains {
    foreach name $names { dict set listed $name $chain }
  }
  set unchained {}
  set others {}
  set spares 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set state [scan_input_state $inst]
    if {[dict exists $listed $name]} {
      if {$state ne "driven"} { error "$name is on chain [dict get $listed $name] but its SI is $state" }
      continue
    }
    if {$state eq "driven"} { error "$name is on no chain, but its SI is driven" }
    if {![$inst isPlaced]} { error "$name is not placed" }
    set clock_net [[$inst findITerm CLK] getNet]
    set source [expr {$clock_net eq "NULL" ? "" : [clock_source $clock_net]}]
    if {$source eq ""} { error "$name has no clock port behind its clock pin" }
    if {[string match spare_* $name]} { incr spares }
    if {$source ne "clk"} {
      lappend others $inst $source
      continue
    }
    lappend unchained $inst
  }
  dict for {name chain} $listed {
    if {[$block findInst $name] eq "NULL"} { error "chain $chain lists $name, which the database does not hold" }
  }

  # chains by clock, and the links into each of their flops but the first
  set core {}
  set by_clock {}
  foreach chain [lsort -integer [dict keys $chains]] {
    set members [dict get $chains $chain]
    set first [$block findInst [lindex $members 0]]
    set source [clock_source [[$first findITerm CLK] getNet]]
    dict lappend by_clock $source $chain
    dict set length $chain [llength $members]
    dict set inserted $chain 0
    if {$source eq "clk"} { lappend core $chain }
    set gaps($chain) {}
    foreach name [lrange $members 1 end] {
      set flop [$block findInst $name]
      set driver [[[$flop findITerm SI] getNet] getFirstOutput]
      if {$driver eq "NULL"} { error "chain $chain: nothing drives the SI of $name" }
      lappend gaps($chain) {*}[gap_box [$driver getInst] $flop]
    }
  }

  # lengths after: base or base + 1, with extra chains at base + 1
  set total [expr {[tcl::mathop::+ {*}[lmap chain $core { dict get $length $chain }]] + [llength $unchained]}]
  set base [expr {$total / [llength $core]}]
  set extra [expr {$total % [llength $core]}]
  set long 0
  foreach chain $core {
    set count [dict get $length $chain]
    if {$count > $base + 1} { error "chain $chain has $count flops, more than the $base or [expr {$base + 1}] that balance allows" }
    if {$count == $base + 1} { incr long }
  }
  if {$long > $extra} { error "$long chains already hold [expr {$base + 1}] flops, where $extra may" }

  # cheapest gap of every flop on every core chain
  set waiting {}
  foreach inst $unchained {
    set name [$inst getName]
    lappend waiting $name
    set place($name) [flop_center $inst]
    foreach chain $core { set best($name,$chain) [best_gap {*}$place($name) $gaps($chain)] }
  }

  # The flop that would lose the most if its cheapest open chain filled up goes first.
  set changed {}
  set added_wire 0
  set longest_link 0
  while {[llength $waiting]} {
    set open [lmap chain $core {
      set count [dict get $length $chain]
      if {$count > $base || ($count == $base && $long >= $extra)} continue
      set chain
    }]
    set pick ""
    foreach name $waiting {
      set costs [lsort -real -index 0 [lmap chain $open { list [lindex $best($name,$chain) 0] $chain }]]
      lassign [lindex $costs 0] cost chain
      set regret [expr {[llength $costs] > 1 ? [lindex $costs 1 0] - $cost : 1e18}]
      if {$pick eq "" || $regret > $pick_regret || ($regret == $pick_regret && $cost < $pick_cost)} {
        set pick $name
        set pick_chain $chain
        set pick_cost $cost
        set pick_regret $regret
      }
    }

    set chain $pick_chain
    set next_name [lindex $best($pick,$chain) 1]
    lassign [insert_flop chains gaps($chain) $chain $pick $next_name] before_box after_box
    lappend changed {*}$::inserted_nets
    dict incr length $chain
    dict incr inserted $chain
    if {[dict get $length $chain] == $base + 1} { incr long }
    set added_wire [expr {$added_wire + $pick_cost}]
    set longest_link [expr {max($longest_link, $pick_cost)}]

    set waiting [lsearch -all -inline -exact -not $waiting $pick]
    foreach name $waiting {
      lassign $best($name,$chain) cost gap
      if {$gap eq $next_name} {
        set best($name,$chain) [best_gap {*}$place($name) $gaps($chain)]
        continue
      }
      foreach box [list $before_box $after_box] {
        set new_cost [gap_cost {*}$place($name) $box]
        if {$new_cost < $cost} {
          set cost $new_cost
          set best($name,$chain) [list $new_cost [lindex $box 4]]
        }
      }
    }
  }

  # flops of other clocks
  foreach {inst source} $others {
    if {![dict exists $by_clock $source]} { error "[$inst getName]: no chain of clock $source" }
    set name [$inst getName]
    set place($name) [flop_center $inst]
    set costs [lsort -real -index 0 [lmap chain [dict get $by_clock $source] {
      list {*}[best_gap {*}$place($name) $gaps($chain)] $chain
    }]]
    lassign [lindex $costs 0] cost next_name chain
    insert_flop chains gaps($chain) $chain $name $next_name
    lappend changed {*}$::inserted_nets
    dict incr length $chain
    dict incr inserted $chain
    set added_wire [expr {$added_wire + $cost}]
    set longest_link [expr {max($longest_link, $cost)}]
  }

  write_chain_list $chain_file_out $chains

  # chain table
  puts "scan re-stitch: [expr {[llength $unchained] + [llength $others] / 2}] flops on no chain, $spares of them spares"
  puts [format "%5s %7s %8s %7s" chain before inserted after]
  foreach chain [lsort -integer [dict keys $chains]] {
    set after [dict get $length $chain]
    set count [dict get $inserted $chain]
    puts [format "%5d %7d %8d %7d" $chain [expr {$after - $count}] $count $after]
  }
  puts [format "scan re-stitch: %.1f um of added link length (Manhattan), %.1f um at most for one flop" \
    [ord::dbu_to_microns $added_wire] [ord::dbu_to_microns $longest_link]]
  lsort -unique $changed
}
