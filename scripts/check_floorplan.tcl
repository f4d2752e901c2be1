# Floorplan and scan rules on the placed slice (CHECK_ODB) and its settings (CHECK_CONFIG)

source flow/lib/synchronizers.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set failures 0
proc rule {name ok detail} {
    global failures
    if {$ok} {
        puts "pass  $name: $detail"
    } else {
        puts "FAIL  $name: $detail"
        incr failures
    }
}
proc um {value} {
    global dbu
    return [format %.2f [expr {double($value) / $dbu}]]
}

# Flow settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config
foreach {key wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M6 MIN_CLK_ROUTING_LAYER M4} {
    set found [expr {[dict exists $settings $key] ? [dict get $settings $key] : "unset"}]
    rule "routing layers" [expr {$found eq $wanted}] "$key is $found, the slice routes M1 to M6"
}

# Utilization
# Cells, taps and macros over the core, as sign-off counts it.
set used 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
rule utilization [expr {abs($utilization - 53.0) <= 4.0}] [format "%.1f%% of the core, 53%% planned (4 points allowed)" $utilization]

# SRAM row and mirrored pairs
# place_macro puts the pins on the M4 tracks, which can lift a macro by less
# than a row.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set banks {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {bank\D*(\d+)} [$inst getName] -> index]} {
        lappend banks [list $index $inst]
    }
}
rule "SRAM count" [expr {[llength $banks] == 8}] "[llength $banks] banks of fakeram_256x128"
set banks [lsort -integer -index 0 $banks]
foreach {even odd} $banks {
    lassign $even even_index left
    lassign $odd odd_index right
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set facing [expr {[$left getOrient] eq "MY" && [$right getOrient] eq "R0" && [$left_box xMax] < [$right_box xMin]}]
    rule "SRAM pair $even_index/$odd_index" $facing \
        "[$left getOrient] and [$right getOrient], channel [um [expr {[$right_box xMin] - [$left_box xMax]}]] um"
    foreach inst [list $left $right] {
        set offset [expr {[[$inst getBBox] yMin] - [$core yMin]}]
        rule "SRAM on the spine edge" [expr {$offset >= 0 && $offset < $row_height}] \
            "[$inst getName] at y [um [[$inst getBBox] yMin]] um, core edge at [um [$core yMin]] um"
    }
}

# Keep-outs
# No row and no standard cell within 1 um of an SRAM, which also keeps the
# gaps between pairs empty. Cells are legalized only after global placement,
# so on that database (CHECK_STAGE global) only the fixed cells (taps and
# end caps) are held to the keep-out, and the rows keep the rest out.
set halo [expr {round(1.0 * $dbu)}]
proc in_keep_out {box} {
    global macros halo
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo && [$box xMax] > [$keep xMin] - $halo
            && [$box yMin] < [$keep yMax] + $halo && [$box yMax] > [$keep yMin] - $halo} {
            return 1
        }
    }
    return 0
}
set global [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "global"}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || ($global && ![$inst isFixed])} {
        continue
    }
    incr intruders [in_keep_out [$inst getBBox]]
}
set judged [expr {$global ? "fixed cells" : "cells"}]
rule "SRAM keep-out" [expr {$intruders == 0}] "$intruders $judged within 1 um of an SRAM"
set rows 0
foreach row [$block getRows] {
    incr rows [in_keep_out [$row getBBox]]
}
rule "SRAM keep-out rows" [expr {$rows == 0}] "$rows rows within 1 um of an SRAM"

# Reserved M6 band
# One band of a third of the slice's M6 tracks, over the SRAM row, with no
# supply strap in it.
set m6 [$tech findLayer M6]
set wanted_tracks [expr {([$die dy] / [$m6 getPitchY] + 2) / 3}]
set sram_bottom [$core yMax]
set sram_top [$core yMin]
foreach inst $macros {
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
}
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
        lappend bands $box
    }
}
rule "M6 band" [expr {[llength $bands] == 1}] "[llength $bands] M6 blockages"
foreach box $bands {
    set tracks [expr {([$box yMax] - [$box yMin]) / [$m6 getPitchY]}]
    rule "M6 band size" [expr {$tracks == $wanted_tracks && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]}] \
        "$tracks tracks across [um [expr {[$box xMax] - [$box xMin]}]] um, a third of the slice is $wanted_tracks"
    rule "M6 band place" [expr {[$box yMin] >= $sram_bottom && [$box yMax] <= $sram_top}] \
        "y [um [$box yMin]] to [um [$box yMax]] um, SRAM row [um $sram_bottom] to [um $sram_top] um"
    set straps 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} {
                    continue
                }
                if {[$shape yMin] < [$box yMax] && [$shape yMax] > [$box yMin]} {
                    incr straps
                }
            }
        }
    }
    rule "M6 band open" [expr {$straps == 0}] "$straps M6 supply shapes inside the band"
}

