# Synthesis of the PNT block at the slow corner, run as: gatesyn tools/synth.tcl

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# libraries
# The LVT flop library comes first because it sets the time unit (ps). Flip-flops and clock
# gates exist only in LVT, so every register stays LVT while logic may take any of the three.
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach vt {LVT SLVT RVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram7_256x256.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef

# cells
# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN for the swap to SDFH.
# Scan flops, gates and latches are placed by the scan step or by the RTL alone.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ* SDF* DHL* DLL*}

# design
read_rtl -top $::env(TOP) -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
set_reset_inputs {rst_n apb_rst_n}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# constraints
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
read_sdc $::env(SYNTH_SDC_FILE)

# Instantiated clock gates stay as they are; one whose enable is constant would else go.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Enables of eight bits or more become clock gates; the layout puts their test enable on scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 8

# High effort, as FLOW-044 advises while the estimate misses the clock: less area and a nearer
# estimate than medium, in about a minute.
synthesize -effort high
report_results
report_cell_usage -flat > $out_dir/synth_cells.rpt
report_checks -path_count 5 > $out_dir/synth_paths.rpt
report_estimate > $out_dir/synth_estimate.rpt
write_netlist $out_dir/synth.v
