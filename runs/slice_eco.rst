Slice ECO on routed run 4
=========================

The first full ``signoff run`` of the slice read routed run 4 as the flow
left it (build/tsu_slice_v6). Bench, coverage, mutants, gate-level
simulation, equivalence, structure, crossings, the grid, power, DRC on 75
of the die's 375 windows and LVS passed. Six checks failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding on run 4
   * - slack
     - setup -22.2 ps at SS on clock gate enables (15 endpoints, TNS
       -125.6 ps), hold -5.0 ps at FF on an SRAM address pin, hold -191.1 ps
       in shift mode on the functional data pins between ring_clk and clk
   * - electrical
     - 545 pins over the 320 ps slew limit at SS, up to 470 ps, on the
       select nets of the read and write crossbars
   * - clocks
     - four ring output registers with a clock slew of 81.6 ps at TT,
       against 60 ps
   * - routing
     - the 13 violations that detailed routing left (12 M4 spacing on the
       pin edge of bank 6's SRAM, one M3 short)
   * - ir
     - static drop 0.70% on VDD and 0.66% on VSS, against 0.4%, at a leaf
       clock buffer at (81.2, 62.4) um
   * - record
     - no row yet in runs/signoff.csv

The shift-mode hold misses are functional crossings that nothing captures
while scan_en is high, and the constraints now leave their hold out on the
data pins only (sdc/tsu_slice.sdc). Timed again on run 4's extraction, shift
hold went from -191.1 ps to -5.0 ps, the same miss as in the other modes.

The rest became an ECO stage (flow/tsu_slice/eco.tcl, ``make eco-slice``)
that reads the routed database and its extraction and writes the variant
``eco``, from which the flow's final report and GDS steps run again. In
order, it merges chains of HB1xp67 hold cells into single larger delay
cells, gives clock leaf sinks more than 50 um from their driver a buffer of
their own, buffers the long crossbar nets again, repairs hold, then setup by
sizing and buffering, then hold again, legalizes only what changed, and
routes the changed nets and the nets of the 13 violations again.

Attempts
--------

Eight attempts were made. The first seven stopped before writing a
database:

.. list-table::
   :header-rows: 1

   * - Attempt
     - What happened
     - Change
   * - 1
     - ``[ERROR RSZ-0074] Failed to build tree from global routes`` in
       setup repair, since the incremental global route of a fresh session
       had no routes for the existing nets
     - global routing of every net first
   * - 2
     - segmentation fault in ``grt::GlobalRouter::addDirtyNet`` during a
       cell swap, with the incremental route not started
     - ``global_route`` then ``-start_incremental`` before the edits
   * - 3
     - stopped by hand: the signoff run had meanwhile found the slew
       misses, which the script did not repair
     - ``repair_design`` with a 10% margin
   * - 4
     - stopped by hand: setup repair swapped gates on the credit input
       paths to SLVT, and hold repair then left -9.8 ps at FF
       (RSZ-0064)
     - hold first, setup by sizing and buffering only, hold again
   * - 5
     - stopped by hand: the clock leaf buffers went in after hold repair
       and left -14.0 ps at FF
     - clock leaf buffers ahead of timing repair
   * - 6
     - killed by the kernel's out-of-memory killer in the 11th pass of the
       detailed router (25.5 GB resident on 8 threads, beside the top's
       detailed route and a mutant run), with 16 violations left
     - the same script on 6 threads
   * - 7
     - killed by the out-of-memory killer in the 9th pass, with 30
       violations left: 6 threads took the router's resident size only to
       25.4 GB, and the top's signoff run and the flat timing check beside
       it grew by 12 GB within half a minute
     - none yet: the stage must run with nothing large beside it

Attempts 6 and 7 repeated each other up to the router. Both removed 1,007 of the 7,304 hold cells by merging 729 chains,
added 497 hold cells back where the merged chains fell short of the 10 ps
margin, 52 buffers on 49 slew-limited nets and ten clock leaf buffers, and
resized 26 cells for setup. Before routing it read:

.. code-block:: text

   ECO routed: slow setup -22.2 ps, hold 8.5 ps
   ECO routed: fast setup 153.1 ps, hold -5.0 ps
   ECO repaired: slow setup 4.3 ps, hold 13.1 ps
   ECO repaired: fast setup 153.1 ps, hold -14.0 ps
   ECO: wires of 2013 nets removed

The fast-corner hold of -14.0 ps before routing is on mbist_valid_q, whose
net from the AND gate to the new delay cell lost its extracted wire when the
cell went in and is timed without wire until it is extracted again.

The detailed router keeps the wires that are left, but its first pass still
works over the whole slice (15 minutes on 8 threads, about 23 GB), and the
later passes ran 4 to 12 minutes each on one or two busy threads. Attempt 6
went down to 16 violations, and attempt 7 ran the same passes:

.. code-block:: text

   passes 1 to 10: 10093 1652 1186 219 79 34 30 30 16 16

Attempt 8
---------

Attempt 8 ran with only the top's signoff run beside it, on 8 threads, and
finished. The router ended with 2 violations after about 14 passes, and the
flow's final report and GDS ran on the result:

.. code-block:: text

   ECO: 2 routing violations
   slow   max  worst slack -265.4
   slow   min  worst slack -22.3
   fast   max  worst slack 147.5
   fast   min  worst slack -18.5
   tns max -545.3

Setup is far worse than before routing (+4.3 ps) and than run 4 as routed
(-22.2 ps), and hold misses at both corners.

Reading attempt 8
-----------------

The worst paths of attempt 8, timed on its own extraction at SS, are data
paths through cells that the ECO had changed:

.. code-block:: text

   1   51.5  425.7   85.4 1020.6 ^ u_write_crossbar/_5374_/Y (AO21x2_ASAP7_75t_R)
   1   11.3  266.0  503.9 1524.4 ^ g_bank[7].u_collar/wire15251/Y (HB1xp67_ASAP7_75t_R)
   ...
   1   29.5  698.0  336.1 1372.5 ^ hold13699/Y (HB3xp67_ASAP7_75t_R)

The first is a 97 um crossbar net that repair_design split with a buffer,
and it picked the delay cell HB1xp67 as that buffer. The ECO session read
the platform's cells but never set the flow's list of cells not to use,
which the flow's stage scripts set each for themselves, so the whole
library was open to every repair. The rerouted half of that net also came
out at 51 fF for 30 um. The second is a merged hold chain: the chain's
cells had stood along the wire, and the one delay cell kept at its head now
drove the whole length. Of the 729 chains merged, 56 spread over more than
5 um. Before routing, both nets still carried the short wires of their
extraction, so repair saw neither.

Attempt 9 sets the flow's list of cells not to use right after reading the
database, frees HB1xp67 for hold repair only, leaves the hold chains as
they are, and buffers clock leaf sinks only beyond 75 um. It touched 591
nets instead of 2,013 and read, before routing:

.. code-block:: text

   ECO repaired: slow setup 4.3 ps, hold 16.2 ps
   ECO repaired: fast setup 153.1 ps, hold 10.0 ps
   ECO repaired: setup TNS 0.0 ps
   ECO: 6 nets with routing violations
   ECO: wires of 591 nets removed

Its first run was killed by the out-of-memory killer in the router at one
violation left, when the top's placement and a power and IR run started
beside it (26.0 GB resident). It was started again with only top run H
beside it, and had reached 36 violations after about 16 passes when this record
was written. No database of attempt 9 has been judged yet.

Attempt 10
----------

Attempt 10 is attempt 9's script (commit 51bb5e4) run again, this time
with only smaller jobs beside it (flat timing sessions, a top placement
trial, then top run I up to its router), and it took 3 hours 12 minutes. Its router needed all 30 passes, stayed at 36
violations from pass 12 to 15 and ended with one M3 spacing fault
(u_line_index/_2531_ against VSS at 104.03, 131.74). Before routing it read
as attempt 9, and after routing the flow's corner report reads:

.. code-block:: text

   slow   max  worst slack -19.3
   slow   min  worst slack -20.4
   fast   max  worst slack 148.7
   fast   min  worst slack -27.5

The hold misses are at registers whose clock the ECO had delayed. The step
that gives far clock sinks a buffer of their own took two sinks of the net
clknet_4_8__leaf_clk_regs, which were not registers but leaf buffers that
the tree had added later, and put a BUFx4 in front of them. As routed, that
buffer and its wire add 62.4 ps to the whole leaf, and the paths into it
miss hold at FF:

.. code-block:: text

   2   14.0   28.0   62.4  268.3 ^ clock_reach_215243/Y (BUFx4_ASAP7_75t_L)
  12   10.6   10.8   29.7  298.0 ^ clkbuf_leaf_112_clk_regs/Y (BUFx24_ASAP7_75t_L)
                             -27.5   slack (VIOLATED)   g_bank[6].u_collar/expect_q
                             -26.0   slack (VIOLATED)   mbist_write_q

The same step now takes register, clock gate and macro clock pins only. The
fix has not been routed yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Attempt 10
   * - setup WNS at SS (ps)
     - -22.2
     - -19.3
   * - hold WNS at SS / FF (ps)
     - +8.5 / -5.0
     - -20.4 / -27.5
   * - router violations
     - 13
     - 1
   * - slew, pins over 320 ps at SS
     - 545, up to 470 ps
     - 130, up to 362 ps
   * - port register skew at SS (ps)
     -
     - 83.5 (limit 55.6)
   * - clock slew at TT (ps)
     - 81.6
     - 60.8
   * - static IR drop, VDD / VSS
     - 0.70% / 0.66%
     - 0.68% / 0.63%

The figures after routing come from the full signoff run on attempt 10
(build/signoff/full_slice_eco10, SIGNOFF OPEN: 23 checks passed, and
routing, ir, slack, clocks, electrical and record open), which also passed
LVS, DRC, equivalence, gate-level simulation and mutants on the ECO's
database. The port skew miss is the delayed leaf again (mbist_write_q at
449 ps against a mean of 365 ps). Attempt 10's views are the slice views
for the top from here on.

IR drop
-------

The ir check's current file for run 4 shows where the drop lies. The worst
point is a clock leaf buffer at the left end of a channel row, beside
bank 2's SRAM, where the row's 0.018 um M2 rail is fed from one side only,
through a single-cut via stack up to the M5 stripe 1.35 um away:

.. code-block:: text

   M2 81.1890 62.3700  M2 81.4050 62.3700  2.661e-05
   M2 82.4850 62.3700  M3 82.5720 62.3700  3.630e-05
   M5 82.5720 62.3700  M5 82.5720 62.9100  3.657e-05

With the M5 stripes at 2.7 um instead of 5.4 um, rebuilt on run 4's
database and judged by power and ir alone, the drop read 0.56% on VDD and
0.52% on VSS, against 0.70% and 0.66% and the limit of 0.4%. A denser M5
grid alone is therefore not enough. The next slice run needs it together
with an M5 stripe at each end of the channel rows, where the SRAM halos end
them.

Open
----

The next attempt needs the fixed clock step above, which before routing
gives buffers to three ring_clk leaves only (ECO script of this commit, run
up to its repair on run 4). The stage still takes about three hours and
26 GB.
The slice's IR drop needs a new slice run with the grid above.

ECO on run 9
------------

The ECO stage ran on routed slice run 9 (12 threads, nothing heavy beside
it except where noted). Its first session, before any repair, read the
routed database against the flow's SDC of that time:

.. code-block:: text

   ECO routed: slow setup -53.9 ps, hold 3.5 ps
   ECO routed: fast setup 162.2 ps, hold -10.7 ps
   ECO routed: setup TNS -535.9 ps

The -53.9 ps was the one-period bound from ``rst_n``, which a maximum input
delay at the mean clock edge had made 356.6 ps tighter. The flow's SDC now
gives the reset pins a minimum input delay only (commit 4f9e8d2), and the
second session read -6.5 ps of setup at SS, the run's own figure, with the
removal miss on ``ring_rst_n`` at -10.7 ps at FF. Its clock step buffered
the two leaves whose sinks stand over 45 um from their driver
(``clock_free_8_leaf_4`` and ``leaf_5``, the one at 103 ps of slew at TT),
``repair_design`` put 25 buffers on 28 nets over the slew limit, and
timing repair ended at +0.7 ps of setup at SS and +10.0 ps of hold at FF
with 361 delay cells, since the flow's 10 ps hold margin held 351 endpoints
of which only 4 missed. The detailed router's passes read:

.. code-block:: text

   13096 3804 2990 2162 1780 1646 1455 1378 1210

at 11 to 19 minutes a pass, slower than run 9's own routing, and we stopped
it after nine passes. The third session repaired hold to 6 ps of margin (71
delay cells, wires of 111 nets removed instead of 393), and its first pass
still left 12,894 violations, so the number of changed nets was not the
cause. It was killed by the kernel's out-of-memory killer in its fourth
pass, when a dry run of CI started beside it.

The cause is the ECO's own global route. The router keeps a net's wires
only inside its guides, and the global route run at the start of the ECO,
for the resizer's estimates, gave every net new guides. On run 9's database
with the guides that its own global route left there, the router's first
pass reads 23 violations. The ECO now saves every net's guides before its
global route and puts them back on every net whose wires it keeps (commit
59a1f40).

The fourth session (commit 59a1f40) put the guides back on 54,828 nets and
repaired as the third. Its router's passes read:

.. code-block:: text

   2766 2011 1319 1010 837 685

with the first pass at 9 min 56 s and the later ones at 3 to 14 minutes. The violations left after the first
pass lie mostly on M2 (486 end-of-line keep-outs and 362 shorts) and M3.
The ECO added 98 cells among locked, routed cells, and where the
violations stand was not read, since the router writes its report only at
the end. This session had not finished when this record was written.

ECO on run 11
-------------

The ECO stage ran on routed slice run 11 with the scripts of commit
e4c8d98 (``make eco-slice``, 12 threads). Its repair before routing, on the
flow's SDC:

.. code-block:: text

   ECO routed: slow setup -15.8 ps, hold 23.0 ps
   ECO routed: fast setup 137.9 ps, hold -3.9 ps
   ECO routed: setup TNS -19.9 ps
   ECO: clknet_3_0__leaf_clk gets a buffer for 1 sinks at 23.921 61.716
   ECO: clock_gate_8_leaf_0_net gets a buffer for 1 sinks at 121.867 87.615
   [INFO RSZ-0038] Inserted 17 buffers in 17 nets.
   [INFO RSZ-0032] Inserted 145 hold buffers.
   ECO repaired: slow setup 6.6 ps, hold 26.4 ps
   ECO repaired: fast setup 138.1 ps, hold 6.1 ps
   ECO: 16 nets with routing violations
   ECO: wires of 202 nets removed
   ECO: guides of the routed database put back on 53336 nets

With the routed database's guides on the nets whose wires it keeps, the
router started from 3,463 violations and converged, where run 9's ECO had
not:

.. code-block:: text

   3463 608 448 116 48 36 31 22 22 10 10 10 10 10 17 16 16 16 10 10 10 10 19 10 10 8 8 7

The stage took 46 minutes in all, 40 of them detailed routing at a peak
of 29.0 GB, and left 7 violations against run 11's 23. The
flow's SDC bounds ``scan_out`` by the shift budget only, so the repair did
not see the 109.9 ps miss at ``scan_out[7]`` that the sign-off modes read.

The sign-off checks ran in groups on the ECO's database (the
configuration's default results, commit ae93ddd):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 11 after its ECO
     - Run 11 before it
   * - slack
     - setup -26.9 ps at SS, 13 endpoints, TNS -136.1 ps, worst from
       ``g_reader[0].u_port/head_ring_q`` into the other read port's head
       register; -109.9 ps at ``scan_out[7]``; hold met in every mode
     - setup -15.8 ps at four clock gate enables, -109.9 ps at
       ``scan_out[7]``; hold -3.9 ps at FF at 15 SRAM write data pins
   * - electrical
     - 17 pins over 320 ps at SS, up to 616 ps
       (``u_write_crossbar/_5441_/B2``)
     - clean
   * - routing
     - 7 violations (6 M4 shorts of three read data wires at the pin edges
       of banks 3, 4 and 6, one M4 spacing fault at bank 6)
     - 23
   * - lvs
     - 2 shorts (VDD with a read data bit of bank 6, VSS with read data
       bits of banks 3 and 4)
     - 3
   * - skew over registers and SRAM clock pins (``make skew``)
     - 76.0 ps at SS, 44.3 ps at FF
     - 56.4 ps at SS, 42.7 ps at FF
   * - placement, size, structure, grid, macros, corners, parasitics,
       equivalence
     - pass
     - pass

The repair's setup figure (+6.6 ps at SS) was read on estimated wires for
the nets it changed; after their detailed routing the worst path, between
the read ports' head registers, reads -26.9 ps. The latest clock pin is
now lockup latch ``scan_lockup_3_25`` at 413.2 ps at SS (393.5 ps was the
latest before), and its clock comes from ``clock_reach_114454``, one of
the two buffers the ECO put at far clock sinks, so that buffer is the
skew's 20 ps. The slew pins were clean before the ECO. Power, IR drop,
crossings and the gate-level testbench were not run again on the ECO's
database, which adds 165 cells to run 11's. The ECO's output is therefore not
better than its input on every count: it fixes hold and most of the
router's faults and loses setup, slew and skew. The next ECO should keep
the clock sinks as they are, since run 11's tree already meets the skew
limit, and time the changed nets on their routed wires before it ends.

A whole ``signoff run`` of the slice on the ECO's database (commit
4e2dade, 10 cores, 50 minutes) then read:

