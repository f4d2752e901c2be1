# Final timing with the extracted parasitics read for each corner
# The stock report reads the SPEF once, which leaves the fast corner's hold
# a few ps away from sign-off's.

set spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
foreach corner $::env(CORNERS) {
    foreach side {max min} {
        set path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1]
        set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : "none"}]
        puts $report [format "%-6s %-4s worst slack %s" $corner $side $slack]
    }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/6_corners.rpt]
report_tns -digits 1
report_clock_skew -digits 1
