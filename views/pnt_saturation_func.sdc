# PNT functional mode (times in ps, loads in fF)

# core clock
create_clock -name clk -period 694 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name apb_clk -period 5000 [get_ports apb_clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its arcs are derated by 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival apb_clk]

# detector link, west edge
set detector [get_ports {det_valid* det_i* det_q* det_weight* det_stream* det_bin* det_first*}]
set_input_delay {*}$core -max 280 $detector
set_input_delay {*}$core -min 0 $detector
set_output_delay {*}$core -max 280 [get_ports det_ready]
set_output_delay {*}$core -min 0 [get_ports det_ready]

# demapper link, east edge
set_input_delay {*}$core -max 310 [get_ports dm_ready]
set_input_delay {*}$core -min 0 [get_ports dm_ready]
set demapper [get_ports {dm_valid* dm_i* dm_q* dm_weight* dm_stream* dm_bin*}]
set_output_delay {*}$core -max 310 $demapper
set_output_delay {*}$core -min 0 $demapper

# APB, south edge
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$bus -max 2200 $apb_in
set_input_delay {*}$bus -min 0 $apb_in
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$bus -max 2200 $apb_out
set_output_delay {*}$bus -min 0 $apb_out

# test ports; chain 15 holds the APB registers
set core_test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -max 310 $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -max 310 $core_test_out
set_output_delay {*}$core -min 0 $core_test_out
set_input_delay {*}$bus -max 310 [get_ports {scan_in[15]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus -max 310 [get_ports {scan_out[15]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[15]}]

# resets
# Both resets assert asynchronously at their synchronizers and at the ready and valid gates,
# so they get no port budget; assertion must reach every endpoint within one period of its domain.
set_max_delay 694 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_rst_n]
# The APB reset also clears the request to the core at once. Until the APB side's registers are
# reset on the next apb_clk edge, they can still load a request, and the core serves a request
# level that its synchronizer sees on three clk edges. A clear within one clk period keeps such a
# request from ever being served, so the bus reaches nothing once apb_rst_n has fallen.
set_max_delay 694 -ignore_clock_latency -from [get_ports apb_rst_n] -to [get_pins {u_regs.u_apb.request$*/RESETN}]
# Release is retimed by the reset synchronizers, so the resets carry no hold requirement.
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# reset release at the port gates
# The port gates take the early output of each reset synchronizer, which releases one edge
# before the domain's registers leave reset. Those registers hold the gates' other inputs at 0
# in that cycle, so the release edge never moves det_ready, dm_valid or apb_pready; an assertion
# in pnt checks it in every simulation. Assertion of the resets is timed above.
set_false_path -setup -from [get_cells {u_core_reset.release_stage*}] -to [get_ports {det_ready dm_valid*}]
# The same holds for the APB reset and apb_pready.
set_false_path -setup -from [get_cells {u_apb_reset.release_stage*}] -to [get_ports apb_pready]

# APB to core crossing
# The request level passes a two-flop synchronizer and the address and write data are held until
# the acknowledge rises, so one core period bounds the skew between them.
set_max_delay 694 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# Hold is covered by the synchronizer and the held data, not by the clocks' phase.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# core to APB crossing
# The acknowledge level is synchronized in the APB domain and the readback word is held until
# the request falls, so one core period bounds the skew here too.
set_max_delay 694 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# Hold is covered by the synchronizer and the held data, not by the clocks' phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
