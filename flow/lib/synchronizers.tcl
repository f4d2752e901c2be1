# Registers of every tsu_sync: the first stage (meta_q) and the register it
# feeds, directly or through inverters and buffers. Returns instance names.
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
        # Timing-driven placement can put a buffer ahead of the inverter
        set nets [list $output]
        set level [list $output]
        for {set depth 0} {$depth < 4 && [llength $level]} {incr depth} {
            set next {}
            foreach net $level {
                foreach iterm [$net getITerms] {
                    if {[regexp {^(INV|BUF)} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
                        set driven [[[$iterm getInst] findITerm Y] getNet]
                        if {$driven ne "NULL"} {
                            lappend next $driven
                        }
                    }
                }
            }
            lappend nets {*}$next
            set level $next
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
