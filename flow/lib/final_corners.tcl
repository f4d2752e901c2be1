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
        set slack [sta::worst_slack -$side -corner $corner]
        puts $report [format "%-6s %-4s worst slack %.1f" $corner $side $slack]
    }
}
close $report
puts [exec cat $::env(REPORTS_DIR)/6_corners.rpt]
report_tns -digits 1
report_clock_skew -digits 1
