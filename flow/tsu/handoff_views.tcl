source flow/common/platform.tcl
source flow/common/extraction.tcl

set_thread_count $::env(NUM_THREADS)
set corner $::env(CORNER)
set database $::env(DATABASE)
set views_dir $::env(VIEWS_DIR)
set bank_views $::env(BANK_VIEWS)
set corner_name [string tolower $corner]

# LIBRARIES
# One corner a session, as for the partition. The copies are blocks, timed
# by the partition's Liberty view of the same corner.
read_db $database
suppress_message STA 1212
foreach flavour {R L SL} {
  foreach liberty [liberty_files $corner $flavour] {
    read_liberty $liberty
  }
}
read_liberty $sram_lib
set bank_liberty $bank_views/tsu_bank_$corner_name.lib
if {![file exists $bank_liberty]} {
  error "partition timing view $bank_liberty is missing"
}
read_liberty $bank_liberty
set block [ord::get_db_block]

# PARTITION ABSTRACT
# The copies stand in the database as the abstract that the floorplan read.
# Its size and pins must be those of the partition's hand-off LEF.
set bank_lef $bank_views/tsu_bank.lef
set channel [open $bank_lef]
set lef_text [read $channel]
close $channel
if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef_text -> lef_width lef_height]} {
  error "no SIZE in $bank_lef"
}
set lef_pins [lsort [lmap {line name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} $lef_text] {set name}]]
set master [[ord::get_db] findMaster tsu_bank]
if {$master eq "NULL"} {
  error "no tsu_bank master in $database"
}
set dbu [$block getDbUnitsPerMicron]
set master_size [format "%.3f %.3f" [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
set master_pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
if {$master_size ne [format "%.3f %.3f" $lef_width $lef_height]} {
  error "the copies in $database are $master_size um, $bank_lef gives $lef_width $lef_height"
}
if {$master_pins ne $lef_pins} {
  error "the copies in $database and $bank_lef have different pins"
}

# PARASITICS
# The top's own nets only: each copy is a block and its wires stay in the
# partition's SPEF.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  error "$database is not routed"
}
extract_routed $platform_dir $views_dir/tsu_$corner_name.spef

# CONSTRAINTS
# The functional SDC without set_driving_cell, as for the partition.
set ::clock_tree_built 1
set sdc_text [read [set channel [open $::env(SDC)]]]
close $channel
set view_sdc $views_dir/tsu_func_$corner_name.sdc
set channel [open $view_sdc w]
foreach line [split $sdc_text "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $channel $line
  }
}
close $channel
read_sdc $view_sdc

# VIEWS
write_timing_model -library_name tsu_$corner_name -cell_name tsu $views_dir/tsu_$corner_name.lib

set report [open $views_dir/tsu_$corner_name.rpt w]
puts $report "database $database"
puts $report "corner $corner"
puts $report "partitions $bank_lef $bank_liberty"
puts $report "parasitics extracted, top nets only"
puts $report "clock propagated"
puts $report "inputs undriven, as in the model"
puts $report "worst_setup_slack_ps [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $report "worst_hold_slack_ps [sta::format_time [sta::worst_slack_cmd min] 1]"
close $report
