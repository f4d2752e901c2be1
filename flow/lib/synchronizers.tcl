# Registers of every tsu_sync: the first stage (meta_q) and the register it
# feeds, directly or through one inverter or buffer. Returns instance names.
proc synchronizer_stages {block} {
    set stages {}
    foreach inst [$block getInsts] {
        if {![regexp {(^|/)meta_q(\\?\[\d+\\?\])?\$} [$inst getName]]} {
            continue
        }
        lappend stages [$inst getName]
        set output [[$inst findITerm QN] getNet]
        if {$output eq "NULL"} {
            continue
        }
        set nets [list $output]
        foreach iterm [$output getITerms] {
            if {[regexp {^(INV|BUF)} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "D" && [$iterm isInputSignal]} {
                    lappend stages [[$iterm getInst] getName]
                }
            }
        }
    }
    return [lsort -unique $stages]
}
