source flow/tsu/corners.tcl
source flow/tsu/geometry.tcl
source flow/tsu_bank/clock_tree.tcl
source flow/tsu_bank/timing_report.tcl
source flow/tsu/padding.tcl

suppress_message STA 1212
read_db $build_dir/[input GRT_SOURCE cts].odb
read_bank_corners
apply_repair_dont_use
set block [ord::get_db_block]
set geometry [floorplan_geometry]
source flow/tsu/crossing.tcl
set_top_layer_rc
set ::clock_tree_built 1
read_sdc $sdc_file
# The scan enable as in the tree stage: free for hold, its setup timed in
# the shift mode only.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]

# ROUTING LAYERS
# Clock nets keep to M4 and above, as the tree was estimated on M5. Over a
# partition the top owns M7 alone; the buses cross the partitions inside
# them, so the top's bus wires are the straight hops across the channels and
# the legs in the bands. M2 and M3 lose capacity to cell pins, but the top's
# cells stand at half the partition's density.
# M8 stands in the router's range with no capacity. With M7 at the top of
# the range the router took M7 over every partition as blocked, between the
# partition's M6 and the range's end, and a net that had to cross a copy
# went on M3 there, over capacity (M7 resource 0.70M; 1.03M with M8 so).
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4-M7 0.20
set_global_routing_layer_adjustment M8 1.0
set bank_w [dict get $geometry bank_w]
set bank_h [dict get $geometry bank_h]
# The copies' own layers carry nothing of the top's. The edge gcells stay
# out of it, since each holds the partition's pins: with the whole outline
# taken, every wire into a side pin on M6 counted as overflow (about 990).
set inset 1.2
foreach place [dict get $geometry places] {
  lassign $place x y
  set box [list [expr {$x + $inset}] [expr {$y + $inset}] [expr {$x + $bank_w - $inset}] [expr {$y + $bank_h - $inset}]]
  foreach layer {M2 M3 M4 M5 M6} {
    set_global_routing_region_adjustment $box -layer $layer -adjustment 1.0
  }
}

# M7 AT THE COPIES' SIDE EDGES
# The top's M7 runs over the copies, whose own layers end at M6 with the
# whole outline obstructed. Run 13's router took M7 tracks up to 0.5 um
# inside a copy's left or right edge and dropped to M6 there, onto the
# copy's M6 supply straps, which run to its edge: 24 of sign-off's 40 router
# violations were such M6 shorts at x 216.9 um, and its 4 DRC markers M6
# bends at the same edge. A 1 um strip of M7 inside each side edge (about
# 16 of the copy's 1,386 tracks) is blocked for the routers, so that a wire
# that turns down to M6 does so in the channel.
set edge_strip 1.0
set edge_strips 0
set m7 [[ord::get_db_tech] findLayer M7]
foreach place [dict get $geometry places] {
  lassign $place x y
  foreach x1 [list $x [expr {$x + $bank_w - $edge_strip}]] {
    odb::dbObstruction_create $block $m7 [um $x1] [um $y] [um [expr {$x1 + $edge_strip}]] [um [expr {$y + $bank_h}]]
    incr edge_strips
  }
}
puts "M7 strips inside the copies' side edges: $edge_strips"

