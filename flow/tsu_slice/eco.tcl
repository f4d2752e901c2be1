# Slice ECO on the routed database
# Runs under the flow's environment with FLOW_VARIANT=eco and reads the
# routed base variant from ECO_SOURCE. It writes 6_1_fill.odb, from which the
# flow's final report and GDS steps continue.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# The flow's stage scripts set the cells not to use, and this session must
# do so itself. Without it, repair_design took HB1xp67 as a wire buffer on a
# 30 um crossbar net (504 ps at SS).
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(TSU_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

proc report_corners {label} {
    foreach corner $::env(CORNERS) {
        set setup [sta::worst_slack -max -corner $corner]
        set hold [sta::worst_slack -min -corner $corner]
        puts [format "ECO %s: %s setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
    }
    puts [format "ECO %s: setup TNS %.1f ps" $label [sta::total_negative_slack -max]]
}

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SOURCE)/6_final.spef
}
report_corners "routed"

# Guides of the routed database
# The detailed router keeps a net's wires only where they lie inside its
# guides. A new global route gave every net new guides, and the router's
# first pass then rerouted most of the slice (13,096 violations, against 23
# on run 9 with its own guides). Each net's guides are kept here and put
# back on every net whose wires the ECO leaves alone.
set saved_guides [dict create]
foreach net [$block getNets] {
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set via_layer [$guide getViaLayer]
        lappend guides [list [$guide getLayer] $via_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set saved_guides [$net getName] $guides
}

# Global routes for every net, so that the resizer can estimate the nets it
# changes and the incremental route can follow them
remove_fillers
global_route -congestion_iterations 30
global_route -start_incremental

# Every instance's place and master, so that what the ECO moved or changed
# can be found afterwards
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Clock leaves with far sinks
# The ring_clk leaf beside the SRAM row also clocks four ring output
# registers on the spine edge, 82 um away, whose clock slew was 82 ps at TT
# against 60. Sinks far from their leaf driver get a buffer of their own at
# their centre, ahead of timing repair, which then sees the added latency.
# The reach is 75 um on the tree builder's leaves (a reach of 50 um buffered
# ten of them, most within the limit already) and 45 um on the slice's own
# branch leaves. Run 9's leaf clock_free_8_leaf_5 reached collar registers
# of three SRAMs 52 to 62 um away (103 ps at TT) and its neighbour leaf_4
# 50 to 61 um, while every other own leaf stays within 45 um. Distances are
# taken between pins, since an SRAM's origin lies up to 100 um from its clock
# pin.
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match *leaf* [$net getName]]} {
        continue
    }
    if {[string match clock_*_leaf_*_net [$net getName]]} {
        set reach [expr {45 * $dbu}]
    } else {
        set reach [expr {75 * $dbu}]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    lassign [$driver getAvgXY] found dx dy
    set far {}
    set sx 0
    set sy 0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        # Only register, gate and macro clock pins. A leaf net can also feed
        # a buffer that the tree added later, and a buffer ahead of it
        # delayed a whole leaf by 62 ps in attempt 10 (hold -27.5 ps at FF).
        set iterm [sta::sta_to_db_pin $pin]
        if {[regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $dx) + abs($y - $dy) > $reach} {
            lappend far $pin
            incr sx $x
            incr sy $y
        }
    }
    if {![llength $far]} {
        continue
    }
    set location [list [expr {double($sx) / [llength $far] / $dbu}] [expr {double($sy) / [llength $far] / $dbu}]]
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx4_ASAP7_75t_L] 0] -net [get_nets [$net getName]] \
        -load_pins $far -location $location -buffer_name clock_reach_$count -net_name clock_reach_net_$count
    puts "ECO: [$net getName] gets a buffer for [llength $far] sinks at $location"
    incr count
}

# Setup and hold repair
# Every net keeps its extracted parasitics, and a net that changes is
# estimated from its global route. Hold repair uses only HB1xp67, as in the
# clock tree stage.
#
# The crossbars' select nets came out of detailed routing longer than their
# estimates, and about 540 of their loads saw slews up to 470 ps at SS
# against the 320 ps of Liberty. They are buffered again first, with a
# margin for the estimate of the new wires.
repair_design -slew_margin 10 -cap_margin 10

# Hold goes first. Setup repair run first swapped gates on the credit input
# paths to SLVT, and hold repair then found no room on them (-9.8 ps left at
# FF). Setup is then repaired by sizing and buffering only, and hold once
# more.
#
# The margin is 6 ps, the most that the top's flat timing has read hold
# inside a slice below the slice alone. The flow's 10 ps put 351 endpoints
# of run 9 under repair (68 under 6 ps), and the 361 delay cells dropped
# among routed wires left the router 13,096 violations after its first
# pass and over 1,000 after nine.
set hold_margin 6
set hold_cells [get_lib_cells */HB1xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
repair_timing -setup -repair_tns 100 -setup_margin 5 -skip_vt_swap -skip_crit_vt_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin

# Hold repair leaves an endpoint now and then (RSZ-0064). Each one left gets
# a delay cell right at its data pin.
set count 0
foreach path [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 100] {
    set pin [get_property $path endpoint]
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0] -net $net -load_pins $pin \
        -buffer_name hold_eco_$count -net_name hold_eco_net_$count
    incr count
}
puts "ECO: $count hold endpoints given a delay cell"
set_dont_use $hold_cells

report_corners "repaired"

# Only what the ECO added or resized is legalized. Every other cell is
# locked, so that its wires stay valid.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Nets with routing violations
# The base run's detailed router ended with a few spacing violations along
# the pin edge of one SRAM. Those nets are routed again from scratch.
set violation_nets {}
set report [open $::env(ECO_DRC_REPORT)]
foreach line [split [read $report] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$net eq "NULL"} {
            error "net $name of the routing report is not in the database"
        }
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend violation_nets $net
        }
    }
}
close $report
puts "ECO: [llength [lsort -unique $violation_nets]] nets with routing violations"

# Wires of every net whose pins changed or moved are removed. The router
# keeps every wire that is left and routes the rest along the new guides.
set changed [dict create]
foreach net $violation_nets {
    dict set changed [$net getName] $net
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed [$net getName] $net
        }
    }
}
set count 0
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
    }
}
puts "ECO: wires of $count nets removed"
global_route -end_incremental

set count 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $changed $name] || ![dict exists $saved_guides $name]} {
        continue
    }
    foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
    }
    foreach saved [dict get $saved_guides $name] {
        lassign $saved layer via_layer x1 y1 x2 y2 congested to_term jumper
        set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
        $guide setIsConnectedToTerm $to_term
        $guide setIsJumper $jumper
    }
    incr count
}
puts "ECO: guides of the routed database put back on $count nets"

detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt \
    -droute_end_iter 30 -verbose 1
set violations [detailed_route_num_drvs]
puts "ECO: $violations routing violations"

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
