# Top-level scan stitching by placement, after global placement
#
# Unit chain c runs from scan_in[c] through four chains of slice c / 2 (the
# RTL joins those), then a lockup latch, then its share of the top's scan
# flops, and ends at scan_out[c]. Every hop between two slice chains gets a
# lockup latch as well. The shares are cut from the spine by column, so each
# chain picks up the flops next to its slice, and ordered along x towards the
# end of the spine that holds the chain's pins.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
if {$::lockup_master eq "NULL"} {
    error "no DLLx1_ASAP7_75t_R master for the lockup latches"
}

# Top scan flops by clock
set ring_names {}
foreach cell [all_registers -clock ring_clk -cells] {
    dict set ring_names [string map {\\ {}} [get_full_name $cell]] 1
}
set clk_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[dict exists $ring_names [string map {\\ {}} [$inst getName]]]} {
        lappend ring_flops $entry
    } else {
        lappend clk_flops $entry
    }
}
set clk_net [[$block findBTerm clk] getNet]
set ring_clk_net [[$block findBTerm ring_clk] getNet]
puts "Scan stitch: [llength $clk_flops] clk and [llength $ring_flops] ring_clk flops of the top"

# Slice chain lengths
# The slice's own chain file gives them. Without it every slice chain counts
# the same, which still balances the shares.
set slice_lengths [lrepeat 8 0]
set slice_chains $::env(SLICE_VIEWS)/tsu_slice.chains
if {[file exists $slice_chains]} {
    set handle [open $slice_chains]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^chain (\d+)} $line -> chain]} {
            set current $chain
        } elseif {[regexp {^flop } $line]} {
            lset slice_lengths $current [expr {[lindex $slice_lengths $current] + 1}]
        }
    }
    close $handle
}
set block_length {}
foreach half {0 1} {
    set sum 0
    foreach chain [list [expr {4 * $half}] [expr {4 * $half + 1}] [expr {4 * $half + 2}] [expr {4 * $half + 3}]] {
        incr sum [lindex $slice_lengths $chain]
    }
    lappend block_length $sum
}

# Shares
# Chain c belongs to column (c / 2) mod 4. The ring_clk flops, which sit at
# the left end with the ring head and tail, all go to chain 0, behind its
# clk flops and a second lockup latch. Each share is sized so that the 16
# chains come out equal.
set total [expr {[llength $clk_flops] + [llength $ring_flops] + 8 * ([lindex $block_length 0] + [lindex $block_length 1])}]
set target [expr {double($total) / 16}]
set wanted {}
for {set chain 0} {$chain < 16} {incr chain} {
    set share [expr {round($target - [lindex $block_length [expr {$chain % 2}]])}]
    if {$chain == 0} {
        set share [expr {$share - [llength $ring_flops]}]
    }
    lappend wanted [expr {max($share, 0)}]
}
set surplus [expr {[llength $clk_flops] - [::tcl::mathop::+ {*}$wanted]}]
for {set chain 0} {$surplus != 0} {set chain [expr {($chain + 1) % 16}]} {
    set step [expr {$surplus > 0 ? 1 : -1}]
    lset wanted $chain [expr {[lindex $wanted $chain] + $step}]
    set surplus [expr {$surplus - $step}]
}

set by_x [lsort -integer -index 1 $clk_flops]
set start 0
set shares [lrepeat 16 {}]
for {set column 0} {$column < 4} {incr column} {
    set chains [list [expr {2 * $column}] [expr {2 * $column + 1}] [expr {2 * $column + 8}] [expr {2 * $column + 9}]]
    set count 0
    foreach chain $chains {
        incr count [lindex $wanted $chain]
    }
    set column_flops [lrange $by_x $start [expr {$start + $count - 1}]]
    incr start $count
    # Upper chains take the upper half of the column, so neither row's chains
    # reach across the other's.
    set column_flops [lsort -integer -index 2 -decreasing $column_flops]
    set first 0
    foreach chain $chains {
        set last [expr {$first + [lindex $wanted $chain] - 1}]
        lset shares $chain [lrange $column_flops $first $last]
        set first [expr {$last + 1}]
    }
}

# Slice clock pin whose model arcs reach a scan pin, as clock-to-output or
# as a setup check
set ::clock_nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend ::clock_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
    }
}
proc slice_clock_pin {slice_inst pin} {
    set name [$slice_inst getName]
    foreach iterm [$slice_inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni $::clock_nets} {
            continue
        }
        set clock_pin [get_pins $name/[[$iterm getMTerm] getName]]
        if {[llength [get_timing_edges -from $clock_pin -to [get_pins $name/$pin]]]} {
            return $iterm
        }
    }
    error "no clock of $name reaches its $pin"
}

proc add_lockup {name clock_net from_net x y} {
    set latch [odb::dbInst_create [ord::get_db_block] $::lockup_master $name]
    [$latch findITerm D] connect $from_net
    [$latch findITerm CLK] connect $clock_net
    set output [odb::dbNet_create [ord::get_db_block] ${name}_q]
    [$latch findITerm Q] connect $output
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $latch
}

