# CLOCK
create_clock -name clk -period 888.9 [get_ports clk]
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
# Scan is idle in functional mode, so scan_en is held low
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# CORE CLOCK
# Budgets split each cycle that crosses the boundary between the top and
# this partition. An input delay is the time spent outside before the pin,
# an output delay the time left outside after it.
set core [at_mean_arrival clk]

# Every bus passes through up to three copies in a chain, and one copy must
# serve every position. An entry pin's input delay is the arrival at the
# last position. The pin that re-drives it on the opposite edge gets the
# output delay that leaves the path between the two exactly the
# feedthrough limit: input delay + limit + output delay = period - 27 ps.
# Flat timing across the hierarchy checks whole chains.
#
# Every input below comes from a top register, directly or through other
# copies' feedthroughs, so it changes no earlier than that register's
# clock-to-output, at least 40 ps after the mean arrival at the fast corner.
# The -min budgets say so.

# commands, reset, write bus and fill words
# Launched by the top at E1 from the band or spine at the column's head and
# registered at E2 in every copy of the column. Three positions take about
# 100 ps at the head and 100 ps for each feedthrough, with margin; the last
# copy keeps 262 ps for the bank-relative selects, the rotation of the write
# bus and the OR into the clock-gate enable registers.
# The look-ahead enables among ctl_* get their own, shorter budget below.
set column_inputs [get_ports -filter "direction == input" {rst_n ctl_* wbus_data wbus_mask fill_word}]
set lookahead [get_ports {ctl_wr_la ctl_pop_valid}]
set_input_delay {*}$core -max 600 $column_inputs
set_input_delay {*}$core -min 40 $column_inputs
set_output_delay {*}$core -max 161 [get_ports {rst_n_thru ctl_*_thru wbus_data_thru wbus_mask_thru fill_word_thru}]
set_output_delay {*}$core -min 0 [get_ports {rst_n_thru ctl_*_thru wbus_data_thru wbus_mask_thru fill_word_thru}]

# look-ahead enables
# These replace the command budgets above. Registered beside the root clock gates, which are clocked ahead of the
# leaves by the copy's insertion delay (about 180 ps at the slow corner), so
# these get 150 ps less than the other commands.
set_input_delay {*}$core -max 450 $lookahead
set_input_delay {*}$core -min 40 $lookahead
set_output_delay {*}$core -max 311 [get_ports {ctl_wr_la_thru ctl_pop_valid_thru}]
set_output_delay {*}$core -min 0 [get_ports {ctl_wr_la_thru ctl_pop_valid_thru}]

# read data and read bus
# The read bus register stands in the left band. From E4 to E5 a queue head
# leaves its copy through the 2:1 multiplexer, whose select drives all 64
# bits, passes at most two copies to the left and climbs the band to the
# register. From E5 to E6 the register drives each row's head, and the bus
# passes at most two copies before the slice's selects and the lane
# register. The sender keeps 342 ps, since the pop port's select drives all
# 64 bits of the 2:1 multiplexer, and the receiver 452 ps for the element
# and chunk selects: with 302 and 412 ps the routed partition missed both by
# 35 ps at SS. Each feedthrough keeps at least 100 ps. The read bus comes
# from a top register straight into the head copy and meets three levels of
# selects before the lane register, so it has no minimum budget.
set own_slot {}
set passed_slots {}
for {set bit 0} {$bit < 192} {incr bit} {
  if {$bit < 64} {
    lappend own_slot "bank_rdata\[$bit\]" "lane_data\[$bit\]"
  } else {
    lappend passed_slots "bank_rdata\[$bit\]" "lane_data\[$bit\]"
  }
}
set_output_delay {*}$core -max 520 [get_ports $own_slot]
set_output_delay {*}$core -min 0 [get_ports $own_slot]
set_input_delay {*}$core -max 410 [get_ports {bank_rdata_chain lane_chain}]
set_input_delay {*}$core -min 40 [get_ports {bank_rdata_chain lane_chain}]
set_output_delay {*}$core -max 352 [get_ports $passed_slots]
set_output_delay {*}$core -min 0 [get_ports $passed_slots]
set_input_delay {*}$core -max 410 [get_ports rbus_data]
set_input_delay {*}$core -min 0 [get_ports rbus_data]
set_output_delay {*}$core -max 312 [get_ports rbus_data_thru]
set_output_delay {*}$core -min 0 [get_ports rbus_data_thru]

# result lanes
# The lane register is loaded at E6 and the top's result output register at
# E7. A lane leaves its copy with the same 342 ps as a queue head and climbs
# its column through at most two copies into the top band or the spine,
# which then has about 350 ps to reach the result pipeline. The lane figures
# stand with the read data above.

# BIST status
set_output_delay {*}$core -max 650 [get_ports bist_fail]
set_output_delay {*}$core -min 0 [get_ports bist_fail]

# bank number and scan enable
# Neither switches in functional mode. The bank number is tied at the top and
# meets the registered commands in the logic in front of the SRAM pins. The
# scan enable reaches every flop and clock gate, a tree that the flow times
# while it leaves the enable free. The small budget leaves both most of the
# cycle.
set_input_delay {*}$core -max 100 [get_ports {bank_id scan_en}]
set_input_delay {*}$core -min 0 [get_ports {bank_id scan_en}]
set_output_delay {*}$core -max 600 [get_ports scan_en_thru]
set_output_delay {*}$core -min 0 [get_ports scan_en_thru]

# scan chains
set_input_delay {*}$core -max 650 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 650 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
