# Abstract LEF of a routed block (VIEW_ODB to VIEW_LEF), with its reserved
# routing bands left open
# The bands stand in the database as routing obstructions, which keep the
# block's own wires out. They are removed before the abstract is written,
# so that the level above may route through them.

read_db $::env(VIEW_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bands {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    # Only obstructions across the whole die are bands. The M5 strips at the
    # SRAM pin edges stay in the abstract as obstructions.
    if {[$box xMin] > [$die xMin] || [$box xMax] < [$die xMax]} {
        continue
    }
    set layer_name [[$box getTechLayer] getName]
    puts [format "Reserved band on %s, y %.3f to %.3f um, left open" $layer_name \
        [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
    dict lappend bands $layer_name [list [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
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
puts "Abstract: $cut obstructions cut back from pins"

# Interior obstructions merged
# The level above routes only at the edges and over the open bands, but its
# router reads every one of the two million wire and cell shapes (top run I
# reached 20% of its first pass in 35 minutes). Shapes that lie wholly more
# than 2 um inside the outline are replaced by one obstruction a routing
# layer. On the strap layer it leaves the supply pins and the bands open,
# a spacing away, so that the straps above can still drop vias onto them.
set margin 2.0
set die [$block getDieArea]
set width [expr {[$die dx] / 1000.0}]
set height [expr {[$die dy] / 1000.0}]
set inner [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
set supply {}
set layer ""
set in_pin 0
set pin_name ""
foreach line $output {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin_name]} {
        set in_pin 1
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
        set in_pin 0
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    } elseif {$in_pin && $pin_name in {VDD VSS} && [regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
        dict lappend supply $layer [list $y1 $y2]
    }
}
set routing {}
foreach tech_layer [$tech getLayers] {
    if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] <= 6} {
        lappend routing [$tech_layer getName]
    }
}

# Cuts at the edges
# The abstract has no cut layers, so the level above could not see the vias
# where the block's wires reach an edge pin, and put a V4 of its own 33 nm
# from one of them (two V4 spacing markers in top run X). Every cut within
# the margin of the outline goes into the abstract as it stands.
set dbu [$block getDbUnitsPerMicron]
set edge_cuts [dict create]
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $path_itr begin $wire
    while {[$path_itr getNextPath $path]} {
        while {[$path_itr getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {![$shape isVia]} {
                continue
            }
            lassign [$shape getViaXY] x y
            set x [expr {double($x) / $dbu}]
            set y [expr {double($y) / $dbu}]
            if {$x > [lindex $inner 0] && $y > [lindex $inner 1] && $x < [lindex $inner 2] && $y < [lindex $inner 3]} {
                continue
            }
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    dict lappend edge_cuts [$layer getName] [format "      RECT %.3f %.3f %.3f %.3f ;" \
                        [expr {$x + [$box xMin] / double($dbu)}] [expr {$y + [$box yMin] / double($dbu)}] \
                        [expr {$x + [$box xMax] / double($dbu)}] [expr {$y + [$box yMax] / double($dbu)}]]
                }
            }
        }
    }
}
dict for {name rects} $edge_cuts {
    puts "Abstract: [llength $rects] $name cuts at the edges"
}

set merged {}
set in_obs 0
set dropped 0
foreach line $output {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        # One obstruction a routing layer, cut where pins or bands run
        foreach name $routing {
            set open {}
            if {[dict exists $supply $name]} {
                set spacing [expr {[[$tech findLayer $name] getSpacing] / 1000.0}]
                foreach span [dict get $supply $name] {
                    lappend open [list [expr {[lindex $span 0] - $spacing}] [expr {[lindex $span 1] + $spacing}]]
                }
            }
            if {[dict exists $bands $name]} {
                lappend open {*}[dict get $bands $name]
            }
            set bottom [lindex $inner 1]
            lappend merged "    LAYER $name ;"
            foreach span [lsort -real -index 0 $open] {
                lassign $span low high
                if {$low > $bottom} {
                    lappend merged [format "      RECT %.3f %.3f %.3f %.3f ;" [lindex $inner 0] $bottom [lindex $inner 2] \
                        [expr {min($low, [lindex $inner 3])}]]
                }
                set bottom [expr {max($bottom, $high)}]
            }
            if {$bottom < [lindex $inner 3]} {
                lappend merged [format "      RECT %.3f %.3f %.3f %.3f ;" [lindex $inner 0] $bottom [lindex $inner 2] [lindex $inner 3]]
            }
        }
        dict for {name rects} $edge_cuts {
            lappend merged "    LAYER $name ;" {*}$rects
        }
        set in_obs 0
    } elseif {$in_obs && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
        if {$x1 >= [lindex $inner 0] && $y1 >= [lindex $inner 1] && $x2 <= [lindex $inner 2] && $y2 <= [lindex $inner 3]} {
            incr dropped
            continue
        }
    }
    lappend merged $line
}

# Layers whose shapes all went
set kept {}
set pending ""
foreach line $merged {
    if {[regexp {^\s*LAYER\s} $line]} {
        set pending $line
        continue
    }
    if {$pending ne ""} {
        if {![regexp {^\s*END\s*$} $line]} {
            lappend kept $pending
        }
        set pending ""
    }
    lappend kept $line
}
set handle [open $::env(VIEW_LEF) w]
puts -nonewline $handle [join $kept "\n"]
close $handle
puts "Abstract: $dropped interior obstructions merged into one a routing layer"
