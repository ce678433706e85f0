set build_dir build/tsu_bank
set design tsu_bank

# FLOORPLAN
# The outline comes from the synthesis with feedthroughs: cell area with
# scan flops, a buffer at every port that no feedthrough cell drives, taps
# and both SRAMs, at 45% of the core after placement, so that the clock
# tree and hold repair bring the routed partition to the specification's
# 47%. It is wider than tall: the top and bottom edges carry 1,020 pin
# columns and the sides 718 pin rows, and the unit's bottom edge, which takes
# the fill bus and micro-ops, then comes out longer than its left edge. The
# width is a multiple of 0.576 um and the height of 0.192 um, the top's
# placement grids.
set utilization_target 47.0
set utilization_tolerance 3.0
set bank_width 88.704
set bank_height 81.024
set core_margin 0.540

set min_routing_layer M2
set max_routing_layer M6

set tap_distance 25.0

# SRAMS
# Stacked at the right edge, odd above even, pins on their left edge facing
# the logic. The strip along the pin edge is kept at low density so that the
# hold buffers on every SRAM input have room after clock tree synthesis.
set sram_master fakeram7_128x64
set sram_orientation R0
set sram_stack {*odd* *even*}
set sram_gap 1.080
set sram_y_step 2.160
set sram_halo {1.080 0.540}
set hold_strip_width 8.0
set hold_strip_density 30

# POWER GRID
# M5 straps cross every SRAM six times. M6 straps are the supply pins,
# crossed by the top's M7 straps, and leave wide bands for bus pins. No bus
# pin lies over the SRAM column, so M6 pins come four times as often there.
# With the core pitch alone each SRAM's current reached the pins through
# twelve M5 to M6 vias, and its drop was over the partition's share.
set rail_width 0.018
set m5_width 0.120
set m5_spacing 0.072
set m5_pitch 2.700
set m5_offset 1.350
# The pitch leaves 2.3 um between the last pair and the core's right edge,
# so one more pair stands 0.3 um inside that edge.
set m5_edge_inset 0.300
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 10.800
set m6_offset 2.700
set sram_m6_pitch 2.700

# PIN PLAN
# Every pin is an edge pin. A column crosses the partition from its top edge
# to its bottom edge and a row from its left edge to its right edge, with
# the pin of each end at the same coordinate, so that a bus hop to the next
# copy is one straight wire. Columns use M3 and M5, rows M4 and M6, at two
# tracks' spacing but one on M6, the widest pitch. Over the SRAM stack only
# the layer above the SRAM remains (M5 for columns, M6 for rows), and there
# the SRAM column's M6 supply straps take half the M6 tracks. Groups run
# left to right and bottom to top in the order below; see floorplan.tcl for
# the pins of each group. The commands sit nearest the spine, at the right
# end, which shortens the look-ahead enables' way from the sequencer.
set column_layers {M3 M5}
set row_layers {M4 M6}
set pin_track_step {M3 2 M4 2 M5 2 M6 1}
set pin_tracks {M3 {0.009 0.036} M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}} ;# offset, pitch
set pin_margin 1.0
set pin_depth 0.144
set column_groups {lanes write_bus fill commands}
set row_groups {read_data read_bus_low misc read_bus_high}
set misc_row_pins {clk bank_id* bist_fail* scan_in* scan_out*}

# PLACEMENT
# Four scan chains of equal length, each walking its own vertical strip in
# columns of about one M5 strap pitch.
set place_density 0.62
set scan_chains 4
set scan_column_width 5.4
