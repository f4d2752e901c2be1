Slice clock tree and routing
============================

Three runs took the placed slice through the clock tree into routing. The
first two stopped in global routing, and the third routed.

Run 1: 13 um channels
---------------------

On the 196.0 x 171.7 um core, the clock tree and its repair gave:

.. code-block:: text

   [INFO RSZ-0099] Repairing 6 out of 138 (5.00%) violating endpoints...
   [INFO RSZ-0032] Inserted 3317 hold buffers.
   worst slack max -76.6
   worst slack min 7.2

Setup repair after the tree ran on 5% of the failing endpoints, because it
took the placement setting, and hold repair then put HB4 delay cells (238 ps
at SS) on port inputs that had 390 ps of budget. The worst path was
``mbist_cmd_addr[3]`` into its register, at -60 ps. We now repair setup over
every failing endpoint after the tree and free only the smallest delay cell
(HB1xp67) for hold.

Global routing then stayed at about 1,260 overflowing gcells for 25 rounds.
The congestion sat in the pair channels and over the SRAMs next to them. Each
13 um channel had about 700 nets to take out of the SRAM row, counted on the
database, while M3 and M5 give it about 470 tracks after the router's
margin. The SRAMs block M1 to M4 and the reserved band takes M6 over the row,
so nets cannot leave sideways. The core was widened to 240.0 um, which gives
24 um channels, and shortened to 140.1 um to keep the utilization.

Run 2: 24 um channels
---------------------

The tree now met setup (WNS +0.4 ps) with 865 hold buffers. Global routing
fell to 681 overflowing gcells after 15 rounds and rose again to 1,222 after
25. The overflow was now horizontal, in a column about 40 um wide in the
middle of the slice, through the crossbar strip and over the middle SRAM
pair. The producers' write bus and the read data of the left banks cross the
middle there, and the platform takes a quarter off every layer. Run 2 was
stopped.

Run 3: router margin
--------------------

The router's margin was set to 10% on M3 to M6, keeping the platform's 25% on
M2 for pin access. Run 3 also has the chain order that puts the ring_clk
flops in the middle of one chain.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Total          3525388       1071517           30.39%             0 /  0 /  0
   Took 123 seconds: global_route

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - Hold buffers
     - Overflow
   * - 1, 13 um channels
     - global route, stopped
     - -76.6 after the tree
     - 3,317
     - about 1,260 gcells
   * - 2, 24 um channels
     - global route, stopped
     - +0.4 after the tree
     - 865
     - 1,222 gcells
   * - 3, router margin 10%
     - detailed route, 6 passes
     - +2.0 after global route
     - 4,942 after the tree, 266 after global route
     - 0

Run 3 needed more hold buffers after the tree than run 2 (4,942 against
865), with the same settings for the tree. Most of them sit on scan inputs
and SRAM write data. We have not yet found out why the two trees differ so
much.

Detailed routing of run 3 ran six passes in two hours on 8 threads, with 25
GB at its peak, and was then stopped by the machine running out of memory
while other jobs ran beside it.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47152.
   [INFO DRT-0199]   Number of violations = 23406.
   [INFO DRT-0199]   Number of violations = 21942.
   [INFO DRT-0199]   Number of violations = 8580.
   [INFO DRT-0199]   Number of violations = 5894.
   [INFO DRT-0199]   Number of violations = 4870.

Of the 4,870 violations after the sixth pass, 4,680 lie between x = 80 and
160 um, in the crossbar strip just above the SRAM row (y 80 to 100 um) and
in the token table along the outer edge (y 120 to 140 um). Most are end of
line keep-outs and shorts on M2 and M3. The middle of the slice is where the
write bus and the read data cross, and the cells there are packed to the
placement density while the channels beside the SRAMs stand almost empty.

Run 4: room in the middle
-------------------------

Run 4 placed the slice at a density of 0.45 in place of 0.60, with an
80-row crossbar strip in place of 50 rows. Placement still met timing (WNS
+8.4 ps), and global routing at the platform's full 25% margin, which run 2
could not bring under 1,199 overflowing gcells, came down to 23 after 20
rounds (a check run, stopped there). With the 10% margin on M3 to M6, run 4
routed globally with 0 overflow.

