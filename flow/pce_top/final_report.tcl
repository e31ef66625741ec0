# M8 and M9 carry only the supply, and the platform gives them no resistance, which stops the drop analysis of the
# final report. They take the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# STATION FENCES
# Every cell is placed and routed by now, so the station fences leave the final database. OpenROAD's
# check_placement counts a fence's rows from the lowest row of the die, and the top's rows stop at each bank row,
# so it reads out of range on any fence above the south bank row.
foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}
