# clk trunk and slice branches of tsu_top, ahead of clock tree synthesis

# Clock wires are estimated on M5, where the tree is routed, and not with the
# platform's 51 ohm/um average, which would make the tree twice as deep.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

# A net never takes its driver's name: the SPEF reader takes NAME:N for a
# pin of instance NAME and drops the net's parasitics (STA-1652).
proc add_clock_buffer {name input_net output_name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $::clock_buffer $name]
    set output [odb::dbNet_create $block $output_name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    return $output
}

# Trunk and H-tree of a clock to the eight slice pins
# Buffers at most 100 um apart carry the clock from its pin at the left end
# of the spine to the middle of the slice pins. Middle, arm, half and column
# buffers then give every slice pin the same four stages and the same wire
# lengths, so the eight slices match each other without balancing. No
# segment is longer than about 130 um, and the nets are kept from repair:
# the builder's long-wire repair had split the middle buffer's net unevenly,
# which put one half of the unit 29 ps behind the other at SS (run M). The
# clock's other sinks are left disconnected for the caller.
proc spine_tree {port_name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set port [$block findBTerm $port_name]
    set port_net [$port getNet]
    set slice_pins {}
    set register_pins {}
    foreach iterm [$port_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend slice_pins $iterm
        } else {
            lappend register_pins $iterm
        }
    }
    if {[llength $slice_pins] != 8} {
        error "$port_name reaches [llength $slice_pins] slice clock pins, not 8"
    }

    # The slice pins of a clock form four columns, one pin above and one
    # below the spine in each.
    set columns {}
    set pin_y {}
    foreach iterm $slice_pins {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        dict lappend columns $x $iterm
        lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set column_x [lsort -integer [dict keys $columns]]
    if {[llength $column_x] != 4} {
        error "$port_name slice pins stand in [llength $column_x] columns, not 4"
    }
    set spine_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]
    set middle_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]
    foreach iterm [concat $slice_pins $register_pins] {
        $iterm disconnect
    }

    set port_box [[lindex [$port getBPins] 0] getBBox]
    set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set stages [expr {int(ceil(double($middle_x - $start_x) / (100 * $dbu)))}]
    set net $port_net
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set x [expr {$start_x + ($middle_x - $start_x) * $stage / double($stages)}]
        set net [add_clock_buffer ${port_name}_trunk_$stage $net ${port_name}_trunk_net_$stage $x $spine_y]
    }

    set slice_net [add_clock_buffer ${port_name}_slice_root $net ${port_name}_slices $middle_x $spine_y]
    set branch_nets [list $slice_net]
    foreach half {0 1} {
        set left [lindex $column_x [expr {2 * $half}]]
        set right [lindex $column_x [expr {2 * $half + 1}]]
        set half_x [expr {($left + $right) / 2}]
        set arm_net [add_clock_buffer ${port_name}_slice_arm_$half $slice_net ${port_name}_slice_arm_net_$half \
            [expr {($middle_x + $half_x) / 2}] $spine_y]
        set half_net [add_clock_buffer ${port_name}_slice_half_$half $arm_net ${port_name}_slice_half_net_$half $half_x $spine_y]
        lappend branch_nets $arm_net $half_net
        foreach x [list $left $right] {
            set column [lsearch -exact $column_x $x]
            set column_net [add_clock_buffer ${port_name}_slice_column_$column $half_net \
                ${port_name}_slice_column_net_$column $x $spine_y]
            lappend branch_nets $column_net
            foreach iterm [dict get $columns $x] {
                $iterm connect $column_net
            }
        }
    }
    puts [format "%s trunk: %d buffers to x %.1f um, then 4 stages to the slice pins" \
        $port_name $stages [expr {double($middle_x) / $dbu}]]
    return [list $column_x $spine_y $register_pins $branch_nets]
}

lassign [spine_tree clk] column_x spine_y register_pins branch_nets

# Register copies
# The top's registers take their clock at the column buffer of the nearest
# slices, through a copy of the slice's own tree: a root buffer and the tree
# builder's tree down to branches of at most 128 registers, each a BUFx4f at
# the middle of its registers, then a BUFx12f and BUFx4f leaves of 24. The
# same cells and about the same wire lengths as inside the slice let the copy
# follow the slice's insertion from SS to FF, where delay buffers would not.
# cts_repair.tcl then sizes each branch to the slices' insertion.
source $::env(TSU_ROOT)/flow/lib/clock_branches.tcl
set column_pins [dict create]
foreach iterm $register_pins {
    lassign [$iterm getAvgXY] found x y
    set nearest 0
    foreach column {1 2 3} {
        if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} {
            set nearest $column
        }
    }
    dict lappend column_pins $nearest $iterm
}

# A column with less than one branch of registers would get no root tree
# from the builder and arrive two stages early (column 3 of run L's
# placement: 49 registers, 89 ps before the slices at SS), so its registers
# join the neighbouring column's copy.
foreach column [dict keys $column_pins] {
    set pins [dict get $column_pins $column]
    if {[llength $pins] >= $::free_sinks} {
        continue
    }
    set neighbour [expr {$column == 3 ? 2 : ($column == 0 ? 1 : $column)}]
    dict unset column_pins $column
    dict lappend column_pins $neighbour {*}$pins
}

