# Synchronous resets as the last gate in front of each flop

# ABC would merge a reset into the next-state logic. That is exact in two
# values, but the merged cone can hold an X through reset in a four-state
# simulation. Each reset found here becomes a NOR2 (clear) or NAND2 (set)
# cell per bit, which ABC leaves alone. The resets of an array are only
# found if the array is read as registers (--no-implicit-memories), since
# they are memory write ports otherwise.
setattr -set tsu_array 1 c:\$driver\$*\] %co:+\[Q\] w:* %i
opt_expr
opt_clean
opt_dff -nodffe
techmap -map [file dirname [info script]]/reset_gates.v t:\$sdff
select -assert-none t:\$sdff*

# Array flops named after the array
# Read as registers, an array that drives a port directly would lose its
# name to the port (ring_base for base_q) in the flow's opt_clean -purge
# after this hook. Its flops are split to single bits here and named while
# the array's wire still drives them, so they keep the names that the
# sign-off crossings use.
simplemap a:tsu_array %ci1:+\[Q\] t:\$dff t:\$adff %u %i
yosys rename -wire a:tsu_array %ci1:+\[Q\] t:\$_DFF_* %i
setattr -unset tsu_array a:tsu_array
