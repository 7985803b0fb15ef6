# Clock insertion delay of clk and apb_clk at one corner (CORNER: SS or FF, SPEF: the hand-off
# SPEF of that corner), on the routed database, in a session of its own.
source flow/settings.tcl
set corner $::env(CORNER)
load_corner $corner $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc flow/pnt_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
report_clock_latency -digits 1

foreach clock {clk apb_clk} {
  set registers {}
  set macros {}
  set early_min 1e9
  set late_max -1e9
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} { error "no $clock arrival at [get_full_name $pin]" }
    if {[string match fakeram7_* [get_property [$pin instance] ref_name]]} {
      lappend macros [expr {($early + $late) / 2}]
      continue
    }
    lappend registers [expr {($early + $late) / 2}]
    set early_min [expr {min($early_min, $early)}]
    set late_max [expr {max($late_max, $late)}]
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set sorted [lsort -real $registers]
  puts [format "insertion %s %s: %d register clock pins, mean %.1f ps, middles %.1f to %.1f ps, early min %.1f ps, late max %.1f ps" \
    $corner $clock [llength $registers] $mean [lindex $sorted 0] [lindex $sorted end] $early_min $late_max]
  if {[llength $macros]} {
    set sorted [lsort -real $macros]
    puts [format "insertion %s %s: %d SRAM clock pins, %.1f to %.1f ps" $corner $clock [llength $macros] [lindex $sorted 0] [lindex $sorted end]]
  }
}
