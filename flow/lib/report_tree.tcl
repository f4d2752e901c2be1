# Clock tree figures of TREE_ODB at one corner (TREE_CORNER), written to TREE_OUT

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(TREE_CORNER)
set tag [dict get {slow SS fast FF} $corner]
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*VT_${tag}_nldm_2*.lib*]] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $::env(TREE_ODB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]
set root_load [lindex [$root_net getITerms] 0]
set root_arrival [get_property [get_pins [[$root_load getInst] getName]/[[$root_load getMTerm] getName]] arrival_max_rise]

# Tree cells from the clock pin down
# Buffers and inverters pass the clock on, gates pass it on and are counted
# apart, and a buffer with no output is a dummy load.
set buffers [dict create]
set dummies 0
set gates 0
set pending [list $root_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                incr dummies
                continue
            }
            dict incr buffers $master
            lappend pending $output
        } elseif {[string match ICG* $master]} {
            incr gates
            lappend pending [[$inst findITerm GCLK] getNet]
        }
    }
}

# Path of a sink back to the clock pin: cells passed and whether a gate is one of them
proc sink_path {iterm root_net} {
    set levels 0
    set gated 0
    set branch -
    set net [$iterm getNet]
    while {$net ne $root_net} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set branch [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            if {[regexp {^clock_(free_[0-9]+)$} [$inst getName]]} {
                set branch [$inst getName]
            }
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock net [$net getName] is driven by $master"
        }
        incr levels
    }
    return [list $levels $gated $branch]
}

# Port registers
set port_inputs [get_ports -filter {direction == input} {prod_* cons_*}]
set port_outputs [get_ports -filter {direction == output} {prod_* cons_*}]
set port_registers {}
foreach cell [concat [get_fanout -from $port_inputs -endpoints_only -only_cells -flat] \
                     [get_fanin -to $port_outputs -startpoints_only -only_cells -flat]] {
    dict set port_registers [get_full_name $cell] 1
}

# Sinks by class
# Insertion counts from the clock pin, late arrival of the rising edge.
set classes [dict create]
set levels_seen [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        error "[get_full_name $pin] has no arrival of clk"
    }
    set insertion [expr {$arrival - $root_arrival}]
    lassign [sink_path [sta::sta_to_db_pin $pin] $root_net] levels gated branch
    set entry [list $insertion [get_full_name $pin] $branch]
    if {$ref eq "fakeram_256x128"} {
        dict lappend classes sram $entry
        dict incr levels_seen "sram $levels"
        continue
    }
    dict lappend classes registers $entry
    dict incr levels_seen "registers $levels"
    if {[dict exists $port_registers [get_full_name $cell]]} {
        dict lappend classes port $entry
    } elseif {$gated} {
        dict lappend classes gated $entry
    } else {
        dict lappend classes free $entry
    }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "lib_pin_name == CLK"] {
    dict lappend classes gate_pins [list [expr {[get_property $pin arrival_max_rise] - $root_arrival}] [get_full_name $pin]]
}

set lines {}
lappend lines "tree $corner clock_pin_arrival [format %.1f $root_arrival]"
foreach class {registers free gated port sram gate_pins} {
    if {![dict exists $classes $class]} {
        error "no $class sinks on clk"
    }
    set sorted [lsort -real -index 0 [dict get $classes $class]]
    set sum 0.0
    foreach entry $sorted {
        set sum [expr {$sum + [lindex $entry 0]}]
    }
    lappend lines [format "insertion %s %s %d %.1f %.1f %.1f %s %s" $corner $class [llength $sorted] \
        [lindex $sorted 0 0] [expr {$sum / [llength $sorted]}] [lindex $sorted end 0] [lindex $sorted 0 1] [lindex $sorted end 1]]
}
set all [lsort -real -index 0 [concat [dict get $classes registers] [dict get $classes sram]]]
lappend lines [format "skew %s registers_and_sram %.1f" $corner [expr {[lindex $all end 0] - [lindex $all 0 0]}]]
foreach key [lsort [dict keys $levels_seen]] {
    lappend lines "levels $corner $key [dict get $levels_seen $key]"
}
dict for {master count} $buffers {
    lappend lines "buffers $master $count"
}
lappend lines "buffers total [tcl::mathop::+ 0 {*}[dict values $buffers]] dummy_loads $dummies gates $gates"
set hold 0
foreach inst [$block getInsts] {
    if {[string match hold* [lindex [split [$inst getName] /] end]]} {
        incr hold
    }
}
lappend lines "hold_buffers $hold"
lappend lines [format "slack %s setup %.1f hold %.1f" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

# Every sink, for a closer look
if {[info exists ::env(TREE_SINKS)]} {
    set sinks [open $::env(TREE_SINKS) w]
    dict for {class entries} $classes {
        foreach entry $entries {
            puts $sinks "$class [format %.1f [lindex $entry 0]] [lrange $entry 1 end]"
        }
    }
    close $sinks
}

set out [open $::env(TREE_OUT) w]
foreach line $lines {
    puts $line
    puts $out $line
}
close $out
