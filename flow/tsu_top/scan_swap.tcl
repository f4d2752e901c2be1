# Scan flop swap for tsu_top, by odb as in the slice

source $::env(TSU_ROOT)/flow/lib/synchronizers.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net to join the scan enables to"
}

# Kept plain
# Both registers of every tsu_sync, and every TCK register, since the TAP is
# not scanned and holds test_mode through the test.
set kept_names [lmap name [synchronizer_stages $block] {string map {\\ {}} $name}]
set tck_registers [all_registers -clock tck -cells]
if {![llength $tck_registers]} {
    error "no registers found on tck, so the TAP cannot be told apart"
}
foreach cell $tck_registers {
    lappend kept_names [string map {\\ {}} [get_full_name $cell]]
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    if {[string map {\\ {}} $name] in $kept_names} {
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
    # SI loops back to the flop's own QN until the stitching after global
    # placement, so it loads the flop as a neighbour will.
    [$scan_inst findITerm SE] connect $scan_enable
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_scan_loop]
        [$scan_inst findITerm QN] connect $output
    }
    [$scan_inst findITerm SI] connect $output
    incr swapped
}
puts "Scan swap: $swapped flops now SDFH, $kept synchronizer and TCK flops kept plain"
