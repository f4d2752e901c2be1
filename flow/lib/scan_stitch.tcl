# Scan chains stitched by placement, after global placement

source [file join [file dirname [info script]] synchronizers.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Chains run from SCAN_IN_PORT[i] to SCAN_OUT_PORT[i]
set chain_count $::env(SCAN_CHAIN_COUNT)
set in_bus $::env(SCAN_IN_PORT)
set out_bus $::env(SCAN_OUT_PORT)
set lockup_master [$db findMaster [expr {[info exists ::env(SCAN_LOCKUP_CELL)] ? $::env(SCAN_LOCKUP_CELL) : "DLLx1_ASAP7_75t_R"}]]
set ::buffer_master [$db findMaster [expr {[info exists ::env(SCAN_PORT_BUFFER)] ? $::env(SCAN_PORT_BUFFER) : "BUFx2_ASAP7_75t_L"}]]
if {$lockup_master eq "NULL" || $::buffer_master eq "NULL"} {
    error "scan stitch: lockup or port buffer master not found"
}

# Clock branch of a register before the tree is built: the first clock gate
# upstream of its clock pin, or for an ungated register the port reached
# through buffers and inverters. Returns the port and the branch.
proc clock_branch {net} {
    set branch ""
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set root [$bterm getName]
                return [list $root [expr {$branch eq "" ? $root : $branch}]]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "scan stitch: clock net [$net getName] has no driver"
        }
        if {$branch eq "" && [string match ICG* [[$driver getMaster] getName]]} {
            set branch [$driver getName]
        }
        set upstream ""
        foreach pin {CLK A} {
            set iterm [$driver findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set upstream [$iterm getNet]
                break
            }
        }
        if {$upstream eq ""} {
            error "scan stitch: cannot trace the clock through [$driver getName]"
        }
        set net $upstream
    }
    error "scan stitch: clock of [$net getName] is deeper than 32 cells"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order of {inst x y} entries: bins of bin_height, x alternating
# from bin to bin, bins ascending or descending in y
proc snake {entries bin_height ascending} {
    set keyed {}
    foreach entry $entries {
        lassign $entry inst x y
        set bin [expr {$y / $bin_height}]
        if {!$ascending} {
            set bin [expr {-$bin}]
        }
        set along [expr {($bin % 2) ? -$x : $x}]
        lappend keyed [list $bin $along $entry]
    }
    # lsort is stable, so the second sort keeps the order along x in each bin
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 2}]
}

# Scan flops by clock branch
set synchronizers [synchronizer_stages $block]
set flops {}
set branches [dict create]
set branch_of [dict create]
set roots [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match SDF* [$master getName]]} {
        continue
    }
    if {[$inst getName] in $synchronizers} {
        error "scan stitch: synchronizer register [$inst getName] is a scan flop"
    }
    lassign [clock_branch [[$inst findITerm CLK] getNet]] root branch
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y]
    dict lappend branches $branch [list $inst $x $y]
    dict set branch_of $inst $branch
    dict incr roots $root
}
set total [llength $flops]
if {$total < $chain_count} {
    error "scan stitch: $total scan flops for $chain_count chains"
}
puts "Scan stitch: $total scan flops on [dict size $branches] clock branches, by root: $roots"

