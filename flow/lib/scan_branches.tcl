# Scan chains restitched branch by branch, once the clock branches stand

# Stitching after global placement keeps each clock gate's flops together,
# but the ungated flops are split into branches by location only when the
# tree is prepared, and those branches cut across the placement order (with
# chains ordered by location alone, slice run 8's eight chains changed
# branch 2,284 times). Each run of flops between the chain's ends, slices
# and lockup latches now keeps its flops but takes them one branch at a
# time, in the order in which the branches first appear along it, and a
# lockup latch on the launching flop's clock joins every change of branch.
# Within a branch the placement order stays, and the latches that stitching
# put between gates, clocks and levels stay where they are.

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

proc unused_name {name} {
    set block [ord::get_db_block]
    set base $name
    set suffix 0
    while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_q] ne "NULL"} {
        set name ${base}_[incr suffix]
    }
    return $name
}

# Lockup latch on the launching flop's clock, open while it is low, beside
# the launching flop, so that its clock pin stays within that flop's leaf.
# Returns the latch's output net.
proc add_lockup {name input launch} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block $::scan_lockup_master $name]
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm D] connect $input
    [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
    [$latch findITerm Q] connect $output
    $latch setLocation {*}[inst_centre $launch]
    $latch setPlacementStatus PLACED
    return $output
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
            set title $line
            set elements {}
        }
        "flop *" - "lockup *" - "block *" {
            lappend elements $line
        }
        "end" {
            lappend chains [list $title $elements]
        }
        default {
            error "scan branches: cannot read chain file line '$line'"
        }
    }
}
if {![llength $chains]} {
    error "scan branches: no chains in $chain_file"
}

proc named_inst {line} {
    set name [lindex $line 1]
    if {![dict exists $::scan_by_name $name]} {
        error "scan branches: [lindex $line 0] $name of the chain file is not in the database"
    }
    return [dict get $::scan_by_name $name]
}
set ::scan_by_name $by_name

# The pin that takes the scan data after element position of a chain: the
# next latch's D, or at the chain's end the scan-out port or its buffer
proc scan_consumer {elements position out_port} {
    set next [lindex $elements [expr {$position + 1}]]
    if {$next eq ""} {
        set driver [net_driver [$out_port getNet]]
        if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
            return [$driver findITerm A]
        }
        return $out_port
    }
    if {[lindex $next 0] eq "lockup"} {
        return [[named_inst $next] findITerm D]
    }
    error "scan branches: a run of flops ends at '$next'"
}

# Restitching
set lines {}
set hops_before 0
set lockups 0
foreach chain $chains {
    lassign $chain title elements
    set index [lindex $title 1]
    set out_port [$block findBTerm [lindex $title 5]]
    if {$out_port eq "NULL"} {
        error "scan branches: no port [lindex $title 5]"
    }
    lappend lines $title
    set branch_count 0
    set position 0
    while {$position < [llength $elements]} {
        set line [lindex $elements $position]
        if {[lindex $line 0] ne "flop"} {
            lappend lines $line
            incr position
            continue
        }

        # A run of flops and what it feeds
        set run {}
        while {[lindex [lindex $elements $position] 0] eq "flop"} {
            lappend run [named_inst [lindex $elements $position]]
            incr position
        }
        set consumer [scan_consumer $elements [expr {$position - 1}] $out_port]

        set groups [dict create]
        set previous_branch ""
        foreach flop $run {
            set branch [scan_branch $flop]
            if {$previous_branch ne "" && $branch ne $previous_branch} {
                incr hops_before
            }
            set previous_branch $branch
            dict lappend groups $branch $flop
        }
        incr branch_count [dict size $groups]

        set previous [[[lindex $run 0] findITerm SI] getNet]
        foreach flop $run {
            [$flop findITerm SI] disconnect
        }
        set previous_flop ""
        dict for {branch members} $groups {
            foreach flop $members {
                if {$previous_flop ne "" && $flop eq [lindex $members 0]} {
                    set name [unused_name "scan_lockup_${index}_$lockups"]
                    set previous [add_lockup $name $previous $previous_flop]
                    lappend lines "lockup $name"
                    incr lockups
                }
                [$flop findITerm SI] connect $previous
                set previous [[$flop findITerm QN] getNet]
                set previous_flop $flop
                lappend lines "flop [string map {\\ {}} [$flop getName]]"
            }
        }
        $consumer disconnect
        $consumer connect $previous
    }
    lappend lines "end"
    puts "Scan chain $index: $branch_count branches"
}
puts "Scan branches: $hops_before changes of branch, $lockups lockup latches added"

# Buffers that placement repair put on the old scan wires are left without
# loads, and go, with any net left without pins.
set removed 0
set changed 1
while {$changed} {
    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [has_loads $net]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            if {![llength [$net getITerms]]} {
                odb::dbNet_destroy $net
            }
            continue
        }
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            continue
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set changed 1
    }
}
puts "Scan branches: $removed buffers left without loads removed"

set file [open $::env(SCAN_CHAIN_FILE) w]
puts $file "# [$block getName] scan chains, stitched by placement after global placement"
puts $file "# and put in branch order by flow/lib/scan_branches.tcl once the clock branches stand."
puts $file "# Names are the flat instance names of the netlist, without Verilog escapes."
puts $file [join $lines "\n"]
close $file
