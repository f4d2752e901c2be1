# Bad input for the utilization check: a copy of the slice database (CASE_IN)
# whose core is a tenth shorter, written to CASE_OUT
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
$core set_yhi [expr {[$core yMax] - [$core dy] / 10}]
$block setCoreArea $core
write_db $::env(CASE_OUT)