# Chain lengths
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# Smaller branches to the strip of their median
# Each chain is a vertical strip of equal flop count. The largest branch is
# spread over all strips, and every other branch (a clock gate's flops, or a
# smaller clock's) goes whole into one chain between two lockup latches. The
# largest go first, and a branch that does not fit in the strip of its
# median takes the nearest strip that still has room.
set main_branch ""
dict for {branch members} $branches {
    if {$main_branch eq "" || [llength $members] > [llength [dict get $branches $main_branch]]} {
        set main_branch $branch
    }
}
set by_x [lsort -integer -index 1 $flops]
set strip_of [dict create]
set position 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach entry [lrange $by_x $position [expr {$position + [lindex $lengths $chain] - 1}]] {
        dict set strip_of [lindex $entry 0] $chain
    }
    incr position [lindex $lengths $chain]
}
set sizes {}
dict for {branch members} $branches {
    if {$branch ne $main_branch} {
        lappend sizes [list $branch [llength $members]]
    }
}
set minor [dict create]
set room $lengths
foreach item [lsort -integer -decreasing -index 1 [lsort -index 0 $sizes]] {
    lassign $item branch size
    set members [lsort -integer -index 1 [dict get $branches $branch]]
    set median [lindex $members [expr {$size / 2}]]
    set home [dict get $strip_of [lindex $median 0]]
    set chain ""
    for {set distance 0} {$distance < $chain_count && $chain eq ""} {incr distance} {
        foreach candidate [list [expr {$home - $distance}] [expr {$home + $distance}]] {
            if {$candidate >= 0 && $candidate < $chain_count && $size <= [lindex $room $candidate]} {
                set chain $candidate
                break
            }
        }
    }
    if {$chain eq ""} {
        error "scan stitch: branch $branch has $size flops, more than any chain has left"
    }
    dict lappend minor $chain [list [lindex $median 1] $branch $members]
    lset room $chain [expr {[lindex $room $chain] - $size}]
}

# Largest branch over the strips, in the room that is left
set main_sorted [lsort -integer -index 1 [dict get $branches $main_branch]]
set position 0
set bin_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set orders {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set groups {}
    if {[dict exists $minor $chain]} {
        set groups [dict get $minor $chain]
    }
    set share [lrange $main_sorted $position [expr {$position + [lindex $room $chain] - 1}]]
    incr position [lindex $room $chain]

    # Up the left half of the strip and down the right half, so that both
    # ends of the chain lie near the spine edge, with the smaller branches
    # between the halves from left to right. The ends may lie on any branch,
    # since the top puts a lockup latch behind every slice chain it joins.
    set half [expr {([llength $share] + 1) / 2}]
    set order [snake [lrange $share 0 [expr {$half - 1}]] $bin_height 1]
    foreach group [lsort -integer -index 0 $groups] {
        lassign $group median branch members
        set middle [expr {([llength $members] + 1) / 2}]
        lappend order {*}[snake [lrange $members 0 [expr {$middle - 1}]] $bin_height 1]
        lappend order {*}[snake [lrange $members $middle end] $bin_height 0]
    }
    lappend order {*}[snake [lrange $share $half end] $bin_height 0]
    lappend orders $order
}

# Port pairs from left to right, matched to the strips
proc port_net {bus index} {
    set bterm [[ord::get_db_block] findBTerm "$bus\[$index\]"]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $bus\[$index\]"
    }
    return $bterm
}
set pairs {}
for {set index 0} {$index < $chain_count} {incr index} {
    set sum 0
    foreach bterm [list [port_net $in_bus $index] [port_net $out_bus $index]] {
        set box [$bterm getBBox]
        incr sum [expr {[$box xMin] + [$box xMax]}]
    }
    lappend pairs [list $index $sum]
}
set port_order [lmap pair [lsort -integer -index 1 [lsort -integer -index 0 $pairs]] {lindex $pair 0}]

# Cell placed at a point, for detailed placement to legalize
proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc port_point {bterm} {
    set core [[ord::get_db_block] getCoreArea]
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$box yMin] + [$box yMax]) / 2))}]
    return [list $x $y]
}

# Synthesis and port buffering leave a buffer on a scan port. An input
# buffer without loads is reused. On the output, the buffer that drives the
# port is kept and the tie and buffers behind it are removed.
proc sink_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc scan_in_net {in_port index} {
    set block [ord::get_db_block]
    set in_net [$in_port getNet]
    set loads [$in_net getITerms]
    if {[llength $loads] == 0} {
        set buffer [odb::dbInst_create $block $::buffer_master "scan_in_buffer_$index"]
        set buffered [odb::dbNet_create $block "scan_in_buffered_$index"]
        [$buffer findITerm A] connect $in_net
        [$buffer findITerm Y] connect $buffered
        place_at $buffer {*}[port_point $in_port]
        return $buffered
    }
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] > 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "scan stitch: [$in_port getName] already drives logic"
    }
    set buffered [[$buffer findITerm Y] getNet]
    if {$buffered eq "NULL" || [sink_count $buffered] > 0} {
        error "scan stitch: the buffer on [$in_port getName] already drives logic"
    }
    return $buffered
}

