source flow/common/platform.tcl
source flow/tsu_bank/settings.tcl
source flow/tsu_bank/clock_tree.tcl
source flow/common/extraction.tcl
source flow/tsu_bank/view_checks.tcl

set_thread_count $::env(NUM_THREADS)
set corner $::env(CORNER)
set database $::env(DATABASE)
set views_dir $::env(VIEWS_DIR)
set corner_name [string tolower $corner]

# LIBRARIES
# One corner a session: with several loaded, every view takes the slow
# clock-to-output. The SRAM has only its typical view.
read_db $database
suppress_message STA 1212
foreach flavour {R L SL} {
  foreach liberty [liberty_files $corner $flavour] {
    read_liberty $liberty
  }
}
read_liberty $sram_lib
set block [ord::get_db_block]

# TRIAL TREE
# A placed database has no clock tree, and its gated clock nets would give
# the model nanoseconds of latency. The tree that the flow builds later is
# built here in memory, so that the early views carry a likely latency.
set trial_tree [expr {!$::env(CLOCK_TREE_BUILT)}]
if {$trial_tree} {
  read_sdc $::env(SDC)
  build_clock_tree $block
}

# PARASITICS
# A routed database is extracted; a placed one is estimated from its
# placement.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_routed $platform_dir $views_dir/tsu_bank_$corner_name.spef
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
# The functional SDC without set_driving_cell, since the model would count
# the driver of the clock port into every arc. The clock is propagated and
# the budgets follow the mean register arrival.
set ::clock_tree_built 1
set sdc_text [read [set channel [open $::env(SDC)]]]
close $channel
set view_sdc $views_dir/tsu_bank_func_$corner_name.sdc
set channel [open $view_sdc w]
foreach line [split $sdc_text "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $channel $line
  }
}
close $channel
read_sdc $view_sdc

# VIEWS
write_timing_model -library_name tsu_bank_$corner_name -cell_name $design \
  $views_dir/tsu_bank_$corner_name.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/tsu_bank.lef
  write_verilog $views_dir/tsu_bank.v
  if {$routed} {
    file copy -force $views_dir/tsu_bank_$corner_name.spef $views_dir/tsu_bank.spef
  }
}

set report [open $views_dir/tsu_bank_$corner_name.rpt w]
puts $report "database $database"
puts $report "corner $corner"
puts $report "parasitics [expr {$routed ? "extracted" : "estimated from placement"}]"
puts $report "clock [expr {$trial_tree ? "propagated through a trial tree" : "propagated"}]"
puts $report "inputs undriven, as in the model"
puts $report "worst_setup_slack_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $report "worst_hold_slack_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
close $report

# CHECKS
# The model's setup and hold checks are timed again with the derate and
# the slews that the top gives at the partition's pins (see
# view_checks.tcl): the median slew at the data pins and the clock pins'
# slew on run 10's routed top, read with sign-off's parasitics (data 45.7,
# 30.8 and 22.7 ps; clock 25.0, 17.5 and 13.5 ps at SS, TT and FF).
set boundary_slews {SS {45.0 25.0} TT {30.0 17.0} FF {23.0 13.0}}
lassign [dict get $boundary_slews $corner] data_slew clock_slew
set model $views_dir/tsu_bank_$corner_name.lib
set checks [view_checks $model $data_slew $clock_slew]
lassign [patch_view_checks $model $model.checks $checks] replaced kept largest
file rename -force $model.checks $model
set report [open $views_dir/tsu_bank_$corner_name.rpt a]
puts $report "checks_retimed $replaced (data slew $data_slew ps, clock slew $clock_slew ps, derated)"
puts $report "checks_kept_from_model $kept"
puts $report [format "largest_check_change_ps %.1f" $largest]
close $report
