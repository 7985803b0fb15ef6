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
eco_apply $build_dir/cones.txt eco_
write_verilog $build_dir/eco_synth.v
