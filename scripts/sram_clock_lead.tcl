# SRAM clock lead: how far the SRAM clock pins run ahead of the registers' mean clock arrival,
# at every corner of a timed session with propagated clocks. sram_clock_leads prints one line
# a corner and returns the leads as {slow fast}; sram_clock_lead fails below a least lead at FF.

proc clock_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "no clk arrival at [get_full_name $pin]" }
  expr {($early + $late) / 2}
}

proc sram_clock_leads {} {
  set sram_pins {}
  set register_pins {}
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    if {[string match fakeram7_* [get_property [$pin instance] ref_name]]} { lappend sram_pins $pin } else { lappend register_pins $pin }
  }
  if {![llength $sram_pins] || ![llength $register_pins]} { error "SRAM clock lead: no SRAM or register clock pins on clk" }
  set leads {}
  foreach scene {slow fast} {
    set registers [lmap pin $register_pins { clock_arrival $pin $scene }]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set srams [lmap pin $sram_pins { clock_arrival $pin $scene }]
    set latest [tcl::mathfunc::max {*}$srams]
    lappend leads [expr {$mean - $latest}]
    puts [format "SRAM clock lead %-4s: registers %6.1f ps mean (%d pins), SRAMs %6.1f to %6.1f ps (%d pins), lead %6.1f ps" \
      $scene $mean [llength $registers] [tcl::mathfunc::min {*}$srams] $latest [llength $srams] [lindex $leads end]]
  }
  return $leads
}

proc sram_clock_lead {least_fast} {
  set fast [lindex [sram_clock_leads] 1]
  if {$fast < $least_fast} { error [format "SRAM clock lead %.1f ps at FF, under %g ps" $fast $least_fast] }
}

# Run alone, on the final database with the parasitics of a sign-off run (LEAD_PARASITICS:
# the folder of its SS.spef and FF.spef).
if {[info exists ::env(LEAD_PARASITICS)]} {
  source flow/settings.tcl
  load_design $build_dir/6_final.odb
  set ::clock_tree_built 1
  read_sdc flow/pnt_func.sdc
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(LEAD_PARASITICS)/SS.spef
  read_spef -corner fast $::env(LEAD_PARASITICS)/FF.spef
  sram_clock_lead $sram_clock_lead_ff
}
