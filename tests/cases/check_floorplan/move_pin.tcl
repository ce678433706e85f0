source flow/common/platform.tcl

read_lef $tech_lef
foreach flavour {R L SL} {
  read_lef [cell_lef $flavour]
}
read_lef $sram_lef
read_db $::env(DATABASE)

# One re-driven read bus pin leaves its partner's coordinate on the right
# edge for a place lower on the left edge.
set bterm [[ord::get_db_block] findBTerm {rbus_data_thru[0]}]
set bpin [lindex [$bterm getBPins] 0]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[[ord::get_db] getTech] findLayer M4] 0 40000 144 40024
$bpin setPlacementStatus FIRM

write_db $::env(DAMAGED)
