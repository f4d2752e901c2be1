# Bad input for the chain rules of scripts/check_floorplan.tcl: the lockup
# latch of the first chain that has one is bypassed, so its D net feeds the
# next flop directly.
set latch ""
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DLL* [[$inst getMaster] getName]]} {
        set latch $inst
        break
    }
}
if {$latch eq ""} {
    error "no lockup latch to bypass"
}
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
    }
}
[$latch findITerm D] disconnect