proc remove_constant_driver {net} {
    while {$net ne "NULL" && [sink_count $net] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            return
        }
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            return
        }
        if {![string match BUF* $master]} {
            error "scan stitch: scan output cone holds [$driver getName] ($master)"
        }
        set upstream [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

proc scan_out_buffer {out_port index} {
    set block [ord::get_db_block]
    set out_net [$out_port getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "scan stitch: [$out_port getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
        odb::dbInst_destroy $driver
        set buffer [odb::dbInst_create $block $::buffer_master "scan_out_buffer_$index"]
        [$buffer findITerm Y] connect $out_net
        place_at $buffer {*}[port_point $out_port]
        return $buffer
    }
    if {![string match BUF* $master]} {
        error "scan stitch: [$out_port getName] is driven by [$driver getName] ($master), not a tie or buffer"
    }
    set input [$driver findITerm A]
    set upstream [$input getNet]
    $input disconnect
    remove_constant_driver $upstream
    return $driver
}

# Stitching
set lines {}
set summary [dict create]
set lockups 0
for {set strip 0} {$strip < $chain_count} {incr strip} {
    set index [lindex $port_order $strip]
    set order [lindex $orders $strip]
    set in_port [port_net $in_bus $index]
    set out_port [port_net $out_bus $index]
    lappend lines "chain $index in $in_bus\[$index\] out $out_bus\[$index\]"

    # Input buffer, the one that port buffering put there if any
    set previous [scan_in_net $in_port $index]

    set previous_inst ""
    set previous_branch ""
    foreach entry $order {
        set inst [lindex $entry 0]
        set branch [dict get $branch_of $inst]
        if {$previous_branch ne "" && $branch ne $previous_branch} {
            # Lockup on the launching flop's clock, open while it is low
            set name "scan_lockup_${index}_$lockups"
            set latch [odb::dbInst_create $block $lockup_master $name]
            set latch_out [odb::dbNet_create $block "${name}_q"]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm Q] connect $latch_out
            lassign [centre $previous_inst] x0 y0
            lassign [centre $inst] x1 y1
            place_at $latch [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            lappend lines "lockup [string map {\\ {}} $name]"
            set previous $latch_out
            incr lockups
        }
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        set previous_inst $inst
        set previous_branch $branch
        lappend lines "flop [string map {\\ {}} [$inst getName]]"
    }

    # Output buffer in place of the tie
    set buffer [scan_out_buffer $out_port $index]
    [$buffer findITerm A] connect $previous

    lappend lines "end"
    dict set summary $index [llength $order]
}
foreach index [lsort -integer [dict keys $summary]] {
    puts "Scan chain $index: [dict get $summary $index] flops"
}
puts "Scan stitch: $lockups lockup latches"

# Chain definition file, chains in index order
set chains [dict create]
set current ""
foreach line $lines {
    if {[string match "chain *" $line]} {
        set current [lindex $line 1]
    }
    dict lappend chains $current $line
}
file mkdir [file dirname $::env(SCAN_PLACED_CHAIN_FILE)]
set out [open $::env(SCAN_PLACED_CHAIN_FILE) w]
puts $out "# [$block getName] scan chains, written by flow/lib/scan_stitch.tcl after global placement"
puts $out "# Names are the flat instance names of the netlist, without Verilog escapes."
foreach index [lsort -integer [dict keys $chains]] {
    puts $out [join [dict get $chains $index] "\n"]
}
close $out
