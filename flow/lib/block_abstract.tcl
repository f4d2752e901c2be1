# Abstract LEF of a routed block (VIEW_ODB to VIEW_LEF), with its reserved
# routing bands left open
# The bands stand in the database as routing obstructions, which keep the
# block's own wires out. They are removed before the abstract is written,
# so that the level above may route through them.

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts [format "Reserved band on %s, y %.3f to %.3f um, left open" [[$box getTechLayer] getName] \
        [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    odb::dbObstruction_destroy $obstruction
}
# The default bloat merges the wires next to a pin into one wide obstruction
# a spacing from it, and the top's router could not keep clear of it (439 M5
# spacing faults at the spine-edge pins of top run G), so the wires are
# written as they are.
write_abstract_lef -bloat_factor 0 $::env(VIEW_LEF)

# Obstructions over pins
# A wire that ends on an edge pin runs a few nm into the pin shape, and the
# abstract keeps that wire as an obstruction over the pin. The top's router
# then found no access point on cons_rd_data[164] (DRT-0073), and still
# none with the obstruction ending one spacing short of the pin. Each
# obstruction is cut back from every pin on its layer by four spacings along
# the pin and one across it. Neighbouring edge pins stand at least 72 nm
# apart, so what is cut away is wire of the pin's own net.
set tech [ord::get_db_tech]
set handle [open $::env(VIEW_LEF)]
set lines [split [read $handle] "\n"]
close $handle

set pins {}
set layer ""
set in_pin 0
foreach line $lines {
    if {[regexp {^\s*PIN\s} $line]} {
        set in_pin 1
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set in_pin 0
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_pin && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
        set spacing [expr {[[$tech findLayer $layer] getSpacing] / 1000.0}]
        set along [expr {4 * $spacing}]
        if {$x2 - $x1 < $y2 - $y1} {
            dict lappend pins $layer [list [expr {$x1 - $spacing}] [expr {$y1 - $along}] [expr {$x2 + $spacing}] [expr {$y2 + $along}]]
        } else {
            dict lappend pins $layer [list [expr {$x1 - $along}] [expr {$y1 - $spacing}] [expr {$x2 + $along}] [expr {$y2 + $spacing}]]
        }
    }
}

# Pieces of a rectangle outside a keep-out, at most four
proc subtract {rect keepout} {
    lassign $rect x1 y1 x2 y2
    lassign $keepout k1 l1 k2 l2
    if {$k1 >= $x2 || $k2 <= $x1 || $l1 >= $y2 || $l2 <= $y1} {
        return [list $rect]
    }
    set pieces {}
    if {$l1 > $y1} {
        lappend pieces [list $x1 $y1 $x2 $l1]
    }
    if {$l2 < $y2} {
        lappend pieces [list $x1 $l2 $x2 $y2]
    }
    set bottom [expr {max($y1, $l1)}]
    set top [expr {min($y2, $l2)}]
    if {$k1 > $x1} {
        lappend pieces [list $x1 $bottom $k1 $top]
    }
    if {$k2 < $x2} {
        lappend pieces [list $k2 $bottom $x2 $top]
    }
    return $pieces
}

set output {}
set in_obs 0
set cut 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_obs && [dict exists $pins $layer] && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x1 y1 x2 y2]} {
        set pieces [list [list $x1 $y1 $x2 $y2]]
        foreach keepout [dict get $pins $layer] {
            set remaining {}
            foreach piece $pieces {
                lappend remaining {*}[subtract $piece $keepout]
            }
            set pieces $remaining
        }
        if {[llength $pieces] != 1 || [lindex $pieces 0] ne [list $x1 $y1 $x2 $y2]} {
            incr cut
            foreach piece $pieces {
                lassign $piece a b c d
                if {$c - $a > 0.0005 && $d - $b > 0.0005} {
                    lappend output [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $a $b $c $d]
                }
            }
            continue
        }
    }
    lappend output $line
}
set handle [open $::env(VIEW_LEF) w]
puts -nonewline $handle [join $output "\n"]
close $handle
puts "Abstract: $cut obstructions cut back from pins"
