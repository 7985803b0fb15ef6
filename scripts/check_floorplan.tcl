# Holds a placed or routed layout and the flow settings to the floorplan and scan targets.
# openroad -no_init -exit scripts/check_floorplan.tcl, with PLATFORM_DIR, BUILD_DIR and CHECK_DEF
# set. Prints one line a rule and ends with "N passed, N failed"; any failure exits 1.
# The strap rule was seen to fail on a copy of the placed DEF with one M7 strap added inside a
# reserved stripe.

source flow/settings.tcl
read_lef $tech_lef
foreach file $cell_lefs { read_lef $file }
read_lef $sram_lef
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set passed 0
set failed 0
proc rule {name ok detail} {
  global passed failed
  if {$ok} { incr passed } else { incr failed }
  puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}
proc um {value} { ord::dbu_to_microns $value }

# outline and utilization
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
rule aspect [expr {abs($aspect - $core_aspect) < 0.02}] [format "core %.2f x %.2f um, %.3f : 1" $core_width $core_height $aspect]

set cell_area 0.0
set sram_area 0.0
set srams {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } elseif {![string match TAPCELL* $name] && ![string match FILLER* $name] && ![string match DECAP* $name]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match SDFH* $name]} { lappend flops $inst }
}
set utilization [expr {($cell_area + $sram_area) / ($core_width * $core_height)}]
# Placement, scan and repair add to the 56% of the synthesized netlist; 68% is where routing
# on M2 to M7 stops closing.
rule utilization [expr {$utilization >= $core_utilization - 0.02 && $utilization <= 0.68}] \
  [format "%.1f%% (cells %.0f um2, SRAMs %.0f um2), sized for %.0f%%" [expr {100 * $utilization}] $cell_area $sram_area [expr {100 * $core_utilization}]]

# SRAM field
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set orientations {}
set bad_orientation {}
set west 1e9
set east 0
set north 0
foreach inst $srams {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  dict incr orientations $orient
  regexp {u_sram_([ab])} [$inst getName] -> side
  if {($side eq "a" && $orient ne "MY") || ($side eq "b" && $orient ne "R0")} { lappend bad_orientation [$inst getName] }
  set west [expr {min($west, [um [$box xMin]])}]
  set east [expr {max($east, [um [$box xMax]])}]
  set north [expr {max($north, [um [$box yMax]])}]
}
rule sram_count [expr {[llength $srams] == 16}] "[llength $srams] SRAMs"
rule sram_orientation [expr {![llength $bad_orientation]}] "$orientations; A macros MY, B macros R0 [lrange $bad_orientation 0 3]"
rule sram_field [expr {abs($west - $core_x0) < 0.01 && abs($east - $core_x1) < 0.01 && abs($north - $core_y1) < 0.01}] \
  [format "field %.2f to %.2f um, top %.2f um; core %.2f to %.2f um, top %.2f um" $west $east $north $core_x0 $core_x1 $core_y1]

# keep-outs: no standard cell within the halo of an SRAM
set intruders 0
foreach inst $srams {
  set box [$inst getBBox]
  set halo [ord::microns_to_dbu [expr {$macro_halo - 0.01}]]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
    set cell [$other getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} { incr intruders }
  }
}
rule sram_keepout [expr {$intruders == 0}] "$intruders cells within $macro_halo um of an SRAM"

# M7 reservation: one third of M7, in stripes across the die
set die [$block getDieArea]
set die_width [um [$die xMax]]
set blocked 0.0
set stripes 0
set stripe_spans {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M7"} continue
  incr stripes
  lappend stripe_spans [list [$box xMin] [$box xMax]]
  if {[um [$box getDY]] >= [um [$die dy]] - 0.01} { set blocked [expr {$blocked + [um [$box getDX]]}] }
}
set share [expr {$blocked / $die_width}]
rule m7_reservation [expr {$stripes >= 30 && abs($share - 1.0 / 3) < 0.02}] [format "%d stripes, %.1f%% of the width" $stripes [expr {100 * $share}]]

# routing layers
set highest [lindex [split $signal_layers -] 1]
set supply_layers {}
set straps_in_stripes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      # Pads of the via stacks are short; straps and rails run the width or height of a region.
      if {[$box isVia] || max([um [$box getDX]], [um [$box getDY]]) <= 5} continue
      set layer [[$box getTechLayer] getName]
      dict incr supply_layers $layer
      if {$layer ne "M7"} continue
      foreach span $stripe_spans {
        if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} { dict set straps_in_stripes "$net [um [$box xMin]]" 1 }
      }
    }
  }
}
# Signal wires come from the DEF's NETS section, where each segment names its layer.
set signal_high {}
set in_stripes {}
set units [$block getDefUnits]
set file [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1 } elseif {[regexp {^END NETS} $line]} { break }
  if {!$in_nets} continue
  if {[regexp {^- (\S+)} $line -> name]} { set net $name }
  if {[regexp {(ROUTED|NEW) (M8|M9|Pad) } $line]} { dict set signal_high $net 1 }
  if {[regexp {(ROUTED|NEW) M7 \( (\d+) } $line -> _ x]} {
    set offset [expr {fmod(double($x) / $units, $m7_stripe_pitch)}]
    if {$offset < $m7_stripe_width} { dict set in_stripes $net 1 }
  }
}
close $file
set signal_high [dict keys $signal_high]
rule signal_layers [expr {$highest eq "M7" && ![llength $signal_high]}] "signals $signal_layers, [llength $signal_high] nets above M7"
rule m7_stripes_free [expr {![dict size $in_stripes]}] "[dict size $in_stripes] nets on M7 in the reserved stripes"
# The mesh: rails on M1 and M2, straps on M5 to M9, and M7 straps only between the stripes
rule supply_layers [expr {[lsort [dict keys $supply_layers]] eq {M1 M2 M5 M6 M7 M8 M9}}] "rails and straps on [lsort [dict keys $supply_layers]]"
rule m7_straps_clear [expr {![dict size $straps_in_stripes]}] "[dict size $straps_in_stripes] M7 supply straps in the reserved stripes [lrange [dict keys $straps_in_stripes] 0 2]"

