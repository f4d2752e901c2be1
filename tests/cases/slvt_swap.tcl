# Bad input for the SLVT check: a copy of the slice database (CASE_IN) with
# two of every five logic cells swapped to their SLVT twins, written to CASE_OUT
read_db $::env(CASE_IN)
set db [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.*)_(L|R)$} [$master getName] -> stem] || [$master getType] ne "CORE"} {
        continue
    }
    incr count
    set twin [$db findMaster ${stem}_SL]
    if {$count % 5 < 2 && $twin ne "NULL"} {
        $inst swapMaster $twin
    }
}
write_db $::env(CASE_OUT)