.. list-table::
   :header-rows: 1

   * - Run
     - Density, strip
     - Overflow at 25% margin
     - Hold buffers after the tree
     - Setup after global route (ps)
     - Violations after the first detailed pass
   * - 2
     - 0.60, 50 rows
     - 1,199 after 20 rounds
     - 865
     -
     -
   * - 3
     - 0.60, 50 rows
     - not run
     - 4,942
     - +2.0, TNS 0
     - 47,152
   * - 4
     - 0.45, 80 rows
     - 23 after 20 rounds
     - 1,298
     - -10.4, TNS -63.5
     - 35,952

Run 4 added 1,298 hold buffers at the tree and 829 at global route, and has
52,717 cells after global route (3,855 taps besides), 717 over the ceiling
of 52,000. Its detailed routing ran on 12 threads, capped at 20 passes, and
converged where run 3 had not:

.. code-block:: text

   passes 1 to 12: 35952 12452 11598 2042 615 321 239 199 159 134 88 64

.. code-block:: text

   passes 13 to 20: 62 62 20 20 19 25 20 13
   Took 6116 seconds: detailed_route ... -droute_end_iter 20

Detailed routing stopped at the cap of 20 passes with 13 violations: 12 M4
spacing faults along x = 198.2 um, where the M4 pins of the SRAM of bank 7
meet the macro edge, and one M3 short at (104.0, 131.7) um. Fill first
stopped with DPL-0050, since repair had used SLVT cells and the slice listed
no SLVT fillers; with them, fill, the final report and the GDS ran.

The final report, on OpenROAD's extraction of the routed slice at both
corners, reads setup WNS -22.2 ps and TNS -126.4 ps, and hold at FF -5.0 ps.
These are the flow's figures, not sign-off's.

Run 5: grid and repair margins
------------------------------

Run 5 rebuilt the slice from synthesis, after the build folders of runs 1
to 4 and of the ECO attempts had been lost with their machine. It changes
three things against run 4. The M5 stripes stand 2.7 um apart per pair, and
each channel between two SRAMs has an extra pair just inside each end of its
rows, since ECO attempt 10's IR drop (0.68%) sat at such a row end. Repair
works with margins of 30% on slew, 20% on capacitance and 20 ps on setup,
since run 4's crossbar select nets came out of routing up to 470 ps against
the 320 ps slew limit and its clock gate enables 22 ps short. Detailed
routing is capped at 20 passes on 12 threads, as run 4's was by hand.

The grid was chosen on the placed slice with the flow's own IR analysis
(analyze_power_grid at SS, every macro at 4 mW, each cell at an activity of
0.2, the M6 straps as sources). The ir check of signoff needs extracted
wires and could not judge a placed database, so these are relative figures
only:

.. list-table::
   :header-rows: 1

   * - Grid on the placed slice
     - Worst drop
   * - run 4's, M5 at 5.4 um
     - 0.77%
   * - M5 at 2.7 um
     - 0.40%
   * - M5 at 5.4 um with the row-end pairs
     - 0.54%
   * - M5 at 2.7 um with the row-end pairs (run 5)
     - 0.32%

On run 4's routed database the ir check read M5 at 2.7 um as 0.56% against
0.70%, a smaller gain than this analysis shows, so run 5's routed figure is
the one that counts.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 4
     - Run 5
   * - placed cells, taps aside
     -
     - 44,254 (cell area 6,091.4 um2)
   * - placed setup WNS at SS (ps)
     - +8.4
     - +7.7
   * - clock tree, setup and hold (ps)
     -
     - +2.7, +2.9 (hold 10 ps margin not reached on a few scan inputs)
   * - global route overflow
     - 0
     - 0
   * - global route, cells with taps
     - 52,717
     - 53,055
   * - global route, setup WNS at SS (ps)
     - -10.4
     - +12.5
   * - global route, hold WNS at FF (ps)
     -
     - +5.2
   * - violations after the first detailed pass
     - 35,952
     - 44,884

The first detailed route of run 5 was killed by the kernel's out-of-memory
killer in its second pass, at 25.6 GB, when a CI trial from a second
checkout started its Verilator builds beside it. It was started again
alone from the global-route database, and repeated the first try to the
count:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 44884.
       Completing 80% with 23554 violations.
       elapsed time = 00:24:13, memory = 24798.60 (MB).
       Completing 90% with 23554 violations.
       elapsed time = 00:29:56, memory = 25611.09 (MB).

