# Credit return buffer beside its pins

# prod_credit_ready reaches nothing but the buffer's registers, and the
# engines' 500 ps leave it little of the cycle, so the buffer is held in a
# region of 20 rows at the outer edge, under the prod_credit_ pins. The
# crossing of the slice is then on crd_in, which is registered on both sides.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set pin_x {}
foreach bterm [$block getBTerms] {
    if {![string match prod_credit_* [$bterm getName]]} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
if {[llength $pin_x] == 0} {
    error "no placed prod_credit_ pins"
}

# The edges sit on the site grid, since the placement check fails a cell
# that stands on a site cut by the region's edge.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set margin [expr {round(5.0 * $dbu)}]
set left [expr {max([$core xMin], [tcl::mathfunc::min {*}$pin_x] - $margin)}]
set left [expr {[$core xMin] + ($left - [$core xMin] + $site - 1) / $site * $site}]
set right [expr {min([$core xMax], [tcl::mathfunc::max {*}$pin_x] + $margin)}]
set right [expr {[$core xMin] + ($right - [$core xMin]) / $site * $site}]
set top [expr {[$core yMin] + ([$core dy] / $row_height) * $row_height}]
set region [odb::dbRegion_create $block credit_return]
odb::dbBox_create $region $left [expr {$top - 20 * $row_height}] $right $top
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region credit_return]

set members 0
foreach inst [$block getInsts] {
    if {[string match u_credit_return/* [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {!$members} {
    error "no credit return cells found under u_credit_return"
}
puts "Credit return region x [expr {double($left) / $dbu}] to [expr {double($right) / $dbu}] um holds $members cells"
