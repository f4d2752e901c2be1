# Cell count of COUNT_IN, a database or a netlist, written to COUNT_OUT

set masters {}
if {[file extension $::env(COUNT_IN)] eq ".v"} {
    set platform $::env(FLOW_HOME)/platforms/asap7/lef
    foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                     asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef] {
        read_lef $platform/$lef
    }
    set netlist [open $::env(COUNT_IN)]
    foreach line [split [read $netlist] "\n"] {
        if {[regexp {^\s+(\\?\S+)\s+(\\?\S+)\s*\(\s*$} $line -> cell name] && $cell ni {module input output wire}} {
            lappend masters $cell
        }
    }
    close $netlist
    set design [file rootname [file tail $::env(COUNT_IN)]]
} else {
    read_db $::env(COUNT_IN)
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        lappend masters [[$inst getMaster] getName]
    }
    set design [$block getName]
}

# Macros, black boxes, taps and fill are counted apart from the logic
# cells, over which the Vt shares are taken.
set db [ord::get_db]
set total 0
set macros 0
set taps 0
set sequential 0
set buffers 0
set area 0.0
array set by_vt {L 0 R 0 SL 0}
foreach name $masters {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        # A hierarchical module or a black box such as tsu_slice at the top
        if {![string match *_ASAP7_75t_* $name]} {
            continue
        }
        error "no LEF master for $name"
    }
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr taps
        continue
    }
    incr total
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    if {[regexp {^(DFF|SDF|DLL|DHL|ICG)} $name]} {
        incr sequential
    }
    if {[regexp {^(BUF|INV|HB)} $name]} {
        incr buffers
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
        incr by_vt($vt)
    }
}
set dbu [[$db getTech] getDbUnitsPerMicron]
set lines [list \
    "design $design" \
    "input $::env(COUNT_IN)" \
    "cells $total" \
    "sequential $sequential" \
    "buffers_and_inverters $buffers" \
    [format "cell_area_um2 %.1f" [expr {$area / $dbu / $dbu}]] \
    "macros $macros" \
    "taps $taps" \
    [format "slvt_pct %.1f" [expr {100.0 * $by_vt(SL) / max($total, 1)}]] \
    [format "lvt_pct %.1f" [expr {100.0 * $by_vt(L) / max($total, 1)}]] \
    [format "rvt_pct %.1f" [expr {100.0 * $by_vt(R) / max($total, 1)}]]]
set out [open $::env(COUNT_OUT) w]
foreach line $lines {
    puts $line
    puts $out $line
}
close $out