The log of that try, read again afterwards, shows that the second pass did
finish. The file had lagged behind the router's output when it seemed to
sit at 90%. Run 5 converged slowly but steadily and was in its seventh pass
when the work stopped:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17979.   (pass 2, 32:57)
   [INFO DRT-0199]   Number of violations = 17344.   (pass 3, 30:51)
   [INFO DRT-0199]   Number of violations = 4726.    (pass 4, 32:20)
   [INFO DRT-0199]   Number of violations = 2087.    (pass 5, 18:08)
   [INFO DRT-0199]   Number of violations = 1250.    (pass 6, 16:09)

The report written after the sixth pass places the 1,250 violations in the
middle of the outer band, not at the SRAMs: 418 in the 20 um square at
x 100 to 120 um and y 120 to 140 um, 218 and 196 in its neighbours, and most
of the rest in the crossbar strip. The nets are those of ``u_line_index``
and the repair buffers between it and the ports, and the rules are M2
end-of-line keep-out, M2 shorts and M3 spacing. The grid at the SRAM pin
edges is therefore not what slows the router down.

Run 6: cell padding
-------------------

Run 6 is run 5 with one site of padding on each side of every cell in global
and detailed placement, which gives the router room for pin access between
cells. It was built from the commit of run 5 in a second checkout. Stage wall
times on 12 threads, with other work beside it:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis
     - 4 min 21 s
   * - floorplan, macros, taps, grid
     - 4 min 32 s
   * - global placement (both steps and pins)
     - 11 min 25 s
   * - resizing and detailed placement
     - 8 min 13 s
   * - clock tree
     - 8 min 31 s
   * - global route
     - 13 min 9 s
   * - detailed route, nine passes
     - 2 h 34 min, stopped

Timing and congestion stayed as in run 5 (global route: 0 overflow, setup
+20.0 ps at SS, no hold violation). The router did not converge faster:

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 5 violations
     - Run 5 time
     - Run 6 violations
     - Run 6 time
   * - 1
     - 44,884
     - 27:48
     - 44,769
     - 24:49
   * - 2
     - 17,979
     - 32:57
     - 19,156
     - 35:32
   * - 3
     - 17,344
     - 30:51
     - 17,924
     - 26:07
   * - 4
     - 4,726
     - 32:20
     - 5,107
     - 20:50
   * - 5
     - 2,087
     - 18:08
     - 2,969
     - 11:38
   * - 6
     - 1,250
     - 16:09
     - 2,185
     - 9:01
   * - 7
     -
     -
     - 1,792
     - 8:18
   * - 8
     -
     -
     - 1,399
     - 7:18
   * - 9
     -
     -
     - 1,084
     - 10:01

Its report after the sixth pass has the same place as run 5's and more of
it: 1,004 and 734 violations in the squares at x 120 and 100 um, y 120 um,
2,609 of them on ``u_line_index`` nets and 446 on ``u_token_table`` nets.
Padding every cell spreads the whole slice and does nothing for the one
cluster where pins are too dense, and the first pass's 44,769 violations
(12,177 M2 end-of-line keep-outs) show the same. We stopped run 6 in its
tenth pass, since it could not reach a routed database before the end of
this work. The padding is not kept. The next slice run pads the cells of
``u_line_index`` and ``u_token_table`` alone, and is judged on the
violations in that square after the first passes.

Grid for the next run
---------------------

The SRAM halos and the 0.5 um inside each SRAM edge now carry no M5 stripe,
and every stretch between them starts and ends with a stripe pair, which
keeps the channel rows fed from both ends. Rebuilt on run 5's placed
database, the flow's own analysis reads 0.35% on VDD and 0.34% on VSS,
against 0.32% for run 5's grid. That analysis is relative only, and the
sign-off ir check has not read either grid on a routed database.

Global route capacity on M2 and M3
----------------------------------

Before run 7 we tried taking more of M2 and M3 away from the global router,
so that it would leave the cells' own layer to pin access. On run 5's clock
tree database, adjustments of 0.55 on M2, 0.35 on M3 and 0.10 above left
337,022 of M2's 845,468 resources, and the router needed more than 23 of its
30 extra iterations to remove overflow (run 5 needed 4 with 0.25 and 0.10).
We stopped it there. The cluster needs its M2, so the capacity stays as it
was.

Run 7: crossbar strip of 60 rows, credit return region
------------------------------------------------------

Counting cell area in 4 um bands across run 5's placement showed where the
pins crowd. The crossbar strip, 80 rows directly above the SRAM row, was 10
to 22% full, while the band above it, which holds every other unit, was 55
to 65% full against a placement density of 0.45. The strip is exclusive, so
the placer could not spread that logic into it, and the line index and token
table logic in the middle of the band got the least room of all. Padding
every cell (run 6) only made the band fuller.