# Stitching
set lines {}
lappend lines "# tsu_top scan chains, generated by flow/tsu_top/scan_stitch.tcl after global placement"
lappend lines "# Names are the flat instance names of the netlist, without Verilog escapes."
set lockups 0
set removed 0
for {set chain 0} {$chain < 16} {incr chain} {
    set slice [expr {$chain / 2}]
    set half [expr {$chain % 2}]
    lappend lines "chain $chain in scan_in\[$chain\] out scan_out\[$chain\]"
    set slice_inst [$block findInst u_slice_$slice]
    set block_chains [list [expr {4 * $half}] [expr {4 * $half + 1}] [expr {4 * $half + 2}] [expr {4 * $half + 3}]]
    lappend lines "block u_slice_$slice [lindex $block_chains 0]"

    # Hops between the slice's own chains run through the top. A slice chain
    # starts and ends on any branch of the slice's tree, or on another clock,
    # so every hop gets a lockup latch on the launching clock in front of the
    # slice's scan input.
    foreach from [lrange $block_chains 0 2] to [lrange $block_chains 1 3] {
        set launch [slice_clock_pin $slice_inst "scan_out\[$from\]"]
        set input [$slice_inst findITerm "scan_in\[$to\]"]
        set hop_net [$input getNet]
        set box [$input getBBox]
        $input disconnect
        set latch [add_lockup scan_lockup_${slice}_$to [$launch getNet] $hop_net [$box xMin] [$box yMin]]
        $input connect [[$latch findITerm Q] getNet]
        lappend lines "lockup [$latch getName]"
        incr lockups
        lappend lines "block u_slice_$slice $to"
    }

    # The slice's last chain reaches scan_out[c] in the netlist, directly or
    # through the port buffer. The top's share goes in between, ahead of the
    # port buffer, and the slice's output net then feeds the lockup latch.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$port getNet]
    set slice_pin [[$block findInst u_slice_$slice] findITerm "scan_out\[[expr {4 * $half + 3}]\]"]
    set slice_net [$slice_pin getNet]
    set port_input ""
    set path_buffers {}
    set net $slice_net
    while {$net ne "NULL" && [$net getName] ne [$port_net getName]} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
                set port_input $iterm
                lappend path_buffers [$iterm getInst]
                set next [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        set net $next
    }
    if {$net eq "NULL"} {
        error "scan_out\[$chain\] is not driven by [$slice_pin getName]"
    }
    set pin_box [$slice_pin getBBox]

    # Ordered towards the chain's end of the spine
    set left_end [expr {($slice % 4) < 2}]
    set share [lsort -integer -index 1 {*}[expr {$left_end ? "-decreasing" : ""}] [lindex $shares $chain]]
    set latch [add_lockup scan_lockup_$chain $clk_net $slice_net [$pin_box xMin] [$pin_box yMin]]
    lappend lines "lockup [$latch getName]"
    incr lockups
    set previous [[$latch findITerm Q] getNet]
    set members $share
    # The ring_clk flops end chain 0, between two lockup latches: one on clk
    # ahead of them and one on ring_clk behind them, since scan_out is timed
    # against clk.
    if {$chain == 0 && [llength $ring_flops]} {
        lappend members ring_lockup
        lappend members {*}[lsort -integer -index 1 -decreasing $ring_flops]
        lappend members ring_out_lockup
    }
    foreach member $members {
        if {$member in {ring_lockup ring_out_lockup}} {
            if {$member eq "ring_lockup"} {
                set box [[lindex [lindex $ring_flops 0] 0] getBBox]
                set latch [add_lockup scan_lockup_ring $clk_net $previous [$box xMin] [$box yMin]]
            } else {
                set box [[lindex [lindex $ring_flops end] 0] getBBox]
                set latch [add_lockup scan_lockup_ring_out $ring_clk_net $previous [$box xMin] [$box yMin]]
            }
            lappend lines "lockup [$latch getName]"
            incr lockups
            set previous [[$latch findITerm Q] getNet]
            continue
        }
        set flop [lindex $member 0]
        set input [$flop findITerm SI]
        $input disconnect
        $input connect $previous
        set previous [[$flop findITerm QN] getNet]
        lappend lines "flop [string map {\\ {}} [$flop getName]]"
    }
    if {$port_input eq ""} {
        $port disconnect
        $port connect $previous
    } else {
        $port_input disconnect
        $port_input connect $previous
    }

    # Buffers that placement put on the old path to the port now drive
    # nothing, so they go, last first.
    foreach buffer [lreverse [lrange $path_buffers 0 end-1]] {
        set output [[$buffer findITerm Y] getNet]
        set loads [llength [$output getBTerms]]
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads} {
            error "buffer [$buffer getName] on the path to scan_out\[$chain\] still drives $loads pins"
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
    }
    lappend lines "end"
}

# Chain file of the placement order, which the clock tree stage puts in
# branch order
set handle [open $::env(SCAN_PLACED_CHAIN_FILE) w]
puts $handle [join $lines "\n"]
close $handle
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
    set length [expr {[llength [lindex $shares $chain]] + [lindex $block_length [expr {$chain % 2}]]}]
    if {$chain == 0} {
        incr length [llength $ring_flops]
    }
    lappend lengths $length
}
puts "Scan stitch: 16 chains of [::tcl::mathfunc::min {*}$lengths] to [::tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches, $removed buffers removed"
