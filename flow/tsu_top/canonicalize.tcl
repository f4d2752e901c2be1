# The slices are black boxes whose instances carry their default
# SLOTS_PER_RING. The timer's netlist reader cannot parse a parameter on a
# cell, so it is dropped here.
setparam -unset SLOTS_PER_RING t:tsu_slice
