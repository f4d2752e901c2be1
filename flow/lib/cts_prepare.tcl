# Clock tree settings and the branches below the root, ahead of clock tree synthesis

# The platform estimates clock wires at 51 ohm/um. The tree runs on M4 and
# M5, at about 20, so it is estimated as M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Branches
# Below the root, every branch has the same three levels: a clock gate, or a
# buffer in its place on an ungated branch, then two levels of leaf buffers.
# The builder makes only the root's tree, down to the gates and the branch
# buffers, and those stand at the middle of their sinks.
source $::env(TSU_ROOT)/flow/lib/clock_branches.tcl

# Gated branches, each gate at the middle of its sinks
set gate_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    place_at $inst [middle [sink_pins $net]]
    leaf_levels $net clock_gate_$gate_count
    incr gate_count
}

# Ungated branches
# The sinks on clk itself, SRAM clock pins among them, are split by location
# into branches of about the size of a gated one. The tree builder would put
# the SRAMs on a tree of their own, clocked well before the registers, so
# they join the leaves of the branch around them instead.
set clock_net [$block findNet clk]
set free_pins {}
foreach iterm [sink_pins $clock_net] {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend free_pins $iterm
    }
}
set branch_count [free_branches $clock_net $free_pins clock_free]
puts "Clock tree: $gate_count gated and $branch_count ungated branches"

# Scan chains in branch order, with a lockup latch at each change of branch
source $::env(TSU_ROOT)/flow/lib/scan_branches.tcl

# Tree for the root net only
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -clk_nets "clk ring_clk"]
