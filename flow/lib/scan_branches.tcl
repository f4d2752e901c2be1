# Scan chains restitched branch by branch, once the clock branches stand

# Stitching after global placement orders each chain by location alone, and
# the clock branches built later cut across that order: on slice run 8's
# placement the eight chains changed branch 2,286 times. Each chain now
# keeps its flops but takes them one branch at a time, in the order in which
# the branches first appear along it, and a lockup latch on the launching
# flop's clock joins every change of branch. Within a branch the placement
# order stays.

set block [ord::get_db_block]
set ::scan_lockup_master [[ord::get_db] findMaster [expr {[info exists ::env(SCAN_LOCKUP_CELL)] ? $::env(SCAN_LOCKUP_CELL) : "DLLx1_ASAP7_75t_R"}]]
if {$::scan_lockup_master eq "NULL"} {
    error "scan branches: lockup master not found"
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Branch of a register: the gate or branch buffer above its leaf. A register
# still on a root net (ring_clk, whose tree the builder makes later) counts
# that net as its branch.
proc scan_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [net_driver $net]
    if {$driver ne "" && [regexp {^(.*)_leaf_\d+$} [$driver getName] -> branch]} {
        return $branch
    }
    return [$net getName]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Lockup latch on the launching flop's clock, open while it is low, halfway
# to the next cell. Returns the latch's output net.
proc add_lockup {name input launch next} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block $::scan_lockup_master $name]
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm D] connect $input
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm Q] connect $output
    lassign [inst_centre $launch] x0 y0
    lassign [inst_centre $next] x1 y1
    $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $latch setPlacementStatus PLACED
    return $output
}

proc unused_name {name} {
    set block [ord::get_db_block]
    set base $name
    set suffix 0
    while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL" || [$block findNet ${name}_q] ne "NULL"} {
        set name ${base}_[incr suffix]
    }
    return $name
}

proc has_loads {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

# Chain file
set by_name [dict create]
foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
}
set chain_file $::env(SCAN_PLACED_CHAIN_FILE)
set file [open $chain_file]
set text [read $file]
close $file
set chains {}
foreach line [split $text "\n"] {
    switch -glob -- $line {
        "#*" - "" {
        }
        "chain *" {
            set chain [list $line {} {}]
        }
        "flop *" - "lockup *" {
            set name [lindex $line 1]
            if {![dict exists $by_name $name]} {
                error "scan branches: [lindex $line 0] $name of the chain file is not in the database"
            }
            set kind [expr {[lindex $line 0] eq "flop" ? 1 : 2}]
            lset chain $kind [concat [lindex $chain $kind] [list [dict get $by_name $name]]]
        }
        "end" {
            lappend chains $chain
        }
        default {
            error "scan branches: cannot read chain file line '$line'"
        }
    }
}
if {![llength $chains]} {
    error "scan branches: no chains in $chain_file"
}

# Restitching
set lines {}
set hops_before 0
set lockups 0
foreach chain $chains {
    lassign $chain title flops old_lockups
    set index [lindex $title 1]
    set out_port [$block findBTerm [lindex $title 5]]
    if {$out_port eq "NULL"} {
        error "scan branches: no port [lindex $title 5]"
    }

    # Ends of the chain: the net into the first flop and the port buffer
    set head [[[lindex $flops 0] findITerm SI] getNet]
    set tail_buffer [net_driver [$out_port getNet]]
    if {$tail_buffer eq ""} {
        error "scan branches: [lindex $title 5] has no driver"
    }
    set tail [$tail_buffer findITerm A]

    # Branch order
    set groups [dict create]
    set previous_branch ""
    foreach flop $flops {
        set branch [scan_branch $flop]
        if {$previous_branch ne "" && $branch ne $previous_branch} {
            incr hops_before
        }
        set previous_branch $branch
        dict lappend groups $branch $flop
    }

    # The old lockups go, and every scan input is joined again
    foreach flop $flops {
        [$flop findITerm SI] disconnect
    }
    $tail disconnect
    foreach latch $old_lockups {
        set latch_net [[$latch findITerm Q] getNet]
        odb::dbInst_destroy $latch
        if {$latch_net ne "NULL" && ![has_loads $latch_net]} {
            odb::dbNet_destroy $latch_net
        }
    }

    lappend lines $title
    set previous $head
    set previous_flop ""
    dict for {branch members} $groups {
        foreach flop $members {
            if {$previous_flop ne "" && $flop eq [lindex $members 0]} {
                set name [unused_name "scan_lockup_${index}_$lockups"]
                set previous [add_lockup $name $previous $previous_flop $flop]
                lappend lines "lockup $name"
                incr lockups
            }
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            set previous_flop $flop
            lappend lines "flop [string map {\\ {}} [$flop getName]]"
        }
    }

    # A last latch on the last flop's clock, so that whatever the chain
    # feeds, the next slice chain or the top's share, is on another branch
    # without a hold race
    set name [unused_name "scan_lockup_${index}_end"]
    $tail connect [add_lockup $name $previous $previous_flop $tail_buffer]
    lappend lines "lockup $name"
    incr lockups
    lappend lines "end"
    puts "Scan chain $index: [llength $flops] flops, [dict size $groups] branches"
}
puts "Scan branches: $hops_before changes of branch before, $lockups lockup latches now"

# Buffers that placement repair put on the old scan wires, and the old
# latches' nets, are left without loads, and go.
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [has_loads $net]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver ne "" && ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            continue
        }
        if {$driver ne ""} {
            odb::dbInst_destroy $driver
            incr removed
        }
        odb::dbNet_destroy $net
        set changed 1
    }
}
puts "Scan branches: $removed buffers left without loads removed"

set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "# [$block getName] scan chains, written by flow/lib/scan_stitch.tcl after global placement"
puts $file "# and put in branch order by flow/lib/scan_branches.tcl once the clock branches stand"
puts $file "# Names are the flat instance names of the netlist, without Verilog escapes."
puts $file [join $lines "\n"]
close $file
