# Flow settings for the PNT block, by stage

# platform
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set sram_master fakeram7_256x256
set sram_lef $platform_dir/lef/$sram_master.lef
set rc_rules $platform_dir/rcx_patterns.rules
set build_dir $::env(BUILD_DIR)

# Liberty files of one corner (SS, TT or FF). Flops and clock gates come from LVT alone.
proc corner_libs {corner} {
  global lib_dir sram_master
  set files [list $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib]
  foreach vt {LVT SLVT RVT} {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  lappend files $lib_dir/$sram_master.lib
  return $files
}

# Every stage times setup at the slow corner and hold at the fast one.
proc load_design {database} {
  global tech_lef cell_lefs sram_lef
  define_corners slow fast
  foreach file [corner_libs SS] { read_liberty -corner slow $file }
  foreach file [corner_libs FF] { read_liberty -corner fast $file }
  read_lef $tech_lef
  foreach file $cell_lefs { read_lef $file }
  read_lef $sram_lef
  if {$database ne ""} {
    read_db $database
    stage_hook loaded
  }
}

# A session of one corner, for the timing views: with several corners loaded, the fast view
# would take the slow corner's clock-to-output.
proc load_corner {corner database} {
  global tech_lef cell_lefs sram_lef
  foreach file [corner_libs $corner] { read_liberty $file }
  read_lef $tech_lef
  foreach file $cell_lefs { read_lef $file }
  read_lef $sram_lef
  read_db $database
}

# The layout reads the functional constraints with scan_en left free, so that shift paths get
# hold repair. scan_en is constant in both modes, so its own paths are not timed here.
# The link inputs get 15 ps more hold margin than the sign-off SDC gives them: their registers sit
# at the clock tree's edge, and the routed block's latency there differs from the flow's estimate.
proc read_flow_constraints {} {
  read_sdc flow/pnt_func.sdc
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set link_inputs [get_ports {det_valid* det_i* det_q* det_weight* det_stream* det_bin* det_first* dm_ready}]
  set_input_delay {*}[at_mean_arrival clk] -min -$::input_hold_margin $link_inputs
}

# The clock port behind a clock net, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set net ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK A} && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
    }
    if {$net eq ""} { return "" }
  }
  return ""
}

# Stage hooks and extra options of the layout tool, from the folder that FLOW_HOOKS names
proc stage_hook {stage} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$stage.tcl]} {
    source $::env(FLOW_HOOKS)/$stage.tcl
  }
}

set tool_options {}
if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/options.tcl]} {
  source $::env(FLOW_HOOKS)/options.tcl
}
proc tool_options {command} {
  if {[dict exists $::tool_options $command]} { return [subst [dict get $::tool_options $command]] }
  return {}
}

# wire estimates
# Clock nets are estimated on M5, where the tree is routed, instead of the platform's average.
proc set_wire_estimates {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
}

# cells
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ* DHL* DLL* ICG* SDF*}
set tap_cell TAPCELL_ASAP7_75t_L
# Fill must match the implant of its neighbours, so every flavour gets its own fill.
set fill_cells [concat {*}[lmap vt {L SL R} {
  lmap cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { string cat $cell _ASAP7_75t_ $vt }
}]]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# floorplan
# The core holds the synthesized cells and the SRAMs at 56% and is 1.4 times as wide as high.
# Sizes snap to 2.16 um, which is a whole number of rows (0.27) and of M4 tracks (0.048).
# For example, 10,424 um2 of cells and 44,688 um2 of SRAM outline give 98,414 um2 of core,
# so H = sqrt(98,414 / 1.4) = 265.1 um, rounded up to 265.68, and W = 1.4 H = 371.95 um,
# rounded up to 373.68. That is 55.5% utilization, a channel of (373.68 - 8 x 33.25) / 4 =
# 26.92 um and a logic band of 265.68 - 168.96 = 96.72 um below the SRAM field.
# frozen_core holds {W H} once the outline is fixed at RTL freeze; while it is empty, the
# floorplan derives the outline from the netlist as above.
set core_utilization 0.56
set core_aspect 1.4
set frozen_core {408.24 291.60}
set core_margin 2.16
set size_step 2.16
set macro_halo 1.08

# The two SRAM rows stand 0.96 um (20 M4 tracks) apart: abutted, the router cannot reach the
# topmost pins of the lower macros past the obstruction of the macro above.
set sram_row_gap 0.96

