# Scan chain table for the shift simulation, from both levels' chain files

if {[llength $argv] != 3 && [llength $argv] != 5} {
    puts stderr "usage: scan_chains.tcl SLICE_CHAINS TOP_CHAINS TABLE ?SLICE_NETLIST TOP_NETLIST?"
    exit 2
}
lassign $argv slice_file top_file table_file slice_netlist top_netlist

proc fail {message} {
    puts "SCAN CHAINS FAIL: $message"
    exit 1
}

# One chain file as a dict: index -> {in out items}, items {kind name ?chain?}
proc read_chains {path allow_blocks} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set handle [open $path r]
    set chains [dict create]
    set current ""
    set last_index -1
    set number 0
    while {[gets $handle line] >= 0} {
        incr number
        set text [string trim [lindex [split $line #] 0]]
        if {$text eq ""} {
            continue
        }
        set fields [regexp -all -inline {\S+} $text]
        set where "$path:$number"
        switch -- [lindex $fields 0] {
            chain {
                if {$current ne ""} {
                    fail "$where: chain $current has no end"
                }
                if {[llength $fields] != 6 || [lindex $fields 2] ne "in" || [lindex $fields 4] ne "out"
                    || ![string is digit -strict [lindex $fields 1]]} {
                    fail "$where: cannot parse '$text'"
                }
                set current [lindex $fields 1]
                if {$current <= $last_index} {
                    fail "$where: chain $current is out of index order"
                }
                set last_index $current
                dict set chains $current [list [lindex $fields 3] [lindex $fields 5] {}]
            }
            flop -
            lockup {
                if {$current eq "" || [llength $fields] != 2} {
                    fail "$where: cannot parse '$text'"
                }
                set entry [dict get $chains $current]
                lset entry 2 end+1 [list [lindex $fields 0] [lindex $fields 1]]
                dict set chains $current $entry
            }
            block {
                if {!$allow_blocks || $current eq "" || [llength $fields] != 3
                    || ![string is digit -strict [lindex $fields 2]]} {
                    fail "$where: cannot parse '$text'"
                }
                set entry [dict get $chains $current]
                lset entry 2 end+1 [list block [lindex $fields 1] [lindex $fields 2]]
                dict set chains $current $entry
            }
            end {
                if {$current eq "" || [llength $fields] != 1} {
                    fail "$where: cannot parse '$text'"
                }
                set current ""
            }
            default {
                fail "$where: cannot parse '$text'"
            }
        }
    }
    close $handle
    if {$current ne ""} {
        fail "$path: chain $current has no end"
    }
    if {[dict size $chains] == 0} {
        fail "$path: no chains"
    }
    return $chains
}

# Bit of a port name such as scan_in[3]
proc port_bit {name bus where} {
    if {![regexp "^${bus}\\\[(\\d+)\\\]\$" $name -> bit]} {
        fail "$where: port $name is not a bit of $bus"
    }
    return $bit
}

# Instance name -> cell of a flat or hierarchical netlist, escapes removed
proc read_instances {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
    }
    set handle [open $path r]
    set cells [dict create]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> cell name]} {
            if {$cell in {module input output inout wire reg assign}} {
                continue
            }
            dict set cells [string trimleft $name \\] $cell
        }
    }
    close $handle
    return $cells
}

set slice_chains [read_chains $slice_file 0]
set top_chains [read_chains $top_file 1]

# Slice chains
set slice_length [dict create]
set listed [dict create]
dict for {index entry} $slice_chains {
    lassign $entry in_port out_port items
    port_bit $in_port scan_in "$slice_file chain $index"
    port_bit $out_port scan_out "$slice_file chain $index"
    set flops 0
    foreach item $items {
        lassign $item kind name
        if {[dict exists $listed slice,$name]} {
            fail "$slice_file: $name is listed twice"
        }
        dict set listed slice,$name $kind
        if {$kind eq "flop"} {
            incr flops
        }
    }
    dict set slice_length $index $flops
}

# Unit chains
# Every flop inverts (SDFH drives QN) and no stitching inverter is written, so
# the parity is the shift length modulo two.
set table {}
set in_bits {}
set out_bits {}
set blocks_used [dict create]
dict for {index entry} $top_chains {
    lassign $entry in_port out_port items
    set in_bit [port_bit $in_port scan_in "$top_file chain $index"]
    set out_bit [port_bit $out_port scan_out "$top_file chain $index"]
    if {$in_bit in $in_bits || $out_bit in $out_bits} {
        fail "$top_file chain $index: port used by another chain"
    }
    lappend in_bits $in_bit
    lappend out_bits $out_bit
    set length 0
    set flops 0
    set lockups 0
    set blocks 0
    foreach item $items {
        lassign $item kind name slice_chain
        switch -- $kind {
            flop {
                incr flops
                incr length
            }
            lockup {
                incr lockups
            }
            block {
                if {![dict exists $slice_length $slice_chain]} {
                    fail "$top_file chain $index: $name has no chain $slice_chain"
                }
                if {[dict exists $blocks_used $name,$slice_chain]} {
                    fail "$top_file chain $index: $name chain $slice_chain is used twice"
                }
                dict set blocks_used $name,$slice_chain 1
                incr blocks
                incr length [dict get $slice_length $slice_chain]
            }
        }
        if {$kind ne "block"} {
            if {[dict exists $listed top,$name]} {
                fail "$top_file: $name is listed twice"
            }
            dict set listed top,$name $kind
        }
    }
    if {$length == 0} {
        fail "$top_file chain $index: no flops"
    }
    lappend table [list $in_bit $out_bit $length [expr {$length % 2}]]
    puts [format "chain %2d  scan_in\[%d\] to scan_out\[%d\]  length %5d  parity %d  (%d own flops, %d slice chains, %d lockups)" \
        $index $in_bit $out_bit $length [expr {$length % 2}] $flops $blocks $lockups]
}

# Chain lengths against each other
set lengths [lmap row $table {lindex $row 2}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts [format "unit chains: %d, lengths %d to %d (spread %.2f%% of the longest)" \
    [llength $table] $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]

# Names against the netlists
if {$slice_netlist ne ""} {
    set unplaced 0
    foreach {level path} [list slice $slice_netlist top $top_netlist] {
        set cells [read_instances $path]
        set instances($level) $cells
        set in_chains 0
        dict for {key kind} $listed {
            lassign [split $key ,] key_level name
            if {$key_level ne $level} {
                continue
            }
            if {![dict exists $cells $name]} {
                fail "$path has no instance $name"
            }
            set cell [dict get $cells $name]
            set pattern [expr {$kind eq "flop" ? "SDF*" : "DLL*"}]
            if {![string match $pattern $cell]} {
                fail "$name is a $cell in $path, not a $kind"
            }
            incr in_chains
        }
        set scan_flops 0
        dict for {name cell} $cells {
            if {[string match SDF* $cell]} {
                incr scan_flops
                if {![dict exists $listed $level,$name]} {
                    incr unplaced
                }
            }
        }
        puts "$level netlist: $scan_flops scan flops, $in_chains chain cells found"
    }
    dict for {key value} $blocks_used {
        set slice [lindex [split $key ,] 0]
        if {![dict exists $instances(top) $slice] || [dict get $instances(top) $slice] ne "tsu_slice"} {
            fail "$top_netlist has no tsu_slice instance $slice"
        }
    }
    if {$unplaced > 0} {
        puts "note: $unplaced scan flops are in no chain"
    }
}

# Table, one line per unit chain: scan_in bit, scan_out bit, length, parity
set handle [open $table_file w]
foreach row $table {
    puts $handle [join $row " "]
}
close $handle