Run 7 cuts the strip to 60 rows, which gives the band 5.4 um more height.
It also carries the RTL changes of the credit return buffer and the
``test_mode`` synchronizer, with the buffer held in a region of 20 rows
under the ``prod_credit_`` pins, and the grid with no M5 stripes at the SRAM
edges. It was built from commit e0a773b (the first attempt failed detailed
placement: the credit return region's edge was off the site grid, and three
cells stood on the site that it cut).

.. list-table::
   :header-rows: 1

   * - Band, y (um)
     - Run 5, placed
     - Run 7, global placement
   * - 88 to 100 (strip)
     - 14%
     - 17 to 25%
   * - 100 to 108
     - 20 to 22%
     - 37 to 52%
   * - 108 to 140 (control band and ports)
     - 54 to 61%
     - 48 to 52%

After global placement the floorplan check counted the second stage of
``u_mbist_sync`` as a plain flop, since timing-driven placement had put a
buffer between the stages. The synchronizer search now follows short
chains of inverters and buffers.

Placed slack was +1.3 ps at SS with ideal clocks (45,571 cells, 6,236.9
um2). After the clock tree and its repair, setup read +20.1 ps and hold +4.1
ps, with 5,677 hold buffers. Global routing had no overflow and 772,052 um
of wire (run 5: 705,393), and its repair left setup at +20.0 ps and hold at
+10.0 ps with both corners loaded.

Detailed routing on 12 threads did not converge faster than run 5:

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 5 violations
     - Run 7 violations
     - Run 7 time
   * - 1
     - 44,884
     - 48,711
     - 33:54
   * - 2
     - 17,979
     - 22,059
     - 37:10
   * - 3
     - 17,344
     - 19,626
     - 29:04
   * - 4
     - 4,726
     - 6,083
     - 32:20
   * - 5
     - 2,087
     - 3,705
     - 18:31
   * - 6
     - 1,250
     - 2,634
     - 19:31

The router's report after the sixth pass shows that the cluster moved
rather than went away. The line index logic is no longer among the worst
nets, and the square at x 100 to 140 um, y 120 um that held 1,738 of run
6's violations holds few. Instead 2,194 of the 2,634 sit at y 80 to 100 um,
where the crossbar strip meets the tops of the SRAM channels: 1,201 in the
square at x 80 um (channel 1), and 397, 272 and 264 at channels 2, 3 and
0. By net they are the write crossbar (1,036), the collars of banks 3 and 7
(561 and 383) and the read crossbar (282); by kind, end-of-line keep-outs
on M2 to M5 and shorts on M2 to M4.

So the 80-row strip crowded the band above it and the 60-row strip crowds
the crossbars at the channel mouths. The strip's size between the two, and
the channel mouths themselves, are where the next run starts. Run 7 was
stopped in its seventh pass, since the work had to land, and no routed
database, sign-off run or IR figure exists for it.

Clock tree for the next run
---------------------------

The slice tree is now built to the plan's structure: every branch is a clock
gate at the middle of its sinks, or a buffer in its place on one of 16
ungated branches, with two leaf levels below, each SRAM on a leaf of its
own, and the builder making only the root's tree. Built on a copy of run 7's
placed database (3 threads) and read by ``make cts-report`` one corner a
session, against run 7's own tree on the same placement:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7's tree (commit 550f4b1)
     - Designed tree (commit 18a77de)
   * - insertion to registers at SS, min / mean / max
     - 291 / 339 / 396 ps
     - 258 / 267 / 305 ps
   * - insertion to SRAM clock pins at SS
     - 285 / 303 / 327 ps
     - 269 / 277 / 288 ps
   * - skew of registers and SRAMs, SS / FF
     - 111.0 / 82.7 ps
     - 47.4 / 49.1 ps
   * - levels to the sinks
     - 7 to 9
     - 6
   * - clock buffers / dummy loads
     - 860 / 325
     - 463 / 2
   * - setup / hold after repair
     - +20.1 / +4.1 ps
     - +20.3 / +7.7 ps
   * - hold buffers
     - 5,677
     - 5,749

Insertion is counted from the slice clock pin and leaves out the 85 ps at
SS that the SDC's driving cell on ``clk`` adds ahead of the root buffer.
The smaller skew did not reduce the hold buffers, so they are not driven by
skew. Port hold is repaired with 20 ps of margin, and the worst input port
reached 18.7 ps, since repair stopped short on a few endpoints.