.. code-block:: text

   SIGNOFF FAIL tsu_slice (not signed off): 24 passed; failed: record; open: routing, lvs, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

It passes lock, design, bench, coverage, mutants, gate-level testbench,
equivalence, rtl, structure, crossings, placement, macros, grid, power
(57.57 mW), IR drop, DRC, corners, parasitics, clocks, sdc, constrained,
exceptions and goals. The record check failed because ``runs/signoff.csv``
still held ECO attempt 10's figures (44,211 synthesized cells, -19.3 ps of
setup); run 11's were then written with ``signoff run --record`` on the
checks that give them.

With the record in place, a second whole run on the same database
(commit a1dff62, 3 jobs, 1 h 17 min, beside the top's routing) read
SIGNOFF OPEN. It ran from a second checkout of that commit, without the
locked limits' reference beside it, so lock read N/A there; ``signoff
lock`` passes in the project's checkout.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN tsu_slice (not signed off): 24 passed; open: routing, lvs, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every figure of the open checks is the one above: setup -26.9 ps at SS
and -109.9 ps at ``scan_out[7]``, 17 slew pins up to 616 ps, 7 router
violations and 2 LVS shorts; hold +6.0 ps at FF, clock slew 56.6 ps at TT,
IR drop 0.24%, 40,734 logic cells and 53.8% utilization.
