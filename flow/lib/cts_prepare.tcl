# Clock tree settings and macro clock pins, ahead of clock tree synthesis

# The platform estimates clock wires at 51 ohm/um. The tree runs on M4 and
# M5, at about 20, so it is estimated as M5.
set_wire_rc -clock -layer M5

# Fences released
# Placement is done, so the fences have kept other logic out of the channels
# and the crossbar strip. The legalizer keeps every cell that is not in a
# group out of every fence, whatever its type (DPL-0036 on 151 clock buffers
# of the collars' gated clocks), and the tree, the hold buffers on the SRAM
# inputs and repair need the channels. Cells now move only a few sites.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Macro clock pins
# The tree builder puts macros on a tree of their own, clocked well before
# the registers. Their clock pins are taken off here and hung on the
# register tree afterwards, by cts_finish.tcl.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ni $clock_ports} {
            continue
        }
        lappend ::macro_clock_pins [list $iterm [$net getName]]
        $iterm disconnect
    }
}
puts "Clock tree: [llength $::macro_clock_pins] macro clock pins held back"
