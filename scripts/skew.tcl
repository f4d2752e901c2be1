# Clock skew inside the slice and across the unit

# Summary under tclsh: the slice sessions' figures, and the unit's from the
# flat timing sessions
if {[info exists ::env(SKEW_SUMMARY)]} {
    set failures {}
    set rows {}
    foreach {scope files} [list slice $::env(SKEW_SUMMARY) unit $::env(SKEW_UNIT)] {
        foreach file $files {
            if {![file exists $file]} {
                lappend failures "no figures in $file"
                continue
            }
            set channel [open $file]
            foreach line [split [read $channel] "\n"] {
                if {[regexp {^arrival (\S+) (\w+) (\w+) (\d+) (\S+) (\S+) (\S+) (\S+)$} $line -> set corner clock count earliest latest first last]} {
                    lappend rows [list $scope $set $corner $clock $count $earliest $latest $first $last]
                } elseif {![regexp {^(timing|path) } $line] && [string trim $line] ne ""} {
                    lappend failures "unparsed line in $file: $line"
                }
            }
            close $channel
        }
    }

    # Skew is the latest less the earliest late arrival of the rising clock
    # edge at the sinks. Both limits hold on every register and SRAM clock
    # pin, the slice's at each corner and the unit's in its worst mode. The
    # slice's registers alone are shown beside it.
    set worst [dict create]
    foreach row $rows {
        lassign $row scope set corner clock count earliest latest first last
        set mode -
        if {$scope eq "unit"} {
            set mode $set
            set set all
        }
        set key "$scope $set $clock $corner"
        set skew [expr {$latest - $earliest}]
        if {![dict exists $worst $key] || $skew > [lindex [dict get $worst $key] 0]} {
            dict set worst $key [list $skew $mode $count $earliest $latest $first $last]
        }
    }
    puts [format "%-6s %-10s %-9s %-5s %-8s %7s %9s %9s %8s %6s" scope sinks clock corner mode count earliest latest skew limit]
    foreach {scope set clock limit} {slice all clk 80 slice registers clk - slice registers ring_clk - unit all clk 100 unit all ring_clk -} {
        foreach corner $::env(SKEW_CORNERS) {
            set key "$scope $set $clock $corner"
            if {![dict exists $worst $key]} {
                lappend failures "no $clock arrivals for $scope $set at $corner"
                continue
            }
            lassign [dict get $worst $key] skew mode count earliest latest first last
            puts [format "%-6s %-10s %-9s %-5s %-8s %7d %9.1f %9.1f %8.1f %6s" $scope $set $clock $corner $mode $count \
                $earliest $latest $skew $limit]
            if {$limit ne "-" && $skew > $limit} {
                lappend failures [format "%s %s skew at %s %.1f ps over %s ps, from %s to %s" $scope $clock $corner $skew $limit $first $last]
            }
        }
    }
    puts "Sinks: registers, or all (registers and SRAM clock pins). A limit of - is shown for information."
    puts "Arrivals in ps, late side with derates, at the rising edge of each sink's clock pin."
    foreach failure $failures {
        puts "FAIL  $failure"
    }
    if {[llength $failures]} {
        puts "SKEW CHECK FAIL ([llength $failures] items)"
        exit 1
    }
    puts "SKEW CHECK PASS"
    exit 0
}

# Slice session, one corner: the routed database, its parasitics and the
# functional constraints with propagated clocks
set corner $::env(SKEW_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF} $corner]
foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${tag}_nldm_211120.lib.gz INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
            OA_${vt}VT_${tag}_nldm_211120.lib.gz SEQ_${vt}VT_${tag}_nldm_220123.lib SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz] {
        read_liberty $lib_dir/asap7sc7p5t_$name
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_db $::env(SKEW_ODB)
read_spef $::env(SKEW_SPEF)

set ::clock_tree_built 1
foreach file [concat $::env(SKEW_SDC) $::env(SKEW_EXTRA_SDC)] {
    source $file
}

set figures [open $::env(SKEW_FIGURES) w]
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
if {![llength $srams]} {
    error "no SRAM in the design"
}
foreach clock {clk ring_clk} {
    set sinks [dict create registers {} all {}]
    set sram_pins 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "[get_full_name $pin] has no arrival of $clock"
        }
        set entry [list $arrival [get_full_name $pin]]
        dict lappend sinks all $entry
        if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x128"} {
            incr sram_pins
        } else {
            dict lappend sinks registers $entry
        }
    }
    if {$clock eq "clk" && $sram_pins != [llength $srams]} {
        error "clk reaches $sram_pins of [llength $srams] SRAM clock pins"
    }
    dict for {set entries} $sinks {
        if {![llength $entries]} {
            error "no $set reached by $clock"
        }
        set sorted [lsort -real -index 0 $entries]
        set line [format "arrival %s %s %s %d %.1f %.1f %s %s" $set $corner $clock [llength $sorted] \
            [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $sorted 0 1] [lindex $sorted end 1]]
        puts $line
        puts $figures $line
    }
}
close $figures