Global routing of that tree (commit e049022, 3 threads) had no overflow and
769,066 um of wire. Its repair found 53 setup endpoints under the 20 ps
margin and left setup at +24.6 ps with both corners loaded, and it fixed 301
hold endpoints with 304 buffers (run 7's tree: 886 endpoints). The tree has
not been detail-routed or extracted, so the 20 ps that the plan keeps for
extraction is unchecked, and ``ring_clk`` still has the builder's tree.

Run 8: fences released before legalization
-------------------------------------------

Run 7's remaining violations sat at the tops of the SRAM channels, where
2,194 of the 2,634 left after six passes lay between y = 80 and 100 um. The
cell area of channel 1 in 5 um bands, read from run 7's databases, showed
when the crowding arose:

.. list-table::
   :header-rows: 1

   * - Channel 1, y (um)
     - Global placement
     - Detailed placement
     - After the tree and global route
     - Run 8, global route
   * - 10 to 35
     - 2%
     - 0%
     - 0 to 1%
     - 1 to 3%
   * - 35 to 75
     - 11 to 17%
     - 0 to 7%
     - 1 to 8%
     - 14 to 23%
   * - 75 to 80
     - 17%
     - 41%
     - 50%
     - 21%
   * - 80 to 85 (SRAM tops)
     - 23%
     - 77%
     - 83%
     - 26%

Global placement spread the collars along their SRAM pins, and the
legalizer then moved them to the two ends of the channel. Legalizing run 7's
resized placement again showed it plainly. With the fences in place, cells
moved 2.2 um on average and up to 56.5 um, and the wire length grew 7%
(532,518 to 570,740 um). With the fences' groups and regions removed first,
cells moved 0.2 um on average, the wire length grew 1% (to 538,507 um), and
channel 1's cells stayed in their bands. The fences have done their job once
global placement is over, so ``fence_release.tcl`` now removes them ahead of
detailed placement, where the clock tree step used to.

Run 8 restarted from run 7's resized placement (commit 76c3bb1, then
c8af702 for the clock tree's net names, 12 threads). The figures against run
7 are below. The designed tree came out one level deeper than on run 7's
placement, since the builder made four stages above the branches.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - placed slack at SS, ideal clocks
     - +1.3 ps
     - +1.8 ps
   * - clock tree skew, SS / FF (``make cts-report``)
     - 111.0 / 82.7 ps (builder's tree)
     - 41.0 / 35.2 ps
   * - insertion to registers at SS, min / mean / max
     - 291 / 339 / 396 ps
     - 278 / 289 / 319 ps
   * - after the tree and its repair, setup / hold
     - +20.1 / +4.1 ps
     - +17.5 / +9.1 ps
   * - hold buffers at the tree / at global route
     - 5,677 / not kept
     - 6,752 / 410
   * - global route overflow and wire length
     - 0, 772,052 um
     - 0, 736,311 um
   * - setup after global route and its repair
     - +20.0 ps
     - +12.1 ps

Detailed routing, 12 threads, pass by pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Run 7 violations (minutes)
     - Run 8 violations (minutes)
   * - 1
     - 48,711 (34)
     - 42,130 (22)
   * - 2
     - 22,059 (37)
     - 17,702 (25)
   * - 3
     - 19,626 (29)
     - 15,969 (21)
   * - 4
     - 6,083 (32)
     - 3,528 (19)
   * - 5
     - 3,705 (19)
     - 1,593 (13)
   * - 6
     - 2,634 (20)
     - 978 (8)
   * - 7 to 10
     - stopped
     - 519, 423, 347, 271 (21 in all)
   * - 11 to 14
     -
     - 171, 132, 121, 93 (44 in all)

After eleven passes the 171 left were 72 in the token table logic around
(160, 120) um, 28 at the mouth of channel 2 in the write crossbar, 21 and
11 at the bottoms of channels 2 and 3 on the SRAM read data, and the rest
scattered. The channel tops, which held 2,194 of run 7's violations after
six passes, are no longer a cluster. The router's passes then grow longer
again (17 minutes for the fourteenth), and the run was stopped early in
the fifteenth pass, about 3 h in, with 93 violations, so that the work
could land. It has no routed database, sign-off run or IR figure. Run 8 is
still the best convergence so far, and the next run takes the flow from
here to the router's cap of 20 passes and the ECO stage.

Run 8's detailed placement, cells coloured by unit (``make slice-picture``),
shows the collars (blue) along the SRAM pin edges down each channel, and
the crossbars (lilac and dark red) in the strip above the SRAM row:

.. image:: tsu_slice_placed.png

Run 9: run 8 routed to the router's cap
---------------------------------------

Run 9 took run 8's global route (same databases, so the same netlist,
placement and tree) through detailed routing, fill, the final report and
GDS, with the scripts of commit 308f37e for those stages, 12 threads. The
router repeated run 8's passes exactly and went on:

.. list-table::
   :header-rows: 1

   * - Passes
     - Violations after each
     - Minutes each
   * - 1 to 6
     - 42,130, 17,702, 15,969, 3,528, 1,593, 978
     - 21, 22, 15, 16, 11, 8
   * - 7 to 14
     - 519, 423, 347, 271, 171, 132, 121, 93
     - 5, 6, 5, 9, 9, 10, 11, 19
   * - 15 to 21
     - 30, 30, 4, 4, 4, 4, 4
     - 12, 6, 15, 0.2, 0.3, 0.7, 0.3

Detailed routing took 3 h 22 min at a peak of 27.4 GB, and the flow's stages
after it 14 minutes. The four violations left are M4 spacing and
end-of-line faults between the read data wires of bank 4 (bits 16, 17 and
121) and the SRAM's own pin-edge shapes, at x = 138.7 um:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:g_bank\[4\].sram_read_data\[16\] inst:g_bank\[4\].u_sram/u_macro
   	bbox = (138.7340, 26.4480) - (138.8050, 26.4720) on Layer M4

The router stopped working on them after pass 17, so it has no way around
them from this placement; the ECO stage routes such nets again from
scratch. The wire is 645,836 um with 745,964 vias. The flow's final report
with extracted parasitics reads:

.. code-block:: text

   slow   max  worst slack -6.5
   slow   min  worst slack 11.8
   fast   max  worst slack 158.7
   fast   min  worst slack 2.3
   tns max -8.2

The sign-off checks ran on run 9's database in three groups beside each
other (``signoff run --only`` with ``-D results`` on run 9's folder, commit
4547f43), before any ECO:

.. list-table::
   :header-rows: 1

   * - Check
     - Slice run 9
     - ECO attempt 10 on run 4
   * - slack
     - setup -6.5 ps at SS at two clock gate enables in func, capture and
       mbist (TNS -8.2 ps); removal -8.1 ps at FF and -3.7 ps at TT in
       shift from ``ring_rst_n`` to its synchronizer; hold met otherwise
     - setup -19.3 ps, hold -27.5 ps at FF
   * - electrical
     - 32 pins over 320 ps at SS, up to 345 ps (read crossbar gates)
     - 130 pins, up to 362 ps
   * - clocks
     - port register skew 41.5 ps at SS (limit 55.6); clock slew 103.0 ps
       at TT on the leaf of ``mbist_clear_q`` (30 pins over 60 ps)
     - port register skew 83.5 ps; clock slew 60.8 ps
   * - routing
     - 4 violations (above)
     - 1
   * - power, ir
     - 57.45 mW on the MBIST workload; 0.24% on VDD and 0.23% on VSS
       against 0.4%, worst beside bank 5's SRAM (estimate: SRAM power)
     - 0.68% and 0.63%
   * - placement, grid, corners, parasitics, LVS, DRC (75 of 375 windows)
     - pass; DRC markers only in the 17 rules that stock blocks break
     - pass

``make skew`` on run 9 (its slice part; the unit part has no flat timing
to read) puts the slice's 5,694 registers within 63.0 ps at SS (336.7 to
399.7 ps) and 56.7 ps at FF, against 80 ps, where run 4 read 93.3 ps. The
new grid closes the slice's IR drop. The removal miss is a case the
flow never repaired: its SDC left the reset pins unclocked with a hold
false path outside shift, so they now enter the flow's SDC as inputs of
their clocks at zero delay, which a session on run 9's database confirms
(the same -8.14 ps shows up for repair). The clock leaf and the slew pins
are the ECO stage's work, which has not run on run 9.

