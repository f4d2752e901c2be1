# Flat timing of the unit across both levels, one mode and corner a session

# Summary of the sessions, under tclsh
if {[info exists ::env(FLAT_SUMMARY)]} {
    set expected {}
    foreach mode $::env(FLAT_MODES) {
        foreach corner $::env(FLAT_CORNERS) {
            lappend expected "$mode $corner"
        }
    }
    set rows {}
    set crossing {}
    set failures {}
    foreach file $::env(FLAT_SUMMARY) {
        if {![file exists $file]} {
            lappend failures "no figures in $file"
            continue
        }
        set channel [open $file]
        foreach line [split [read $channel] "\n"] {
            if {[regexp {^timing (\w+) (\w+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\d+) (\d+) (\d+)$} $line -> mode corner \
                    setup_wns setup_tns hold_wns hold_tns cross_setup cross_hold unclocked unannotated black_boxes]} {
                dict set rows "$mode $corner" [list $setup_wns $setup_tns $hold_wns $hold_tns $cross_setup $cross_hold \
                    $unclocked $unannotated $black_boxes]
            } elseif {[regexp {^path (\w+) (\w+) (max|min) (\S+) (\S+) (\S+)$} $line -> mode corner side slack from to]} {
                if {![dict exists $crossing "$mode $corner $side"]} {
                    dict set crossing "$mode $corner $side" [list $slack $from $to]
                }
            } elseif {![regexp {^arrival } $line] && [string trim $line] ne ""} {
                lappend failures "unparsed line in $file: $line"
            }
        }
        close $channel
    }

    puts [format "%-8s %-6s %10s %12s %10s %12s %12s %12s %9s %11s" mode corner "setup WNS" "setup TNS" \
        "hold WNS" "hold TNS" "cross setup" "cross hold" unclocked unannotated]
    foreach key $expected {
        if {![dict exists $rows $key]} {
            lappend failures "no session result for $key"
            continue
        }
        lassign [dict get $rows $key] setup_wns setup_tns hold_wns hold_tns cross_setup cross_hold unclocked unannotated black_boxes
        puts [format "%-8s %-6s %10.1f %12.1f %10.1f %12.1f %12s %12s %9d %11d" {*}$key $setup_wns $setup_tns \
            $hold_wns $hold_tns $cross_setup $cross_hold $unclocked $unannotated]
        foreach {name value} [list "setup slack" $setup_wns "hold slack" $hold_wns] {
            if {$value < 0} {
                lappend failures "$key: $name [format %.1f $value] ps"
            }
        }
        foreach {name count} [list "registers without a clock" $unclocked "unannotated drivers" $unannotated \
                "cells without Liberty" $black_boxes] {
            if {$count > 0} {
                lappend failures "$key: $count $name"
            }
        }
    }
    puts "Slack in ps, worst over every path, and over paths through a slice pin (cross)."
    puts "Worst paths through a slice pin:"
    foreach key [lsort [dict keys $crossing]] {
        lassign [dict get $crossing $key] slack from to
        puts [format "  %-20s %8.1f  %s -> %s" $key $slack $from $to]
    }
    foreach failure $failures {
        puts "FAIL  $failure"
    }
    if {[llength $failures]} {
        puts "FLAT TIMING FAIL ([llength $failures] items)"
        exit 1
    }
    puts "FLAT TIMING PASS"
    exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set work $::env(FLAT_WORK)
file mkdir $work/liberty_$corner

# Liberty of the corner, with the flavours that the netlists use
# The clock gate's falling arc carries a condition that disables its default
# arc, so a gate held open by test_mode would pass no rising edge and leave
# its registers untimed. A run-time copy drops that condition.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
            OA_${vt}VT_${tag}_nldm_211120.lib.gz SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$name
    }
    set name asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    set channel [open $lib_dir/$name]
    set text [read $channel]
    close $channel
    set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$mended == 0} {
        error "no clock gate arc to mend in $name"
    }
    set channel [open $work/liberty_$corner/$name w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $work/liberty_$corner/$name
}
# The SRAM has one typical view, which stands in at both corners.
read_liberty $lib_dir/fakeram_256x128.lib

# Netlists
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design tsu_top

set slices [get_cells -filter "ref_name == tsu_slice" u_slice_*]
if {[llength $slices] != 8} {
    error "[llength $slices] slice instances in tsu_top, 8 expected"
}
set black_boxes 0
foreach inst [get_cells -hierarchical *] {
    if {[$inst is_leaf] && [$inst liberty_cell] eq "NULL"} {
        incr black_boxes
        puts "no Liberty for [get_full_name $inst] ([get_property $inst ref_name])"
    }
}

