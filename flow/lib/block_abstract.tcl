# Abstract LEF of a routed block (VIEW_ODB to VIEW_LEF), with its reserved
# routing bands left open
# The bands stand in the database as routing obstructions, which keep the
# block's own wires out. They are removed before the abstract is written,
# so that the level above may route through them.

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts [format "Reserved band on %s, y %.3f to %.3f um, left open" [[$box getTechLayer] getName] \
        [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    odb::dbObstruction_destroy $obstruction
}
write_abstract_lef $::env(VIEW_LEF)
