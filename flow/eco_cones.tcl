# ECO cones: the logic of the new and changed registers in the new synthesized netlist
# (ECO_NETLIST), written as a list of cells, connections and leaves for flow/eco_apply.tcl.
# A cone runs back from a register's data pin through combinational cells and stops at
# registers, clock gates, macros and ports, which the old database already has.

source flow/settings.tcl
load_design ""
read_verilog $::env(ECO_NETLIST)
link_design pnt
set block [ord::get_db_block]

proc is_leaf_master {master} {
  expr {[regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]] || [$master isBlock]}
}

# targets
set targets {}
set new_registers {}
set file [open $::env(ECO_TARGETS)]
while {[gets $file line] >= 0} {
  lassign $line kind name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco cones: register $name is not in the new netlist" }
  lappend targets [list $kind $inst]
  if {$kind eq "new"} { dict set new_registers $name 1 }
}
close $file

set out [open $::env(ECO_CONES) w]
set cells {}
set seen {}
set leaves {}
foreach target $targets {
  lassign $target kind inst
  set master [$inst getMaster]
  puts $out [list register $kind [$inst getName] [$master getName]]

  # clock: the clock gate or port behind the register's clock pin, and a register of the old
  # netlist on the same clock, by which the old database's branch is found
  set clock_net [[$inst findITerm CLK] getNet]
  set driver [$clock_net getFirstOutput]
  if {$driver ne "NULL"} {
    set gate [$driver getInst]
    set sibling ""
    foreach iterm [$clock_net getITerms] {
      set other [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || $other eq $inst} continue
      if {![dict exists $new_registers [$other getName]]} { set sibling [$other getName]; break }
    }
    puts $out [list clock [$inst getName] gate [$gate getName] $sibling]
  } else {
    set port [lindex [lmap bterm [$clock_net getBTerms] { $bterm getName }] 0]
    if {$port eq ""} { error "eco cones: clock of [$inst getName] has neither gate nor port" }
    puts $out [list clock [$inst getName] port $port ""]
  }

  # data cone, breadth first
  set pending [list [[$inst findITerm D] getNet]]
  puts $out [list data [$inst getName] [[lindex $pending 0] getName]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set name [$net getName]
    if {[dict exists $leaves $name] || [dict exists $seen $name]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set bterms [$net getBTerms]
      if {![llength $bterms]} { error "eco cones: net $name has no driver" }
      dict set leaves $name [list port [[lindex $bterms 0] getName]]
      continue
    }
    set cell [$driver getInst]
    if {[is_leaf_master [$cell getMaster]]} {
      dict set leaves $name [list pin [$cell getName] [[$driver getMTerm] getName]]
      continue
    }
    dict set seen $name 1
    if {[dict exists $cells [$cell getName]]} continue
    dict set cells [$cell getName] 1
    puts $out [list cell [$cell getName] [[$cell getMaster] getName]]
    foreach iterm [$cell getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      puts $out [list connect [$cell getName] [[$iterm getMTerm] getName] [$pin_net getName]]
      if {[$iterm isInputSignal]} { lappend pending $pin_net }
    }
  }
}
dict for {name leaf} $leaves { puts $out [list leaf $name {*}$leaf] }
close $out
puts "eco cones: [llength $targets] registers, [dict size $cells] cells, [dict size $leaves] leaves"