# CLOCK NET RULES
# The tree's nets carry the builder's double-spacing rule. With overflow left
# after its rip-up rounds, the global router drops that rule from four clock
# nets and runs every round again: 12 such passes took 30 minutes on the
# placed top and had not ended. The rule comes off every net here.
# The loads of a net that its driver can reach only across a partition take
# their signal from a buffer where two channel legs meet (candidate sites
# every 4 um in the bands, spine and channels, 1 um clear of the copies).
# Nets on a port are counted and left to the router.
set bank_boxes {}
foreach place [dict get $geometry places] {
  lassign $place x y
  lappend bank_boxes [list [expr {$x + 0.3}] [expr {$y + 0.3}] [expr {$x + $bank_w - 0.3}] [expr {$y + $bank_h - 0.3}]]
}
set waypoints {}
foreach rect [concat [lmap name {left_band bottom_band top_band vertical_spine horizontal_spine} {
  dict get $geometry $name}] [dict get $geometry channels]] {
  lassign $rect x1 y1 x2 y2
  for {set x [expr {$x1 + 2.0}]} {$x < $x2 - 1.0} {set x [expr {$x + 4.0}]} {
    for {set y [expr {$y1 + 2.0}]} {$y < $y2 - 1.0} {set y [expr {$y + 4.0}]} {
      set clear 1
      foreach place [dict get $geometry places] {
        lassign $place bx by
        if {$x > $bx - 1.0 && $x < $bx + $bank_w + 1.0 && $y > $by - 1.0 && $y < $by + $bank_h + 1.0} {
          set clear 0
        }
      }
      if {$clear} {
        lappend waypoints [list $x $y]
      }
    }
  }
}
proc pin_point {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
set crossing_buffers 0
set crossing_left 0
set crossing_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set source {}
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set point [pin_point [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]]
    if {[$iterm isOutputSignal]} {
      set source $point
    } else {
      lappend loads [list $iterm $point]
    }
  }
  if {$source eq {} || $loads eq {}} {
    continue
  }
  set crossing {}
  foreach load $loads {
    if {![open_l {*}$source {*}[lindex $load 1] $bank_boxes]} {
      lappend crossing $load
    }
  }
  if {$crossing eq {}} {
    continue
  }
  if {[llength [$net getBTerms]] != 0} {
    incr crossing_left
    continue
  }
  # one site open to the driver and to every load across a partition
  set best {}
  set best_length 1e12
  foreach waypoint $waypoints {
    lassign $waypoint wx wy
    if {![open_l {*}$source $wx $wy $bank_boxes]} {
      continue
    }
    set length [expr {abs([lindex $source 0] - $wx) + abs([lindex $source 1] - $wy)}]
    foreach load $crossing {
      lassign [lindex $load 1] lx ly
      if {![open_l $wx $wy $lx $ly $bank_boxes]} {
        set length 1e12
        break
      }
      set length [expr {$length + abs($lx - $wx) + abs($ly - $wy)}]
    }
    if {$length < $best_length} {
      set best $waypoint
      set best_length $length
    }
  }
  if {$best eq {}} {
    incr crossing_left
    continue
  }
  set pins [lmap load $crossing {
    set iterm [lindex $load 0]
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  lappend crossing_nets [list [$net getName] $best $pins [expr {[llength $crossing] == [llength $loads]}]]
}
foreach entry $crossing_nets {
  lassign $entry name waypoint pins all
  set name_option [list -buffer_name crossing_[incr crossing_buffers]]
  if {$all} {
    insert_buffer -net $name -buffer_cell BUFx4_ASAP7_75t_R -location $waypoint {*}$name_option
  } else {
    insert_buffer -net $name -load_pins [get_pins $pins] -buffer_cell BUFx4_ASAP7_75t_R \
      -location $waypoint {*}$name_option
  }
}
if {$crossing_buffers} {
  apply_placement_padding $block $geometry
  detailed_placement
  global_connect
}
puts "nets across partitions: $crossing_buffers buffered at channel junctions, $crossing_left left to the router"

set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "non-default rules removed from $ndr_nets nets"

# GLOBAL ROUTE
# The router's extra rip-up rounds stop once no overflow is left. Early
# placements, far more congested, took two to seven minutes a round. On run
# 10's tree, whose top band is spread by the placement padding, ten rounds
# ended at 982 (975 on M6 in the gcells of the partitions' side pins),
# setup -85.2 ps at SS and hold -14.5 ps at FF (5 minutes); thirty ended at 0
# (10 minutes), with -37.3 ps and -7.8 ps. What overflow is left goes
# to the detailed router, which reports it as violations.
# Layers are assigned by resistance: a wire on the kit's M2 or M3 has two to
# four times the resistance of one on M4 to M7 (46 and 36 against 20 to 12
# ohm/um in the platform's table), and on run 7's tree the resistance-aware route
# took setup at SS from -198.8 to -134.5 ps (TNS -41.2 to -22.3 ns), hold at
# FF from -31.5 to -4.4 ps and the worst clock slew from 145 to 99 ps, for
# the same overflow. Preference for critical nets (-critical_nets_percentage
# 10) changed no figure.
file delete -force $build_dir/grt_congestion.rpt
utl::redirectStringBegin
global_route -congestion_iterations [input CONGESTION_ROUNDS 30] -allow_congestion -resistance_aware \
  -congestion_report_file $build_dir/grt_congestion.rpt -verbose
set route_log [utl::redirectStringEnd]
puts $route_log

# Total overflow, the last figure of the final congestion table
proc route_overflow {route_log} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_log -> overflow]} {
    error "no congestion table in the global route's log"
  }
  return $overflow
}
estimate_parasitics -global_routing
set overflow [route_overflow $route_log]

# OVERFLOW BY PLACE
# The router's total counts each side pin of a partition on M6 as overflow:
# the pin's gcell is mostly inside the copy's obstruction, and two to four
# pins share it (M6 991 of 1,017 once every other cause was gone). The
# congestion report places only the gcells that its routes overfill.
proc placed_overflow {report overflow} {
  # the router writes no report when no overflow is left
  if {![file exists $report]} {
    if {$overflow == 0} {
      return 0
    }
    error "no congestion report $report"
  }
  set file [open $report]
  set text [read $file]
  close $file
  set total 0
  foreach {match value} [regexp -all -inline {overflow:(\d+)} $text] {
    incr total $value
  }
  return $total
}
set congested [placed_overflow $build_dir/grt_congestion.rpt $overflow]

# NO REPAIR ON GLOBAL ROUTES
# The top is repaired at placement and after the tree, and what is left is for
# an ECO on the routed database. On these global routes (52 of overflow
# placed) repair_timing made no move in 20 minutes on 3,055 endpoints, and
# the incremental route after it stopped (GRT-0232). Earlier, repair_design
# ran 30 minutes without finishing its first pass.

write_db $build_dir/grt.odb

# Guides on M8 come only from overflow there, and the detailed router,
# whose range ends at M7, refuses them
set m8_guides 0
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] eq "M8"} {
      incr m8_guides
    }
  }
}

# PICTURE
save_image -resolution 0.3 -display_option [list "Heat Maps/Routing Congestion" true] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $build_dir/grt_congestion.png]

# REPORTS
set report [open $build_dir/grt.rpt w]
puts $report "sdc $sdc_file, scan_en free for hold, its setup not timed here (timed in the shift mode)"
puts $report "nets_without_their_non_default_rule $ndr_nets"
puts $report "overflow $overflow"
puts $report "overflow_placed_by_congestion_report $congested"
puts $report "guides_on_m8 $m8_guides"
puts $report "nets_across_partitions buffered $crossing_buffers left $crossing_left"
stage_report $report $block
puts $report [format "peak_bin_density_top_band_pct %.1f" [peak_bin_density $block [dict get $geometry top_band]]]
puts $report [format "peak_bin_density_vertical_spine_pct %.1f" [peak_bin_density $block [dict get $geometry vertical_spine]]]
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -format full_clock_expanded \
  > $build_dir/grt_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pins} -format full_clock_expanded \
  >> $build_dir/grt_paths.rpt