set copy_nets {}
foreach column [lsort -integer [dict keys $column_pins]] {
    # Two buffers at the column. With one, the copies of run S arrived 32 to
    # 44 ps early at SS, beyond what sizing could take back, and 64 to 72 ps
    # early at FF.
    set feed_net [add_clock_buffer clk_copy_feed_$column [$block findNet clk_slice_column_net_$column] \
        clk_copy_feed_net_$column [lindex $column_x $column] $spine_y]
    set root_net [add_clock_buffer clk_copy_root_$column $feed_net \
        clk_copy_net_$column [lindex $column_x $column] $spine_y]
    lappend copy_nets clk_copy_net_$column
    set count [free_branches $root_net [dict get $column_pins $column] clock_copy_${column}_free]
    puts [format "clk copy at column %d: %d registers in %d branches" $column \
        [llength [dict get $column_pins $column]] $count]
}
lappend ::env(CTS_ARGS) -clk_nets $copy_nets

# ring_clk tree
# ring_clk reaches the slices on a tree of its own like clk's. The tree
# builder had put up to four slice pins on one leaf, 484 um across, with 122
# to 209 ps of clock slew at TT (run X), and at two pins a leaf 192 to 368 ps
# at SS. The ring head and tail, the only ring_clk registers of the top,
# stand at the left end and take leaves on the first column's buffer, so
# they see the clock with the slices' pins.
lassign [spine_tree ring_clk] ring_column_x - ring_registers ring_branch_nets
set ring_column_net [$block findNet ring_clk_slice_column_net_0]
set count 0
foreach group [split_by_location $ring_registers $::leaf_sinks $::leaf_span] {
    set leaf [buffer_pins $::leaf_master ring_clk_slice_column_0_leaf_$count $group]
    [$leaf findITerm A] connect $ring_column_net
    incr count
}
puts "ring_clk: [llength $ring_registers] registers on $count leaves at the first column"
lappend branch_nets {*}$ring_branch_nets

# tck trunk
# The TAP's status synchronizers stand beside every slice along the spine.
# The tree builder's H-tree left leaves up to 150 um long on them, with a
# clock slew of 251.7 ps at TT (run X). tck now runs on a trunk of buffers at
# most 50 um apart along the spine, from its pin to its farthest sink. Every
# group of at most 24 registers within 40 um gets a leaf on the nearest trunk
# buffer, and the leaves of one trunk buffer are one branch for the lockup
# latches. A trunk like this on ring_clk (run Y) put the slices' pins 800
# ps apart, and hold repair then delayed ring_rst_n by 600 ps into the far
# slices, past its one-period bound.
proc clock_trunk {port_name spine_y step} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set net [$port getNet]
    set groups [leaf_groups $net]

    set port_box [[lindex [$port getBPins] 0] getBBox]
    set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set end_x $start_x
    foreach group $groups {
        set end_x [expr {max($end_x, [lindex [middle $group] 0])}]
    }
    set stages [expr {max(1, int(ceil(double($end_x - $start_x) / $step)))}]
    set trunk_x {}
    set feed $net
    set nets {}
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set x [expr {$start_x + ($end_x - $start_x) * $stage / double($stages)}]
        set feed [add_clock_buffer ${port_name}_trunk_$stage $feed ${port_name}_trunk_net_$stage $x $spine_y]
        lappend trunk_x $x
        lappend nets $feed
    }
    set leaves [dict create]
    foreach group $groups {
        set x [lindex [middle $group] 0]
        set nearest 0
        for {set stage 1} {$stage <= $stages} {incr stage} {
            if {abs($x - [lindex $trunk_x $stage]) < abs($x - [lindex $trunk_x $nearest])} {
                set nearest $stage
            }
        }
        set count [expr {[dict exists $leaves $nearest] ? [dict get $leaves $nearest] : 0}]
        dict set leaves $nearest [expr {$count + 1}]
        set leaf [buffer_pins $::leaf_master ${port_name}_trunk_${nearest}_leaf_$count $group]
        [$leaf findITerm A] connect [lindex $nets $nearest]
    }
    foreach trunk_net $nets {
        $trunk_net setDoNotTouch 1
    }
    puts [format "%s trunk: %d buffers from x %.1f to %.1f um, %d leaves" $port_name [expr {$stages + 1}] \
        [expr {double($start_x) / [$block getDbUnitsPerMicron]}] [expr {double($end_x) / [$block getDbUnitsPerMicron]}] \
        [llength $groups]]
}
clock_trunk jtag_tck $spine_y [expr {50 * $dbu}]

# Scan chains in branch order, with a lockup latch at each change of branch
source $::env(TSU_ROOT)/flow/lib/scan_branches.tcl

foreach net $branch_nets {
    $net setDoNotTouch 1
}