# Parasitics, the slice's once for every instance
read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# Constraints of the mode, as the sign-off configuration lists them
# The tree is built, so the SDC's port budgets count from the propagated
# mean arrival.
set channel [open $::env(FLAT_CONFIG)]
set config [read $channel]
close $channel
set files {}
foreach {match name list} [regexp -all -inline {\[\[mode\]\]\s*name\s*=\s*"(\w+)"\s*sdc\s*=\s*\[([^\]]*)\]} $config] {
    if {$name eq $mode} {
        set files [regexp -all -inline {[^\s",]+} $list]
    }
}
if {![llength $files]} {
    error "no SDC files for mode $mode in $::env(FLAT_CONFIG)"
}
set ::clock_tree_built 1
foreach file $files {
    source $file
}

# Slice exceptions the top's constraints do not hold
# In shift the slices' own constraints leave out hold on the functional data
# pins between clk and ring_clk, since scan_en selects SI. The top's shift
# constraints see no such path, so the same exception is applied here to
# the registers of the whole unit.
if {$mode eq "shift"} {
    foreach {launch capture} {ring_clk clk clk ring_clk} {
        set data_pins [get_pins -of_objects [all_registers -edge_triggered -clock $capture] -filter "lib_pin_name == D"]
        set_false_path -hold -from [get_clocks $launch] -to $data_pins
    }
}

# Each slice passes test_mode through a synchronizer, where the top's case
# analysis stops. The slices' own modes hold the synchronized copy as well,
# so it takes the value that the top holds here. In jtag mode nothing is
# held and the copy is timed as a clk path.
set test_mode_value [sta::pin_sim_logic_value [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]]
if {$test_mode_value in {0 1}} {
    foreach slice $slices {
        set copy [get_nets [get_full_name $slice]/test_mode_synced]
        set_case_analysis $test_mode_value [get_pins -of_objects $copy -filter "direction == output"]
    }
}

if {[info exists ::env(FLAT_EXTRA_SDC)] && $::env(FLAT_EXTRA_SDC) ne ""} {
    source $::env(FLAT_EXTRA_SDC)
}

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# Unannotated drivers
# The clock tree's dummy loads have no wire on their outputs, so the report
# lists them although there is nothing to annotate. Only a driver whose net
# reaches a load counts, and so does a partly annotated one.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "unreadable parasitic annotation report: $annotation"
}
set unannotated $partial
set unwired 0
set section 0
foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
        set section 1
        continue
    }
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
        break
    }
    if {$line eq "" || !$section} {
        continue
    }
    if {[llength [get_pins -quiet $line]]} {
        set net [get_nets -quiet -of_objects [get_pins $line]]
    } elseif {[llength [get_ports -quiet $line]]} {
        set net [get_nets -quiet $line]
    } else {
        error "unparsed line in the parasitic annotation report: $line"
    }
    set loads 0
    if {[llength $net] && $net ne "NULL"} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {!$loads} {
        incr unwired
    } else {
        incr unannotated
        if {$unannotated - $partial <= 20} {
            puts "unannotated driver $line"
        }
    }
}
if {$unannotated - $partial + $unwired != $listed} {
    error "parasitic annotation report lists $listed unannotated drivers, [expr {$unannotated - $partial + $unwired}] read"
}
puts "drivers without a wire, not counted: $unwired"

set unclocked 0
foreach pin [all_registers -clock_pins] {
    if {![llength [get_property $pin clocks]]} {
        incr unclocked
    }
}

set figures [open $::env(FLAT_FIGURES) w]

# Paths across a slice boundary
set boundary [get_pins -of_objects $slices]
set cross [dict create max - min -]
puts "Worst paths through a slice pin, $mode at $corner"
foreach side {max min} {
    set ranked {}
    foreach path [find_timing_paths -through $boundary -path_delay $side -group_path_count 5 -endpoint_path_count 1] {
        lappend ranked [list [get_property $path slack] $path]
    }
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 4] {
        set path [lindex $entry 1]
        set slack [get_property $path slack]
        if {[dict get $cross $side] eq "-"} {
            dict set cross $side [format %.1f $slack]
        }
        set line [format "path %s %s %s %.1f %s %s" $mode $corner $side $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts $line
        puts $figures $line
    }
}

# Clock arrival at every register and SRAM, latest of the rising edge
foreach clock {clk ring_clk} {
    set earliest {}
    set latest {}
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            continue
        }
        incr count
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival [get_full_name $pin]]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival [get_full_name $pin]]
        }
    }
    if {!$count} {
        error "no register reached by $clock"
    }
    set line [format "arrival %s %s %s %d %.1f %.1f %s %s" $mode $corner $clock $count [lindex $earliest 0] \
        [lindex $latest 0] [lindex $earliest 1] [lindex $latest 1]]
    puts $line
    puts $figures $line
}

set line [format "timing %s %s %.1f %.1f %.1f %.1f %s %s %d %d %d" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns \
    [dict get $cross max] [dict get $cross min] $unclocked $unannotated $black_boxes]
puts $line
puts $figures $line
close $figures
