# Clock tree settings and the branches below the root, ahead of clock tree synthesis

# The platform estimates clock wires at 51 ohm/um. The tree runs on M4 and
# M5, at about 20, so it is estimated as M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Branches
# Below the root, every branch has the same three levels: a clock gate, or a
# buffer in its place on an ungated branch, then two levels of leaf buffers.
# The builder makes only the root's tree, down to the gates and the branch
# buffers, and those stand at the middle of their sinks.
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

# Halves by location, along the longer side, until no part holds more than size
proc split_by_location {pins size} {
    if {[llength $pins] <= $size} {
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
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $keyed]
    set half [expr {[llength $sorted] / 2}]
    set parts {}
    foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        lappend parts {*}[split_by_location [lmap entry $part {lindex $entry 2}] $size]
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

# Two leaf levels under the net that a gate or branch buffer drives
# An SRAM clock pin takes as much as 40 register clock pins, so each has a
# leaf of its own beside it.
set db [ord::get_db]
set ::leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set ::branch_master [$db findMaster BUFx12f_ASAP7_75t_L]
set ::leaf_sinks 24
proc leaf_levels {net name} {
    set registers {}
    set groups {}
    foreach iterm [sink_pins $net] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend groups [list $iterm]
        } else {
            lappend registers $iterm
        }
    }
    set leaves {}
    foreach pins [concat $groups [split_by_location $registers $::leaf_sinks]] {
        set leaf [buffer_pins $::leaf_master ${name}_leaf_[llength $leaves] $pins]
        lappend leaves [$leaf findITerm A]
    }
    set driver [buffer_pins $::branch_master ${name}_branch $leaves]
    [$driver findITerm A] connect $net
}

# Gated branches, each gate at the middle of its sinks
set gate_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    place_at $inst [middle [sink_pins $net]]
    leaf_levels $net clock_gate_$gate_count
    incr gate_count
}

# Ungated branches
# The sinks on clk itself, SRAM clock pins among them, are split by location
# into branches of about the size of a gated one. The tree builder would put
# the SRAMs on a tree of their own, clocked well before the registers, so
# they join the leaves of the branch around them instead.
set clock_net [$block findNet clk]
set free_pins {}
foreach iterm [sink_pins $clock_net] {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend free_pins $iterm
    }
}
set free_master [$db findMaster BUFx4f_ASAP7_75t_L]
set branch_count 0
foreach pins [split_by_location $free_pins 128] {
    set buffer [buffer_pins $free_master clock_free_$branch_count $pins]
    [$buffer findITerm A] connect $clock_net
    leaf_levels [[$buffer findITerm Y] getNet] clock_free_$branch_count
    incr branch_count
}
puts "Clock tree: $gate_count gated and $branch_count ungated branches"

# Tree for the root net only
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets "clk ring_clk"]
