# Fences released ahead of legalization
# Global placement has kept the collars in their channels, the crossbars in
# their strip and other logic out of both. The legalizer, given the fences,
# packed each channel's collars against the channel's two ends (run 7:
# channel 1 held cells from 10 to 80 um after global placement and 83% of
# the 5 um under the SRAM tops after legalization, the spot where detailed
# routing then stalled) and added 7% to the wire length. Without them, cells
# move a fraction of a micron and keep their places, so the fences end here.
# The clock tree, the hold buffers on the SRAM inputs and repair then use the
# channels freely.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}
