# Bad input for the chain rules of scripts/check_floorplan.tcl: a lockup
# latch between two branches of one clock is bypassed. The latch is clocked
# by a clock gate and feeds a flop clocked by another gate on the same net,
# or by that net itself.
set block [ord::get_db_block]

proc gate_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc captured_by {latch} {
    set pending [list [[$latch findITerm Q] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB)} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

set latch ""
foreach inst [$block getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]]} {
        continue
    }
    set gate [gate_of [[$inst findITerm CLK] getNet]]
    set flop [captured_by $inst]
    if {$gate eq "" || $flop eq ""} {
        continue
    }
    set gate_input [[$gate findITerm CLK] getNet]
    set flop_clock [[$flop findITerm CLK] getNet]
    set flop_gate [gate_of $flop_clock]
    if {$flop_clock eq $gate_input || ($flop_gate ne "" && $flop_gate ne $gate && [[$flop_gate findITerm CLK] getNet] eq $gate_input)} {
        set latch $inst
        break
    }
}
if {$latch eq ""} {
    error "no lockup latch between two branches of one clock to bypass"
}
puts "Bypassing [$latch getName] between [$gate getName] and [$flop getName]"

set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
    }
}
[$latch findITerm D] disconnect
