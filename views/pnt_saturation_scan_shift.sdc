# PNT scan shift mode (times in ps, loads in fF)

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 150 [get_clocks apb_clk]
set_clock_uncertainty -hold 8 [get_clocks apb_clk]

# Shift holds every flop on its scan input and opens every clock gate, and test_mode
# bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so its arcs are derated by 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_256x256]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# The tester owns 4 ns of every shift cycle at each port, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival apb_clk]

# core ports
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_in [get_ports {det_valid* det_i* det_q* det_weight* det_stream* det_bin* det_first* dm_ready scan_en test_mode}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_input_delay {*}$core -max 4000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set core_out [get_ports {det_ready dm_valid* dm_i* dm_q* dm_weight* dm_stream* dm_bin*}]
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_output_delay {*}$core -max 4000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

# APB ports and chain 15
set bus_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* scan_in[15]}]
set_input_delay {*}$bus -max 4000 $bus_in
set_input_delay {*}$bus -min 0 $bus_in
set bus_out [get_ports {apb_prdata* apb_pready apb_pslverr scan_out[15]}]
set_output_delay {*}$bus -max 4000 $bus_out
set_output_delay {*}$bus -min 0 $bus_out

# resets
# With test_mode high the resets reach the registers straight from their ports, asynchronously
# at the synchronizer flops, so they are bounded by one shift period instead of a port budget.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
# The tester holds the resets steady through shift, so they carry no hold requirement.
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# APB to core crossing
# The flops' data inputs keep their timing checks in shift, so the crossings of functional
# mode show here too: the request synchronizer and the held address and data, bounded by one
# shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# Hold is covered by the synchronizer and the held data, not by the clocks' phase.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# core to APB crossing
# The acknowledge synchronizer and the held readback word, bounded by one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# Hold is covered by the synchronizer and the held data, not by the clocks' phase.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
