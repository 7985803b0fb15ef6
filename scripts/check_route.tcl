# Holds the routed design to the flow's own results before anything else reads it.
# Run by make check-route in the layout tool, with BUILD_DIR and ROUTE_LOG_READER set. An item
# that signoff/pending lists as check_route.ITEM (a glob) is printed but does not fail.
#
# Seen to fail on the first routed trial of the block (setup at -208 ps, and 32 supply pins of
# the SRAM clock branch, which the clock tree stage adds without global_connect), on a copy of
# the func SDC with a false path from a pin that does not exist, and with ROUTE_LOG pointing at
# a truncated log ("not reported").

source flow/settings.tcl
source $::env(ROUTE_LOG_READER)

# pending rows of this check
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  while {[gets $file line] >= 0} {
    if {[regexp {^(check_route\.\S+)} $line -> key]} { lappend pending $key }
  }
  close $file
}

set passed 0
set failed 0
# A figure that could not be read fails whatever the pending list says.
proc item {name ok detail {readable 1}} {
  global passed failed pending
  set listed 0
  foreach key $pending { if {$readable && [string match $key check_route.$name]} { set listed 1 } }
  if {$ok} {
    set verdict PASS
    incr passed
  } elseif {$listed} {
    set verdict OPEN
    incr passed
  } else {
    set verdict FAIL
    incr failed
  }
  puts [format "%-4s %-14s %s" $verdict $name $detail]
}

# router and slack, as the route stage last reported them
set route_log $build_dir/route.log
if {[info exists ::env(ROUTE_LOG)]} { set route_log $::env(ROUTE_LOG) }
set results [route_log_results $route_log]
foreach key {violations setup hold} {
  if {![dict exists $results $key]} { dict set results $key "" }
}
set violations [dict get $results violations]
set drc_report [file exists $build_dir/route_drc.rpt]
item drc [expr {$violations eq "0" && $drc_report}] \
  "router violations: [expr {$violations eq "" ? "not reported" : $violations}], report [expr {$drc_report ? "written" : "missing"}]" \
  [expr {$violations ne "" && $drc_report}]
foreach key {setup hold} {
  set slack [dict get $results $key]
  set readable [string is double -strict $slack]
  item $key [expr {$readable && $slack >= 0}] "worst $key slack [expr {$readable ? "$slack ps" : "not reported"}]" $readable
}

load_design $build_dir/5_route.odb
set block [ord::get_db_block]

# unrouted nets: a signal net with two or more pins and no wire
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal_nets
  if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
item unrouted [expr {![llength $unrouted]}] "[llength $unrouted] of $signal_nets nets without wires [lrange $unrouted 0 2]"

# supply pins on a supply net, and each supply net in one piece
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} { lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
set grid_faults {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { lappend grid_faults "$net: $message" }
}
item supply [expr {![llength $open_pins] && ![llength $grid_faults]}] \
  "[llength $open_pins] supply pins off their net [lrange $open_pins 0 2] [join $grid_faults {; }]"

# macros: fixed, inside the core, on the manufacturing grid, in an orientation the floorplan
# uses, and clear of each other; check_placement covers the standard cells around them
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macro_faults {}
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend macro_faults "$name [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend macro_faults "$name off the grid" }
  if {[$inst getOrient] ni {R0 MY}} { lappend macro_faults "$name [$inst getOrient]" }
  foreach other $macros {
    if {$other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMax] > [$next xMin] && [$box xMin] < [$next xMax] && [$box yMax] > [$next yMin] && [$box yMin] < [$next yMax]} {
      lappend macro_faults "$name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement} message]} { lappend macro_faults "check_placement: $message" }
item macros [expr {![llength $macro_faults]}] "[llength $macros] macros [lrange $macro_faults 0 2]"

# Constraints of both modes, sourced here so that every object query at the top of an SDC file
# is seen. Queries inside procedures (the port budget helpers) may come back empty.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::sdc_COMMAND {*}$args]
    if {[info level] == 1 && ![llength $found]} { lappend ::empty_queries "$::sdc_file: COMMAND $args" }
    return $found
  }]
}
set ::clock_tree_built 1
set sdc_file flow/pnt_func.sdc
source $sdc_file
set_propagated_clock [all_clocks]

# unconstrained endpoints, in the functional mode that the flow closes
# The timer lists an input port that drives nothing (apb_paddr[1:0], unused write data bits) as
# an endpoint too. Those are left to the structure check of sign-off.
with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
set count 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> count
set listed 0
set endpoints {}
set unread {}
foreach line [split $text \n] {
  if {![regexp {^  (\S+)$} $line -> name]} continue
  incr listed
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} { lappend unread $name } else { lappend endpoints $name }
}
item unconstrained [expr {$listed == $count && ![llength $endpoints]}] \
  "[llength $endpoints] unconstrained endpoints in func [lrange $endpoints 0 2], [llength $unread] unread inputs left out" \
  [expr {$listed == $count}]

set sdc_file flow/pnt_scan_shift.sdc
source $sdc_file
item unmatched [expr {![llength $empty_queries]}] "[llength $empty_queries] queries match nothing [lrange $empty_queries 0 1]"

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
