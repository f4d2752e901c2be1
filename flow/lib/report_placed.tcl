# Placed timing by unit and a congestion estimate, written to REPORT_DIR

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(PLACED_ODB)
read_sdc $::env(PLACED_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement
set out $::env(REPORT_DIR)
file mkdir $out

# Worst paths
report_worst_slack -max -digits 1 > $out/setup.rpt
report_tns -digits 1 >> $out/setup.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -digits 1 >> $out/setup.rpt

# Units
# The worst path to each endpoint within 150 ps of failing, by the units it
# starts and ends in. The unit of a pin is its first level of hierarchy, or
# "ports".
proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return ports
    }
    return [lindex [split $name /] 0]
}
set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 150]
set table {}
foreach path $paths {
    set start [unit_of [get_property $path startpoint]]
    set end [unit_of [get_property $path endpoint]]
    set slack [get_property $path slack]
    set levels [expr {[llength [get_property $path points]] / 2}]
    set key "$start -> $end"
    if {![dict exists $table $key]} {
        dict set table $key [list $slack 0 $levels]
    }
    lassign [dict get $table $key] worst count deepest
    dict set table $key [list [expr {min($worst, $slack)}] [incr count] [expr {max($deepest, $levels)}]]
}
set report [open $out/units.rpt w]
puts $report [format "%-60s %10s %8s %8s" "start unit -> end unit" "worst ps" "paths" "levels"]
foreach entry [lsort -real -index 1 [lmap {key value} $table {list $key [lindex $value 0] {*}[lrange $value 1 end]}]] {
    lassign $entry key worst count deepest
    puts $report [format "%-60s %10.1f %8d %8d" $key $worst $count $deepest]
}
close $report

# Congestion
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
# The clock is not built yet, so its one large net is left out of the estimate.
global_route -congestion_report_file $out/congestion.rpt -congestion_iterations 10 -skip_large_fanout_nets 1000 -allow_congestion -verbose