The routed slice, signal metal M2 to M4 (``make slice-routed-picture``):

.. image:: tsu_slice_routed.png

Scan chains by clock branch
---------------------------

The chains were stitched by location after global placement, and the
designed tree's 76 branches, built later, cut across them: on run 8's
placement the eight chains changed branch 2,284 times with no lockup latch
(design review R52), and the shift paths across those hops took hold
buffers instead. ``scan_branches.tcl`` now restitches every run of flops
once ``cts_prepare.tcl`` has built the branches, one branch after another,
with a ``DLLx1`` on the launching flop's clock at each change. A clock tree
stage on run 8's placement (commit 0e2ef46 and later, 1 thread, our own
test folder, not routed) read:

.. code-block:: text

   Scan branches: 2284 changes of branch, 165 lockup latches added
   Scan branches: 33 buffers left without loads removed
   Clock tree: 76 branches balanced to 371.7 ps, sinks at most 49.6 ps from it before and 33.2 after
   [INFO RSZ-0032] Inserted 4837 hold buffers.

.. list-table::
   :header-rows: 1

   * - Clock tree stage on run 8's placement
     - Run 8 (12 threads)
     - Chains by branch (1 thread)
   * - lockup latches in the slice
     - 2
     - 167
   * - hold buffers
     - 6,752
     - 4,837
   * - setup / hold after the tree (ps)
     - +17.5 / +9.1
     - +19.9 / +9.6