# pin sides
set sides {}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < 1} { set side west } elseif {$x > $die_width - 1} { set side east } elseif {$y < 1} { set side south } else { set side north }
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[string match det_* $name]} { set want west } elseif {[string match dm_* $name]} { set want east } else { set want south }
  dict incr sides $side
  if {$side ne $want} { lappend misplaced "$name ($side)" }
}
rule pin_sides [expr {![llength $misplaced]}] "$sides [lrange $misplaced 0 3]"

# scan chains: from each scan_in, SI to QN, to its scan_out, through the buffers and inverter
# pairs that repair puts on the way
# Buffers and inverters of any name: one signal input, one output, not a register.
proc passes_through {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs } elseif {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1 && ![$master isSequential]}
}

proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[passes_through [$inst getMaster]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend found {*}[loads_through_buffers [$output getNet]] }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm } }
  return $found
}
# The clock port behind a register, through clock gates and buffers. A routed tree is deeper
# than the 16 nets that the flow's clock_port follows, so the walk here has a limit of 64.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set next "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK A} && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
    }
    set net $next
  }
  return ""
}

set on_chain {}
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set domains {}
  set ended 0
  while {$net ne "NULL" && $length <= [llength $flops]} {
    set next [lsearch -all -inline -glob [lmap load [loads_through_buffers $net] {
      if {[string match *dbBTerm* $load]} { if {[$load getName] ne "scan_out\[$chain\]"} continue; string cat END } elseif {[[$load getMTerm] getName] eq "SI"} { set load } else continue
    }] *]
    if {"END" in $next} { set ended 1; break }
    if {[llength $next] != 1} { lappend chain_faults "chain $chain breaks after $length"; break }
    set flop [[lindex $next 0] getInst]
    set last($chain) $flop
    dict set on_chain [$flop getName] $chain
    dict incr domains [clock_root $flop]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {!$ended && ![llength [lsearch -all $chain_faults "chain $chain *"]]} { lappend chain_faults "chain $chain does not reach scan_out" }
  if {[dict size $domains] != 1} { lappend chain_faults "chain $chain spans clocks [dict keys $domains]" }
  dict lappend lengths [lindex [dict keys $domains] 0] $length
}
set unchained [expr {[llength $flops] - [dict size $on_chain]}]
rule scan_chains [expr {![llength $chain_faults] && !$unchained}] "16 chains, [dict size $on_chain] of [llength $flops] scan flops on them [lrange $chain_faults 0 2]"
set balance {}
set unbalanced 0
dict for {domain counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > 1} { set unbalanced 1 }
  lappend balance "$domain: [llength $counts] chains of [tcl::mathfunc::min {*}$counts] to [tcl::mathfunc::max {*}$counts]"
}
rule scan_balance [expr {!$unbalanced}] [join $balance "; "]
# No chain may end on a register whose data comes from the other clock within three gates
# (a synchronizer's first stage), or scan_out becomes a second reader of it.
proc data_clocks {flop} {
  set clocks {}
  set nets [list [[$flop findITerm D] getNet]]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {[$inst findITerm CLK] ne "NULL"} { dict set clocks [clock_root $inst] 1; continue }
      foreach iterm [$inst getITerms] { if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] } }
    }
    set nets $next
  }
  dict keys $clocks
}
set crossing_ends {}
foreach chain [array names last] {
  set own [clock_root $last($chain)]
  foreach clock [data_clocks $last($chain)] { if {$clock ne $own && $clock ne ""} { lappend crossing_ends "chain $chain: [$last($chain) getName]" } }
}
rule chain_ends [expr {![llength $crossing_ends]}] "[array size last] chain ends checked [lrange $crossing_ends 0 2]"
# The only asynchronous-reset flops are the two reset synchronizers' first stages and the APB
# side's request to the core, which its early reset clears; none of them is a scan flop.
set async_flops [lmap inst [$block getInsts] { if {![string match DFFASRHQN* [[$inst getMaster] getName]]} continue; $inst getName }]
set async_expected [lmap name $async_flops { if {![regexp {^(u_core_reset\.release_stage|u_apb_reset\.release_stage|u_regs\.u_apb\.request\$)} $name]} continue; set name }]
rule reset_synchronizers [expr {[llength $async_flops] == 5 && [llength $async_expected] == 5}] "[llength $async_flops] asynchronous-reset flops, [llength $async_expected] of them expected, none of them scan flops"

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
