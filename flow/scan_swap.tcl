# Scan swap: each DFFHQN becomes the SDFH of the same drive with its shift enable on scan_en

source flow/settings.tcl
load_design $build_dir/2_power.odb

# SDFH has only QN and inverts D like DFFHQN, so the function is unchanged and the chains
# invert at every stage. The reset synchronizers (DFFASRHQN) have no scan twin and stay as they are.
set scan_twin {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { dict set nets $pin $net }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twin $master]] $name]
  dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

# Clock gates that synthesis inferred from register enables have their test enable tied low.
# They move to scan_en like the gates of the RTL, so that shift clocks every flop.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_pin [$inst findITerm SE]
  set net [$test_pin getNet]
  if {$net eq "NULL" || [$net getName] eq "scan_en"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
  $test_pin disconnect
  $test_pin connect $scan_enable
  incr opened
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}
global_connect
puts "scan swap: $swapped flops, $opened inferred clock gates on scan_en"

stage_hook scan_swap
write_db $build_dir/2_scan.odb