The chains keep their flops, so their lengths are unchanged (730 and 731).
The scan wire estimated from cell to cell grows from about 11,200 um to
19,200 um over the eight chains, about 1% of the routed wire. The thread
counts differ, so the timing columns compare only roughly. No slice has
been routed with these chains yet.

Run 9's one clock leaf over the slew limit (103 ps at TT on the leaf of
``mbist_clear_q``) held the ungated collar registers of banks 4 to 7 and
spread over 62 um and three SRAMs, since leaves were split by count alone.
Leaves are now also split until they span at most 40 um, and the lockup
latches stand beside their launching flop, so that their clock pins stay
inside its leaf (placed halfway along the hop, one latch drew a leaf out to
66 um). The same clock tree stage on run 8's placement (8 threads) then
reads 382 leaves, the widest 40.0 um (run 9: 360 leaves, 10 over 40 um, the
widest 62.2 um), 4,347 hold buffers, setup +20.2 ps and hold +9.7 ps, with
the branch sinks within 46.1 ps of the tree's target after sizing against
33.2 ps before. Not routed yet.

Run 10: the new chains, leaves and reset constraints through global route
--------------------------------------------------------------------------

Run 10 rebuilt the slice from synthesis with the scripts of commit 93c5867:
chains restitched by branch, leaves of at most 40 um, and the reset pins
with a minimum input delay only in the flow's SDC. A maximum input delay on
them, as first written, counted against the one-period bound and read
-55.9 ps from ``rst_n`` on run 9's database, where the bound holds by
388.5 ps; the removal check it was added for reads +6.1 ps at SS on
``ring_rst_n``. Run 10 ran on 12 threads beside the ECO on run 9 and
stopped after global route, since the two routers would not fit in memory
together.

.. code-block:: text

   Scan branches: 2290 changes of branch, 167 lockup latches added
   Clock tree: 76 branches balanced to 372.4 ps, sinks at most 39.5 ps from it before and 30.7 after
   [INFO RSZ-0032] Inserted 5351 hold buffers.
   Clock tree: worst hold at the input ports 19.3 ps
   Total          3409563       1108485           32.51%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (12 threads)
   * - synthesis
     - 4 min 0 s
   * - floorplan, macros, taps, grid
     - 3 min 13 s
   * - global placement and pins
     - 7 min 59 s
   * - resizing and detailed placement
     - 6 min 21 s
   * - clock tree
     - 11 min 6 s
   * - global route with its repair
     - 14 min 1 s

After global route the setup slack at SS is +20.2 ps with no negative
endpoint (run 8: +12.1 ps), the repair added 259 delay cells, and no layer
overflows. The hold buffers at the tree fell from 6,752 in run 8 to 5,351. Removal at
the reset synchronizers now takes part in repair: ``ring_rst_n`` reads
+32.1 ps at FF on run 10's global route in our own STA session (estimated
wires), where run 9 ended at -8.1 ps.
Run 10's global route database is kept for detailed routing.

Run 11: the ring stage's copy register and the stitch by clock gate
--------------------------------------------------------------------

Run 11 rebuilt the slice from synthesis for two changes. The ring stage
loads the configuration into a copy register of its own when a copy
starts, so base, size and control take every write (commit ad58357, 128
more ring_clk flops), and the stage register loads 0 for an idle ring
word. The stitch after global placement keeps each clock gate's flops
together between two lockup latches (commit 492c837), so the chains hold
a latch at every change of branch from the first stitch on. A first start
with the old stitch was stopped at detailed placement. The run that counts
used the scripts of commit e4c8d98 on 12 threads.