# M7 keeps one track in three for the converter buses of the top: a stripe of 50 tracks
# (3.2 um) in every 150 (9.6 um), starting at the west edge of the die.
set m7_stripe_pitch 9.6
set m7_stripe_width 3.2

# pins: those of release 1.0, which a top has placed (the file is made by scripts/pins_def.py)
set frozen_pins views/pnt_1.0_pins.def

# power grid
# Rails on M1 and M2 rise to M5 straps, which cross M6 straps; M7 straps stand in the free part
# of every other M7 period, clear of the reserved stripes; M8 and M9 are wide and dense, since
# no signal uses them. Over each SRAM a macro grid of M5 straps picks up every M4 supply stripe.
# Widths and pitches are on each layer's track grid; strap pairs are VSS then VDD.
set m5_width 0.12
set m5_pitch 5.4
set m6_width 0.288
set m6_pitch 10.8
set m7_width 0.544
set m7_pitch 19.2
set m8_width 1.6
set m8_pitch 5.6
set m9_width 1.6
set m9_pitch 5.6
set sram_m5_pitch 2.4
# V6 and V8 arrays need wider cut pitches than the default to keep the deck's cut spacing.
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114

# placement
set place_density 0.62

# clock tree
# The SRAM clock pins get their own branch that must lead the registers by at least 75 ps at FF.
# The tree stage sets the lead on placement wires, and the routed register tree has come out up
# to 13 ps earlier than that, so the tree stage aims 15 ps higher.
# The register tree's skew is held to 30 ps, which the port budgets allow at the port registers.
set sram_clock_lead_ff 75
set sram_clock_lead_routing 15
set clock_skew_limit 30

# routing
# Useful skew after repair on global-route wires, and again in up to three rounds on routed
# wires: a BUFx2 adds 20 to 50 ps at SS to the clock of the capture registers that it drives.
# Their outputs must keep 40 ps of setup slack, and the repair that follows takes back what a
# heavier buffer costs them.
set skew_buffer BUFx2_ASAP7_75t_L
set skew_output_slack 40
set skew_ends_max 400
set skew_rounds_routed 3
# On routed wires the flow's hold figure is within a few tenths of a ps of sign-off's (r17: 9.27
# against 8.9 ps), so the rounds there repair hold to a smaller margin than on global-route wires.
set hold_margin_routed 5
set signal_layers M2-M7
set clock_layers M4-M7
set hold_margin 10
set input_hold_margin 15
# Setup repair aims 5 ps above zero: the flow's extraction and sign-off's differ by a few ps
# either way at single paths.
set setup_margin 5

# The capture registers of the ends under slack_max, by the clock leaf net that drives them:
# scan flops and plain flops only, not those on port paths (port budgets count from the mean
# arrival), and only where every output of the register keeps skew_output_slack.
proc useful_skew_groups {slack_max} {
  set port_registers {}
  foreach inst [concat [get_fanout -from [get_ports {det_* dm_ready apb_p*}] -endpoints_only -only_cells] \
                      [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_registers [get_full_name $inst] 1
  }
  set groups {}
  foreach path [find_timing_paths -path_delay max -group_path_count $::skew_ends_max -endpoint_path_count 1 -slack_max $slack_max] {
    set inst [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {$inst eq ""} continue
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {$clock_pin eq "" || ![regexp {^(SDFH|DFFHQN)} [get_property $inst ref_name]]} continue
    if {[dict exists $port_registers [get_full_name $inst]]} continue
    set given 1e9
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {[string is double -strict $slack] && $slack < $given} { set given $slack }
    }
    if {$given < $::skew_output_slack} continue
    dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin]
  }
  return $groups
}

# One skew buffer for the chosen registers of each leaf net; returns the nets that changed.
proc useful_skew {groups} {
  set changed {}
  dict for {leaf pins} $groups {
    set buffer [insert_buffer -buffer_cell $::skew_buffer -load_pins [lsort -unique $pins] \
      -buffer_name useful_skew -net_name useful_skew]
    set_dont_touch $buffer
    lappend changed $leaf {*}[lmap pin [get_pins -of_objects $buffer] { get_full_name [get_nets -of_objects $pin] }]
  }
  return [lsort -unique $changed]
}
