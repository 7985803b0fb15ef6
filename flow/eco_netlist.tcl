# ECO netlist: the released synthesized netlist with the new and changed cones swapped in, by
# the same cone swap as the layout. Its area gives the starting utilization of the ECO, since
# a whole resynthesis moves by more than the block's headroom.

source flow/settings.tcl
source flow/eco_apply.tcl
load_design ""
read_verilog $::env(ECO_BASE_NETLIST)
link_design pnt
eco_apply $build_dir/cones.txt eco_
write_verilog $build_dir/eco_synth.v
