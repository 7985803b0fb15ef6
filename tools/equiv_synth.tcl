# Synthesis as make synth runs it, into the equivalence folder, with the inner stages and hints
# that guide eqcheck. gatesyn gives the same netlist byte for byte from the same inputs, so the
# hints describe the flow's own synth.v; tools/equiv.py compares the two.
# gatesyn tools/equiv_synth.tcl, with the variables of make synth and EQUIV_STAGES set.

set stages_dir $::env(EQUIV_STAGES)

rename synthesize flow_synthesize
proc synthesize {args} {
  flow_synthesize {*}$args -stages $::stages_dir
}

rename write_netlist flow_write_netlist
proc write_netlist {args} {
  write_hints $::stages_dir
  flow_write_netlist {*}$args
}

source tools/synth.tcl
