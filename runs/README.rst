Runs
====

Each row is a run that decided something. Placed slack is at SS with 5%
derates, 33 ps setup uncertainty and ideal clocks; overflow is the global
router's estimate on the placed database. Hold, DRC and routed figures start
with the clock tree and routing stages.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - slice synthesis A to C, 16 slots per ring
     - synthesis
     -
     -
     -
     -
     -
     - 7,042.9 to 8,092.0
     - synthesis_slots_per_ring.rst
   * - slice synthesis D, 8 slots per ring
     - synthesis
     -
     -
     -
     -
     -
     - 5,638.2
     - synthesis_slots_per_ring.rst
   * - slice placement 1, 16 slots, 196 x 185 um core
     - detailed placement
     - -193
     - not kept
     - not run
     - not kept
     - not run
     - not kept
     - slice_placement.rst
   * - slice placement, crossbars without a fence
     - global route estimate
     - not kept
     - not kept
     - not run
     - 24,480
     - not run
     - not kept
     - slice_placement.rst
   * - slice placement, 8 slots, 196.0 x 171.7 um core
     - detailed placement
     - +5.2
     - 0
     - not run
     - 215
     - not run
     - 6,001.8
     - slice_placement.rst
   * - slice route 1, 196.0 x 171.7 um core
     - global route, stopped
     - -76.6 after the tree
     - not kept
     - 3,317 hold buffers
     - about 1,260 gcells
     - not run
     - not kept
     - slice_route.rst
   * - slice route 2, 240.0 x 140.1 um core
     - global route, stopped
     - +0.4 after the tree
     - not kept
     - 865 hold buffers
     - 1,222 gcells
     - not run
     - not kept
     - slice_route.rst
   * - slice route 3, router margin 10% on M3 to M6
     - detailed route, 6 passes
     - +2.0 after global route
     - 0
     - 5,208 hold buffers, hold met
     - 0
     - 4,870 after 6 passes
     - 6,780 after the tree
     - slice_route.rst
   * - top A, first slice outline, estimated slice views
     - detailed route
     - -173.9 at global route
     - -10.1
     - met, +10.0
     - 0
     - 0
     - not kept
     - top_flow.rst
   * - top C, present outline, estimated slice views
     - detailed route
     - -246.9 at global route
     - -9.6
     - met, +9.5
     - 0
     - 0
     - not kept
     - top_flow.rst
   * - slice route 4, density 0.45, 80-row strip
     - GDS
     - -22.2 routed (-10.4 after global route)
     - -0.126
     - -5.0 at FF, 2,127 hold buffers
     - 0
     - 13 after 20 passes
     - 6,941 after global route
     - slice_route.rst
   * - top D, views from slice run 4's clock-tree database
     - GDS
     - -134.5 after the tree
     - not kept
     - +10.0 after the tree
     - 0
     - 0
     - not kept
     - top_flow.rst
   * - slice run 4, full signoff run
     - sign-off
     - -22.2 at SS (func)
     - -0.126
     - -5.0 at FF; -191.1 in shift, -5.0 with the shift exception
     - 0
     - 13 router violations; DRC deck 0 on 75 of 375 windows
     - 6,941
     - slice_eco.rst
   * - top D, full signoff run on the views of routed slice run 4
     - sign-off
     - -186.7 at SS (func)
     - -10.6
     - -26.5 at SS, output hold -10.2
     - 0
     - 0 router violations; 15 shorts and 1,790 DRC markers against the slices in the GDS
     - not kept
     - top_flow.rst
   * - slice ECO, attempts 1 to 7
     - detailed route, 10 passes (attempt 6), killed for memory
     - +4.3 before routing
     - 0 before routing
     - 13.1 at SS, -14.0 at FF before routing (unextracted nets)
     -
     - 16 after 10 passes
     -
     - slice_eco.rst
   * - slice ECO, attempt 8
     - GDS
     - -265.4 routed (flow's report)
     - -0.545
     - -22.3 at SS, -18.5 at FF
     -
     - 2 router violations
     - not kept
     - slice_eco.rst
   * - top E, views of routed slice run 4
     - global route, stopped (DRT-0073)
     -
     -
     -
     -
     -
     -
     - top_flow.rst
   * - top F, obstructions cut back one spacing
     - global route, stopped (DRT-0073)
     -
     -
     -
     -
     -
     -
     - top_flow.rst
   * - top G, obstructions cut back four spacings
     - detailed route, 9 passes, stopped
     - -116.5 after the tree
     - not kept
     - +10.0 after the tree
     - 0
     - 439 router violations, not converging
     - not kept
     - top_flow.rst
   * - slice ECO, attempt 9 (flow's cell list, no chain merge)
     - detailed route, not finished
     - +4.3 before routing
     - 0 before routing
     - 16.2 at SS, 10.0 at FF before routing
     -
     - 1 after about 20 passes in its first run (killed for memory); 36 after about 16 passes in its second
     -
     - slice_eco.rst
   * - top H, unbloated abstract of routed slice run 4, new grid
     - detailed route, first pass, not finished
     - -141.8 after the tree
     - not kept
     - +10.0 after the tree
     - 0
     - 1,562 at 30% of the first pass
     - not kept
     - top_flow.rst
   * - top, unbuffered ports (trial on run H's views)
     - global route, stopped (RSZ-0060)
     - -228.9
     - -21.4
     - -14.7 (cons_wake)
     - 0
     -
     - not kept
     - top_flow.rst
   * - slice ECO, attempt 10 (attempt 9's script)
     - GDS, full signoff run
     - -19.3
     - -0.062
     - -19.0 at SS, -27.5 at FF
     -
     - 1 router violation
     - 6,980.8
     - slice_eco.rst
   * - top I, views of slice run 4, stitching fix
     - detailed route, first pass, stopped
     - -213.5 after global route
     - -16.0
     - +10.0
     - 0
     - 1,535 at 20% of the first pass
     - not kept
     - top_flow.rst
   * - top J, views of slice ECO attempt 10, merged abstract
     - detailed route, first pass, cut off when the machine stopped
     - -195.6 after global route
     -
     -
     - 0
     - 4,692 at 70% of the first pass
     - not kept
     - top_flow.rst
   * - slice 5, M5 at 2.7 um with row-end pairs, repair margins
     - detailed route, seventh pass, stopped (the first try killed in its second)
     - +12.5 after global route
     - 0
     - +5.2 at FF
     - 0
     - 44,884 after the first pass, 1,250 after six
     - 6,091.4 placed
     - slice_route.rst
   * - slice 6, run 5 with one site of padding on every cell
     - detailed route, tenth pass, stopped
     - +20.0 after global route
     - 0
     - met at global route
     - 0
     - 44,769 after the first pass, 1,084 after nine
     - not kept
     - slice_route.rst
   * - top K, estimated views of slice run 5's first tree
     - global route
     - -188.5
     - -15.6
     - +10.0
     - 0
     -
     - not kept
     - top_flow.rst
   * - top L, estimated views of slice run 7's tree
     - global route
     - -153.3 (engine inputs; prod_credit_ready -5.7)
     - -13.2
     - +9.3 at SS
     - 0
     -
     - not kept
     - top_flow.rst
   * - slice 7, crossbar strip of 60 rows, credit return region
     - detailed route, seventh pass, stopped
     - +20.0 after global route
     - 0
     - +10.0 with margin at global route
     - 0
     - 48,711 after the first pass, 2,634 after six
     - 6,236.9 placed
     - slice_route.rst
   * - slice 8, fences released before legalization
     - detailed route, fifteenth pass, stopped
     - +12.1 after global route
     - 0
     - +9.1 after the tree
     - 0
     - 42,130 after the first pass, 978 after six, 93 after fourteen
     - 6,236.9 placed
     - slice_route.rst
   * - top M, the top's registers on copies of the slice tree
     - global route
     - -6.0 (rst_n bound); engine inputs +0.3
     - -0.01
     - -9.1 at FF
     - 0
     -
     - not kept
     - top_flow.rst
   * - top N, run M with a four-stage H-tree kept from repair
     - global route
     - -18.2 (ring_rst_n bound); engine inputs +0.05
     - -0.04
     - +10.0 at FF
     - 0
     -
     - not kept
     - top_flow.rst
   * - top O, run N with fixed reset trunks
     - global route
     - -91.3 (ring_rst_n bound)
     - -0.32
     - -9.2 (flow's repair log)
     - 0
     -
     - not kept
     - top_flow.rst
   * - top P, run N with copies sized at SS and FF
     - clock tree; global route stopped
     - +0.1 after the tree
     -
     - +4.9 after the tree
     -
     -
     - not kept
     - top_flow.rst
   * - top Q, run N detail-routed on the clock-tree abstract
     - detailed route, stopped in the second pass
     - as run N
     -
     -
     - 0
     - 7,662 after the first pass
     - not kept
     - top_flow.rst
   * - slice, clock tree stage with chains by branch (run 8's placement)
     - clock tree
     - +19.9
     -
     - +9.6, 4,837 hold buffers
     -
     -
     - not kept
     - slice_route.rst
   * - top R, chains by branch, functional slice views
     - global route
     - -7.1 (engine input)
     - -0.01
     - +10.1 at FF
     - 0
     -
     - not kept
     - top_flow.rst
   * - slice 9, run 8 routed to the router's cap
     - GDS, sign-off checks in groups
     - -6.5 (two clock gate enables)
     - -0.01
     - -8.1 at FF (removal in shift), other hold met
     - 0
     - 4 router violations
     - 6,799.4
     - slice_route.rst
   * - top S, the routed slice's abstract (slice run 9)
     - clock tree; global route stopped on overflow
     - +128.1 on engine inputs before repair
     -
     - -56.6 at FF before repair, 12,443 hold buffers
     - 14,825 (14,801 on M6)
     -
     - not kept
     - top_flow.rst
   * - slice 10, chains by branch, 40 um leaves, reset pins timed for repair
     - global route
     - +20.2
     - 0.00
     - repaired to 10 ps at the tree and global route, 5,351 + 259 delay cells
     - 0
     -
     - 6,240.2 placed
     - slice_route.rst
   * - top T, run S's placement with two buffers ahead of each copy
     - clock tree; global route stopped on overflow
     - +3.2 after the tree
     -
     - +10.0, 9,233 hold buffers
     - 14,766 (14,738 on M6)
     -
     - not kept
     - top_flow.rst
   * - slice 11, copy register in the ring stage, chains stitched by clock gate
     - GDS, sign-off checks in groups
     - -15.8 (four clock gate enables); -109.9 at scan_out[7]
     - -0.19
     - -3.9 at FF (SRAM write data)
     - 0
     - 23 router violations, 3 LVS shorts
     - 6,747.9
     - slice_route.rst
   * - ECO on slice 11
     - GDS, full sign-off run (open: routing, LVS, slack, electrical)
     - -26.9 (read port heads); -109.9 at scan_out[7]
     - -0.30
     - met
     - 0
     - 7 router violations, 2 LVS shorts
     - 6,759.0
     - slice_eco.rst
   * - top U, slice 11's tree database views (estimate)
     - global route
     - -1.6 (one engine input)
     - -0.002
     - +10.0 at FF, 8,524 + 180 delay cells
     - 0
     -
     - not kept
     - top_flow.rst
   * - top V, routed slice 11's abstract
     - global route (stopped there)
     - +110.2 on engine inputs before repair
     -
     - -36.9 at FF before repair, 8,382 hold buffers
     - 0 after the router's extra iterations
     -
     - not kept
     - top_flow.rst
   * - top W, as V with the slice's spine-edge M6 taken out of the abstract
     - global route (stopped there)
     - +109.0 on engine inputs before repair
     -
     - -36.1 at FF before repair, 8,473 hold buffers
     - 0
     -
     - not kept
     - top_flow.rst
   * - top X, views of slice 11's ECO
     - GDS, full signoff run (open: IR, DRC, slack, clocks, levels)
     - -10.7 (7 engine inputs)
     - -0.042
     - +2.8 at FF in the functional modes; -77.4 removal and -13.2 hold of ring_rst_n in shift
     - 0 (M5 kept whole at global route)
     - 0 router violations, 2 V4 spacing markers
     - 3,971.5
     - top_flow.rst
   * - top Y, grid astride the slice middles, trunks on ring_clk and tck
     - GDS; full signoff run killed for memory after 9 checks passed
     - +0.0 after global route
     - 0 after global route
     - flat: -197.0 at SS (ring_rst_n delayed 600 ps into the far slices)
     - 0
     - 0 router violations
     -
     - top_flow.rst
   * - top Z, ring_clk on an H-tree like clk
     - GDS, partial signoff run (slack, clocks, electrical, IR, routing, LVS, DRC)
     - -57.6 (15 credit crossbar endpoints); -198.8 in jtag
     - -0.389
     - -19.4 at FF (692 endpoints between clock copies)
     - 0
     - 0 router violations, LVS clean
     -
     - top_flow.rst
