# ECO netlist: the released synthesized netlist with the new and changed cones swapped in, by
# the same cone swap as the layout. Its area gives the starting utilization of the ECO, since
# a whole resynthesis moves by more than the block's headroom, and it is the netlist that the
# ECO layout implements, so sign-off compares the final netlist with it.

source flow/settings.tcl
source flow/eco_apply.tcl
load_design ""
read_verilog $::env(ECO_BASE_NETLIST)
link_design pnt

# Scan comes in the layout, so new registers stay plain flip-flops here.
set eco_scan_twin [concat {*}[lmap {plain scan} $eco_scan_twin { list $plain $plain }]]
lassign [eco_apply $build_dir/cones.txt eco_] added clocks

# clocks of the new registers
# The layout joins each new register to a leaf of its tree. Here, without a tree, it joins the
# net of an old register on the same clock, or the net of its clock gate or port, so that the
# netlist that sign-off compares with has every register clocked.
set block [ord::get_db_block]
dict for {name clock} $clocks {
  lassign $clock kind root sibling
  set inst [$block findInst $name]
  set net NULL
  if {$sibling ne "" && [$block findInst $sibling] ne "NULL"} {
    set net [[[$block findInst $sibling] findITerm CLK] getNet]
  } elseif {$kind eq "gate" && [$block findInst $root] ne "NULL"} {
    set net [[[$block findInst $root] findITerm GCLK] getNet]
  } elseif {$kind eq "port"} {
    set net [[$block findBTerm $root] getNet]
  }
  if {$net eq "NULL"} { error "eco netlist: no clock net for $name" }
  [$inst findITerm CLK] connect $net
}
write_verilog $build_dir/eco_synth.v