# Pin sides
# Producers on the left half of the outer edge, consumers on its right half,
# the rest on the spine edge, clk within 1 um of its middle.
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set misplaced {}
set highest 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getRoutingLevel]
    set highest [expr {max($highest, $layer)}]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set on_top [expr {[$box yMax] >= [$die yMax]}]
    set on_bottom [expr {[$box yMin] <= [$die yMin]}]
    if {[string match prod_* $name]} {
        set ok [expr {$on_top && $x <= $middle}]
    } elseif {[string match cons_* $name]} {
        set ok [expr {$on_top && $x >= $middle}]
    } elseif {$name eq "clk"} {
        set ok [expr {$on_bottom && abs($x - $middle) <= $dbu}]
    } else {
        set ok $on_bottom
    }
    if {!$ok} {
        lappend misplaced "$name at ([um $x], [um [$box yMin]])"
    }
}
rule "pin sides" [expr {![llength $misplaced]}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"
rule "pin layers" [expr {$highest <= 6}] "highest pin layer M$highest"

# Scan
# Before stitching every register but the synchronizers is a scan flop on
# scan_en, and no synchronizer stage is one.
set synchronizers [synchronizer_stages $block]
set plain 0
set scan 0
set loose 0
set scanned_sync 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    set synchronizer [expr {[$inst getName] in $synchronizers}]
    if {[string match SDFH* $name]} {
        incr scan
        set scanned_sync [expr {$scanned_sync + $synchronizer}]
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL"} {
            incr loose
        }
    } elseif {[string match DFFHQN* $name] && !$synchronizer} {
        incr plain
    }
}
rule "scan flops" [expr {$scan > 0 && $plain == 0}] "$scan scan flops, $plain plain flops outside synchronizers"
rule "scan enable" [expr {$loose == 0}] "$loose scan flops without a scan enable net"
rule "synchronizers" [expr {$scanned_sync == 0}] "$scanned_sync synchronizer stages are scan flops"

# Scan chains
# Each chain is traced in the database from scan_in[i] to scan_out[i],
# through buffers, scan flops (SI to QN) and lockup latches (D to Q). Every
# scan flop lies on exactly one chain, lengths differ by one flop at most,
# and a lockup latch stands wherever the clock branch changes.
if {[info exists ::env(CHECK_EDIT)]} {
    source $::env(CHECK_EDIT)
}

# Clock root and branch of a clock net. The branch is the clock gate that
# drives the net, or the clock root for an ungated register. Once the tree
# stands, a leaf buffer named after its branch (clock_gate_3_leaf_2) gives
# the branch instead, as in the flow's restitch.
proc clock_branch {net} {
    set branch ""
    for {set depth 0} {$depth < 40} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set root [$bterm getName]
                return [list $root [expr {$branch eq "" ? $root : $branch}]]
            }
        }
        set upstream "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {$branch eq "" && [regexp {^(.*)_leaf_\d+$} [$driver getName] -> leaf_branch]} {
                set branch $leaf_branch
            } elseif {$branch eq "" && [string match ICG* [[$driver getMaster] getName]]} {
                set branch [$driver getName]
            }
            foreach pin {CLK A} {
                set input [$driver findITerm $pin]
                if {$input ne "NULL"} {
                    set upstream [$input getNet]
                    break
                }
            }
        }
        if {$upstream eq "NULL"} {
            break
        }
        set net $upstream
    }
    return [list none [expr {$branch eq "" ? "none" : $branch}]]
}
# Next chain element after a net: the scan inputs and latch inputs reached
# through buffers, since repair may buffer a flop output that also drives
# logic. The scan output port counts as a sink.
proc chain_sink {net end} {
    set sinks {}
    set pending [list $net]
    for {set visited 0} {[llength $pending] && $visited < 200} {incr visited} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[$end getNet] eq $net} {
            lappend sinks $end
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {($pin eq "SI" && [string match SDFH* $master]) || ($pin eq "D" && [string match DLL* $master])} {
                lappend sinks $iterm
            } elseif {$pin eq "A" && [regexp {^(BUF|HB)} $master]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $sinks
}
set chain_count 8
set lengths {}
set on_chain [dict create]
set branch_changes 0
set root_changes 0
set missing_lockups 0
set latches 0
set idle_latches 0
set broken {}
for {set index 0} {$index < $chain_count} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set end [$block findBTerm "scan_out\[$index\]"]
    if {$port eq "NULL" || $end eq "NULL"} {
        lappend broken "chain $index has no ports"
        continue
    }
    set net [$port getNet]
    set flops 0
    set root ""
    set branch ""
    set latched 0
    set reached 0
    for {set step 0} {$step < 20000} {incr step} {
        set sinks [chain_sink $net $end]
        if {[llength $sinks] != 1} {
            lappend broken "chain $index stops at [$net getName] with [llength $sinks] chain sinks"
            break
        }
        set sink [lindex $sinks 0]
        if {$sink eq $end} {
            set reached 1
            break
        }
        set inst [$sink getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [clock_branch [[$inst findITerm CLK] getNet]] flop_root flop_branch
            if {$branch ne "" && $flop_branch ne $branch} {
                incr branch_changes
                if {$flop_root ne $root} {
                    incr root_changes
                }
                if {!$latched} {
                    incr missing_lockups
                }
            } elseif {$latched} {
                incr idle_latches
            }
            set root $flop_root
            set branch $flop_branch
            set latched 0
            incr flops
            dict incr on_chain [$inst getName]
            set net [[$inst findITerm QN] getNet]
        } else {
            set latched 1
            incr latches
            set net [[$inst findITerm Q] getNet]
        }
        if {$net eq "NULL"} {
            lappend broken "chain $index ends on an unconnected output of [$inst getName]"
            break
        }
    }
    if {$reached} {
        lappend lengths $flops
    }
}
set twice [llength [dict filter $on_chain value 2*]]
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
rule "scan chains" [expr {![llength $broken] && [llength $lengths] == $chain_count}] \
    "[llength $lengths] of $chain_count chains traced from scan_in to scan_out [lrange $broken 0 2]"
rule "chain cover" [expr {[dict size $on_chain] == $scan && $twice == 0}] \
    "[dict size $on_chain] of $scan scan flops on a chain, $twice on more than one"
rule "chain balance" [expr {[llength $lengths] && $longest - $shortest <= 1}] "lengths $shortest to $longest flops"
rule "lockup latches" [expr {$missing_lockups == 0}] \
    "$missing_lockups of $branch_changes changes of clock branch ($root_changes of clock root) without a lockup latch, $latches latches, $idle_latches of them inside one branch"

if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures rules)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
