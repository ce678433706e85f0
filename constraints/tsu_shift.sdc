# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# BOUNDARY
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# TEST MODE
# The tester holds scan_en high through the shift, lowers it for the
# capture and raises it again before the next shift edge. It is left free,
# so that its paths to every scan flop's SE pin and every clock gate's test
# enable are timed against the shift clock, setup and hold, together with
# the paths that it selects.

source /opt/signoff/sdc.tcl

# CORE CLOCK
set core [at_mean_arrival clk]
set core_inputs [get_ports {rst_n uop_valid uop_data fill_valid fill_data opnd_valid opnd_data opnd_mask res_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_outputs [get_ports {uop_ready fill_ready opnd_ready res_valid res_data res_mask scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# REGISTER PORT CLOCK
set register [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr reg_wdata scan_in[4]}]
set register_outputs [get_ports {reg_ack reg_rdata scan_out[4]}]
set_input_delay {*}$register -max 4000 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_input_delay {*}$register -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$register -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$register -max 4000 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# CLOCK CROSSINGS
# The tester gives the two clocks no agreed phase, and chains never change
# clock. Any functional path between the clocks that stays live in shift
# keeps the functional bound of one clk period.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Same bound for the acknowledge and read data back into reg_clk
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Hold is undefined between unrelated clocks, so only the bound applies
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold is undefined between unrelated clocks, so only the bound applies
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# scan_en has a budget against each clock, since the tester drives it in
# the frame of whichever clock a flop runs on, so it reaches each clock's
# flops in both frames. The frame of the other clock is no functional
# crossing, and the bound of one clk period does not apply to it. Every
# path from scan_en is held instead to one shift period less the setup
# uncertainty, with the latencies left out: in its own clock's frame that is
# the same-clock check's bound less the capture flop's clock latency, so no
# path gets more time than that check gives it. Hold keeps the same-clock
# check in each frame.
set_max_delay 9973 -ignore_clock_latency -from [get_ports scan_en]
