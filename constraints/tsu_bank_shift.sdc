# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has only a typical view, so it gets twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
# The SRAM has only a typical view, so it gets twice the cell derate
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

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
# 6 ns outside at each end leaves about 4 ns inside and 2 ns for the top
# between copies, so chains that run from one copy to the next close flat.
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 6000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]

# Inputs from top registers change no earlier than their clock-to-output, as
# in functional mode.
set_input_delay {*}$core -min 40 [get_ports -filter "direction == input" {ctl_* rst_n wbus_data wbus_mask fill_word rbus_data bank_rdata_chain lane_chain}]
set_output_delay {*}$core -max 6000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# Pins re-driven by a feedthrough from an entry pin that has 6 ns outside
# leave 200 ps for the feedthrough.
set_output_delay {*}$core -max 3773 [get_ports {*_thru lane_data bank_rdata}]

# The scan enable leaves through the end of its own buffer tree, about 570 ps
# at SS, so its feedthrough gets 1 ns. The top's 4 ns outside the unit and
# two hops of the column must reach the last copy within the 6 ns above,
# which flat timing checks.
set_output_delay {*}$core -max 2973 [get_ports scan_en_thru]
