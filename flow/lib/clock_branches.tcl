# Clock branches below a tree builder's root: placement, splitting and sizing

set db [ord::get_db]
set ::leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set ::branch_master [$db findMaster BUFx12f_ASAP7_75t_L]
set ::free_master [$db findMaster BUFx4f_ASAP7_75t_L]
set ::leaf_sinks 24
# A leaf also spans at most 40 um. Counted alone, the ungated collar
# registers of four banks made one leaf across three SRAMs in slice run 9,
# with 103 ps of clock slew at TT against 60.
set ::leaf_span [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set ::free_sinks 128

proc sink_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc middle {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc place_at {inst location} {
    lassign $location x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

# Halves by location, along the longer side, until no part holds more than
# size pins or, where span is given (in database units), spreads wider
proc split_by_location {pins size {span 0}} {
    if {[llength $pins] <= 1} {
        return [list $pins]
    }
    set keyed {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend keyed [list $x $y $pin]
    }
    set xs [lmap entry $keyed {lindex $entry 0}]
    set ys [lmap entry $keyed {lindex $entry 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= $size && ($span == 0 || max($width, $height) <= $span)} {
        return [list $pins]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $keyed]
    set half [expr {[llength $sorted] / 2}]
    set parts {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        lappend parts {*}[split_by_location [lmap entry $part {lindex $entry 2}] $size $span]
    }
    return $parts
}

# A buffer at the middle of pins, which it then drives on a net of its own
# The net never takes the buffer's name: the SPEF reader takes NAME:N for a
# pin of instance NAME and drops the net's parasitics (STA-1652).
proc buffer_pins {master name pins} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    place_at $buffer [middle $pins]
    return $buffer
}

# Sinks of a net in leaf groups
# An SRAM or slice clock pin takes as much as 30 to 40 register clock pins,
# so each has a leaf of its own.
proc leaf_groups {net} {
    set registers {}
    set groups {}
    foreach iterm [sink_pins $net] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend groups [list $iterm]
        } else {
            lappend registers $iterm
        }
    }
    return [concat $groups [split_by_location $registers $::leaf_sinks $::leaf_span]]
}

# Two leaf levels under the net that a gate or branch buffer drives
proc leaf_levels {net name} {
    set leaves {}
    foreach pins [leaf_groups $net] {
        set leaf [buffer_pins $::leaf_master ${name}_leaf_[llength $leaves] $pins]
        lappend leaves [$leaf findITerm A]
    }
    set driver [buffer_pins $::branch_master ${name}_branch $leaves]
    [$driver findITerm A] connect $net
}

# Ungated branches of about the size of a gated one, each a buffer at the
# middle of its sinks in place of the gate, hung on net
proc free_branches {net pins name} {
    set count 0
    foreach part [split_by_location $pins $::free_sinks] {
        set buffer [buffer_pins $::free_master ${name}_$count $part]
        [$buffer findITerm A] connect $net
        leaf_levels [[$buffer findITerm Y] getNet] ${name}_$count
        incr count
    }
    return $count
}

# Sizing, on a built tree with the SDC read
# Every branch has the same levels, but not the same load or wire, so its
# branch buffer and leaves are sized to bring all its sinks closest to a
# target arrival at the slow corner.
proc branch_sinks {branch} {
    set pins {}
    foreach leaf_pin [sink_pins [[$branch findITerm Y] getNet]] {
        foreach sink [sink_pins [[[$leaf_pin getInst] findITerm Y] getNet]] {
            lappend pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
        }
    }
    return $pins
}

proc worst_offset {pins target} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, abs([get_property $pin arrival_max_rise] - $target))}]
    }
    return $worst
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# A swapped buffer leaves its nets without parasitics until they are
# estimated again, and timing would then read them as bare pins.
proc estimate_nets {nets} {
    foreach net $nets {
        est::estimate_parasitic_net [get_nets [$net getName]]
    }
}

# Sizes from slow to fast
set ::branch_sizes [lmap size {2 3 4f 5 6f 8 10 12f 16f 24} {$db findMaster BUFx${size}_ASAP7_75t_L}]
set ::leaf_sizes [lmap size {3 4f 6f 8} {$db findMaster BUFx${size}_ASAP7_75t_L}]

# Sizes one branch for target and returns its worst offset before and after
proc size_branch {branch target} {
    set pins [branch_sinks $branch]
    set leaves [lmap pin [sink_pins [[$branch findITerm Y] getNet]] {$pin getInst}]
    set nets [list [[$branch findITerm A] getNet] [[$branch findITerm Y] getNet]]
    foreach leaf $leaves {
        lappend nets [[$leaf findITerm Y] getNet]
    }
    set before [worst_offset $pins $target]
    set best ""
    foreach leaf_master $::leaf_sizes {
        foreach leaf $leaves {
            $leaf swapMaster $leaf_master
        }
        foreach branch_master $::branch_sizes {
            $branch swapMaster $branch_master
            estimate_nets $nets
            set error [worst_offset $pins $target]
            if {$best eq "" || $error < [lindex $best 0]} {
                set best [list $error $branch_master $leaf_master]
            }
        }
    }
    lassign $best error branch_master leaf_master
    $branch swapMaster $branch_master
    foreach leaf $leaves {
        $leaf swapMaster $leaf_master
    }
    estimate_nets $nets
    return [list $before [worst_offset $pins $target]]
}
