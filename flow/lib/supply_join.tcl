# Copy of JOIN_IN with every cell on the supply nets, written to JOIN_OUT

read_db $::env(JOIN_IN)
source [file join [file dirname [info script]] supply_connect.tcl]
write_db $::env(JOIN_OUT)
