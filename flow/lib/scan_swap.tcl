# Scan flop swap by odb, since the stock scan commands fail on ASAP7

source [file join [file dirname [info script]] synchronizers.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net to join the scan enables to"
}

# Both registers of every tsu_sync stay plain, so that no chain can end on a
# first stage.
set synchronizers [synchronizer_stages $block]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    if {$name in $synchronizers} {
        incr kept
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for [$master getName]"
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    # Until the chains are stitched after global placement, SI is looped back
    # to the flop's own QN. It loads the flop as a stitched neighbour will and
    # adds no pins elsewhere.
    [$scan_inst findITerm SE] connect $scan_enable
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan_loop]
        [$scan_inst findITerm QN] connect $output
    }
    [$scan_inst findITerm SI] connect $output
    incr swapped
}
puts "Scan swap: $swapped flops now SDFH, $kept synchronizer flops kept plain"