.. code-block:: text

   Scan stitch: 5969 scan flops on 62 clock branches, by root: clk 5683 ring_clk 286
   Scan stitch: 69 lockup latches
   Scan branches: 158 changes of branch, 42 lockup latches added
   Clock tree: 76 branches balanced to 374.0 ps, sinks at most 39.0 ps from it before and 26.3 after
   [INFO RSZ-0032] Inserted 5085 hold buffers.
   Clock tree: worst hold at the input ports 19.1 ps
   Total          3408778       1095255           32.13%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 280 hold buffers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time (12 threads)
   * - synthesis
     - 2 min 54 s
   * - floorplan, macros, taps, grid
     - 2 min 12 s
   * - global placement and pins
     - 5 min 29 s
   * - resizing and detailed placement
     - 3 min 32 s
   * - clock tree
     - 5 min 38 s
   * - global route with its repair
     - 10 min 21 s

Synthesis gives 45,321 cells with 6,049 sequential. The chains carry 111 latches after the second
stitch, against 169 in run 10, whose first stitch ordered by location
alone and put in 2. Eight of the 111 stand on another branch than the flop in front of
them (design review R59), which shift-mode hold at sign-off must clear.
After global route the setup slack at SS is +13.7 ps, hold +8.9 ps, with
no overflow, 5,085 delay cells at the tree and 280 at global route.

Detailed routing took 1 h 35 min at a peak of 26.7 GB, against run 9's
3 h 22 min, and the stages after it 7 minutes:

.. code-block:: text

   40983 16105 15161 3104 1222 788 580 443 324 276 203 140 80 46 46 46 22 37 25 24 23

The router stopped at its cap of passes with 23 violations: 22 M4 shorts
and one M2 spacing fault in the line index logic. The shorts are where read
data wires of banks 3, 4 and 6 reach their SRAM pins (x = 103.3, 138.6 and
198.2 um), against the SRAM's own pin-edge shapes and its M4 supply, as
run 9's four violations were at bank 4. Three of them join nets in the
LVS check: VDD with read data bits of banks 4 and 6, VSS with read data
bits of banks 3 and 4, and two line index nets.

The sign-off checks ran in four groups on run 11's routed database
(``signoff run --only`` with ``-D results``, commit 574adae; crossings
again at commit 8d6f2aa after its configuration was mended):

.. list-table::
   :header-rows: 1

   * - Check
     - Slice run 11
     - Slice run 9
   * - slack
     - setup -15.8 ps at SS at four clock gate enables (bank 5's data
       gate, TNS -19.9 ps) and -109.9 ps at ``scan_out[7]`` in func,
       capture and mbist; hold -3.9 ps at FF at 15 SRAM write data pins in
       every mode; removal met
     - setup -6.5 ps, removal -8.1 ps at FF in shift
   * - electrical
     - clean
     - 32 pins over 320 ps
   * - clocks
     - clock slew 56.2 ps at TT (limit 60), port register skew 22.6 ps at
       SS (limit 55.6)
     - 103.0 ps clock slew, port skew 41.5 ps
   * - lvs
     - 3 shorts (above)
     - clean
   * - drc (75 of 375 windows)
     - pass; markers only in the 17 rules that stock blocks break
     - pass
   * - placement, size, structure, grid, macros, power, ir, corners,
       parasitics, crossings, equivalence, gate-level testbench
     - pass; IR drop 0.24% on VDD and 0.23% on VSS against 0.4%
       (estimate: SRAM power)
     - pass where run

The output path to ``scan_out[7]`` starts at the last flop of chain 7,
bank 6's ``mbist_fail``, and runs through five buffers that the flow's
repair put in (two of them hold buffers), 330 ps in all. The flow's SDC
bounds the paths to ``scan_out`` by the shift budget of 3.5 ns, since the
port moves only in shift, so the flow never saw the 65% budget that the
sign-off modes apply, and the stitch by clock gate left a collar flop at
the end of this chain. ``make skew`` puts
the 5,803 registers and 8 SRAM clock pins within 56.4 ps at SS and 42.7 ps
at FF. Of the 15 hold misses in shift at FF none is at a lockup latch, so
the eight latches on another branch than their launching flop (design
review R59) hold on this layout.
