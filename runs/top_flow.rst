Top-level flow
==============

The top was taken from its netlist through floorplan, grid, placement with
scan stitching, clock tree and global route on slice views written from the
slice's clock-tree database (an abstract with the M6 bands open, and slow
and fast models on placement-estimated wires). Their timing is an estimate.
Run A used the first slice outline (198.2 x 173.9 um), runs B and C the
present one (242.1 x 142.3 um), whose pins are the same as those of the
routed slice.

.. list-table::
   :header-rows: 1

   * - Run and stage
     - Setup WNS at SS (ps)
     - TNS (ps)
     - Hold at FF (ps)
     - Overflow
     - Cells
   * - A, placement
     - +16.4
     - 0
     - +14.2, ideal clocks
     -
     - 24,164
   * - A, clock tree
     - -161.7
     - -8,144
     - +9.8
     -
     - 25,440
   * - A, global route
     - -173.9
     - -10,096
     - +10.0
     - 0
     - 25,519
   * - A, detailed route
     -
     -
     -
     - 0 violations (8,088 after the first pass, 45 minutes)
     -
   * - B, global route
     - -210.8
     - -10,155
     - +9.5
     - 0
     - 28,420
   * - C, global route, rows in the channels cut under the bands
     - -246.9
     - -9,645
     - +9.5
     - 0
     - 28,492

Run D used views written from the clock-tree database of slice run 4,
whose pins moved with its new placement density. After the tree it read
setup WNS -134.5 ps at SS and hold +10.0 ps, and global routing ended with 0
overflow. Detailed routing ended with 0 violations after seven passes
(8,049, 1,099, 607, 37, 4, 4, 0), on 3 threads. Fill ran, and the GDS was
merged with the GDS of routed slice run 4. The top has 16 chains with 18
lockup latches and 30,071 own logic cells. Its final timing report was
skipped by the flow's setting, and no signoff run has read it.

Runs E, F and G used the views of routed slice run 4: its abstract, its
slow and fast models on its extracted wires, and its GDS. Run E stopped in
global routing, where pin access found no access point on one pin of two
slices:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice_0/cons_rd_data[164] (tsu_slice).
   [ERROR DRT-0073] No access point for u_slice_4/cons_rd_data[164] (tsu_slice).

The routed abstract keeps every slice wire as an obstruction, and the M5
wire into this pin runs 18 nm into the pin shape, so the obstruction covered
part of the pin, and an M6 wire of the slice ran 30 nm below it. Run F cut
each obstruction back one spacing from the pins on its layer and stopped the
same way. Pin access alone, on the top's clock-tree database read from DEF,
passed once the M5 or the M6 obstruction next to the pin was left out, and
with obstructions cut back four spacings along each pin and one across it
(flow/lib/block_abstract.tcl). Neighbouring edge pins stand at least 72 nm
apart, so the cut only removes wire of the pin's own net. Run G, on that
abstract, passed pin access.

On the routed views the engine inputs started at -124.0 ps of hold at FF
(-142.4 ps on the estimated views of run D), and the balance took 15 delay
buffers ahead of the register root (17 in run D) to reach the 10 ps margin,
which left those inputs at -122.1 ps of setup at SS.

.. code-block:: text

   Balance round 0: engine inputs hold -124.0 ps at FF, setup 155.2 ps at SS
   Balance round 15: engine inputs hold 10.9 ps at FF, setup -122.1 ps at SS
   worst slack max -116.5
   worst slack min 10.0

Run G routed globally with 0 overflow, but detailed routing stalled:

.. code-block:: text

   passes 1 to 9: 8956 1547 1055 480 451 442 439 439 439

All but four of the 439 are M5 spacing faults between a top wire on a
spine-edge pin of a slice and the slice's obstruction beside that pin, 37 to
45 on each slice. The abstract writer's default bloat merges the slice's M5
wires next to a pin into one wide obstruction 24 nm from the pin (for
example 120 nm wide, from x = 30.480 um, beside scan_out[7]), which the top
cannot keep its spacing to, while the real wires there stand at the minimum
spacing of a wire on the pin's own track. We stopped run G by hand. The fix
for the next top run is an abstract that keeps the slice's wires as they are
(write_abstract_lef -bloat_factor 0: 1.97 million rectangles, 85 MB), with
the obstructions cut back from the pins as before. Without the cut, pin
access failed on cons_rd_data[144] of slices 0 and 4; with it, pin access
passed in the same test as above. No top run has been routed on it yet.

Run H
-----

Run H is the first top run on the unbloated abstract of routed slice run 4,
whose obstructions are the slice's wires as drawn, cut back from each pin
(pin access and the band check pass on it). It also has the new grid (see
IR drop of run D below), clock clusters within 40 um, and slew and
capacitance repair with margins of 30% and 20%. Global routing found no
overflow:

.. code-block:: text

   Total          8874529        452844            5.10%             0 /  0 /  0
   Total cells:                   28749

The clock balance ended at round 20 with engine inputs at +18.5 ps of hold
at FF and -147.3 ps of setup at SS (design review R26, as in run G), and the
flow read -141.8 ps of setup after the tree. Placement's slew repair
inserted 313 buffers on 140 nets. Detailed routing ran beside the slice's
ECO and had reached 30% of its first pass, with 1,562 violations, after 31
minutes. The run was not finished, so whether routing converges on this
abstract is still open, and nothing after global route was measured.

Unbuffered ports (trial)
------------------------

Run H counts 28,630 cells after global route, over the ceiling of 28,000.
A count by name showed 3,056 input and 2,838 output port buffers from the
flow's placement step, 3,860 hold buffers and 12 buffers that drove
nothing. The last were the placement's buffers on the old path from a
slice's last chain to scan_out, which stitching cut off at the port buffer
and left behind (they were also 12 of the 3,269 drivers without parasitics
in flat timing, the rest being the clock tree's dummy loads).
flow/tsu_top/scan_stitch.tcl now removes them, 20 to 21 a run.

We then tried the flow without port buffers, on the views of slice run 4
(WORK_HOME build/tsu_top_stitchtest). Placement came to 18,786 cells
instead of 24,416, but the buffers had been the only delay between the
slices' early outputs and the unit's pins:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run H, ports buffered
     - Trial, ports unbuffered
   * - clock tree, hold buffers
     - 1,311
     - 2,012
   * - clock tree, setup WNS at SS (ps)
     - -141.8
     - -123.6
   * - global route, hold buffers
     - 2,549
     - 5,367, then RSZ-0060 (buffer limit)
   * - global route, setup WNS at SS (ps)
     - -201.8 (190 endpoints)
     - -228.9 (616 endpoints)
   * - global route, hold WNS (ps)
     - +10.0
     - -14.7 (cons_wake[74])

The ports are buffered again. The cell count stays open with the engine
input balance (design review R26), which causes most of the hold buffers.

Runs I and J
------------

Run I had the stitching fix and the ports buffered, on the views of slice
run 4. It routed globally without overflow (29,784 cells, setup -213.5 ps
at SS on prod_credit_ready, hold +10.0 ps after 1,298 hold buffers at the
tree and 3,618 at global route). Its router reached only 20% of the first
pass (1,535 violations) in about 35 minutes, and we stopped it. The router
reads every shape of the unbloated abstract, 1.99 million rectangles of
slice wires and cells, although the top routes only in the channels, at
the slice edges and above M6.

flow/lib/block_abstract.tcl now keeps the exact shapes within 2 um of the
slice's outline and merges everything further in into one obstruction a
routing layer, with the M6 supply pins and the reserved band left open,
which leaves 61,003 rectangles. The band check passes on it. Run J used it
with the views of slice ECO attempt 10:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run I
     - Run J
   * - global route overflow
     - 0
     - 0
   * - cells after global route
     - 29,784
     - 27,999
   * - setup WNS at SS after global route (ps)
     - -213.5
     - -195.6 (166 endpoints)
   * - hold buffers, tree and global route
     - 1,298 and 3,618
     - 1,074 and 2,127
   * - first router pass
     - 20% after about 35 minutes
     - 50% after 15 minutes

Run K: estimated views, engine input window
-------------------------------------------

The build folders of the earlier runs were lost with their machine, so the
slice was rebuilt (slice run 5, runs/slice_route.rst). Run K took the top to
global route on views estimated from the clock-tree database of a first
build of run 5 (same netlist and placement, the earlier slice grid), with
the new V6 cut pitch in the top grid. Global routing found no overflow, and
the top has 31,392 cells after it (1,755 hold buffers at the tree and 4,399
at global route). The setup miss is the one of runs D to J:

.. code-block:: text

   Balance round 0: engine inputs hold -162.1 ps at FF, setup 228.9 ps at SS, slices 98.7 ps from the register mean at FF
   Balance round 20: engine inputs hold 18.5 ps at FF, setup -141.1 ps at SS, slices -93.8 ps from the register mean at FF
   final |  ... | -188.536 | -15646.3 | ... | 189 | u_slice_2/prod_credit_ready

The worst path shows where the time goes. The input delay counts from the
mean arrival of the top's registers, which the balance has pushed to
1,210 ps at SS (393 ps of trunk, 429 ps in 20 BUFx2 delay buffers, 359 ps of
tree), while the slice clock pin sees the clock at 602 ps. The slice model
asks 134.1 ps of setup at prod_credit_ready, which enters the slice's logic
without a register, and 105.9 ps at the registered prod_rsv_ring inputs,
which miss by -160.3 ps:

.. code-block:: text

   1210.5   u_credit_crossbar/g_destination[7].u_queue/credit_q[2]/CLK (reference)
    500.0   input external delay
   1734.3   u_slice_2/prod_credit_ready, data arrival
   1712.8   u_slice_2/clk, next edge
   -134.1   library setup time
   -188.5   slack

Each balance buffer gains about 9 ps of engine-input hold at FF and costs
about 18 ps of their setup at SS, so the 171 ps that the inputs lacked at FF
cost about 370 ps at SS, against 229 ps of room. Hold buffers on the inputs
themselves cost the same ratio. An early clock branch for the slice's port
registers (design review R26) also moves along that ratio for the
registered inputs. We counted what it would take on run 5's first clock
tree: 353 registers lie within six cells of the 378 engine input pins, 271
of them behind the four producer ports' beat clock gates, each with a gated
subtree of three buffer levels, and the slice's ungated tree carries two
delay buffers and a root buffer that match it to those gated branches. The
fix is still open, and these figures come from estimated views.

Sign-off of run D
-----------------

.. image:: tsu_top_routed.png

The picture shows run D's M4 (blue), M5 (red) and M7 (green) from its
merged GDS, drawn by ``make top-picture``.

Run D is the only routed top. Its full ``signoff run`` read it with the
views of routed slice run 4 (LEF, slow, typical and fast models, GDS). It
was routed on the estimated abstract, which had none of the slice's wires,
and the GDS merge shows what that costs:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 1801 s
         fail shorts: 15 shorts: VDD to VSS to clk_slice_column_net_0 to clk_slice_column_net_1, ...
   OPEN  macros       6 of 7 items passed, 1971 s
         fail lef/tsu_slice: 11 differences from the LEF that the layout was made with
   OPEN  slack        71 of 90 items passed, 2533 s
         fail setup/func/SS: -0.18669 ns, prod_credit_ready[3] to u_slice_3/prod_credit_ready; 159 of 10130 endpoints miss
         fail hold/func/SS: -0.026542 ns, u_slice_7/crd_out_count[2] to u_credit_crossbar/g_source[7].u_ingress/...
         fail output_hold/func/SS: -0.010152 ns, u_slice_7/cons_wake[21] to cons_wake[245]
   OPEN  electrical   16 of 31 items passed, 2532 s
         fail slew/func/SS: 129 pins over; worst u_credit_crossbar/g_destination[0].u_queue/place8967/A 0.4123 ns

The top's crossings were first judged here. The scan inputs outside shift,
a chain that leaves through a ring_clk lockup latch, the slices' fail bits
into the TAP and the slice pins that lead into the slices' own
synchronizers had no entry. They are now listed in the configuration, and a
crossings-only run on the same database passes. Power and IR stopped on a
macro power for the SRAMs, which sit inside the slices; without it, power
passes with each slice at the 59.65 mW of its own run.

The IR check, in a run of its own with the bumps as sources, read a static
drop of 6.36% on VDD and 5.17% on VSS at 484.6 mW, against 2.0%, with the
worst point inside slice 5 (the diagnosis follows below). Lock, design,
bench, coverage, gate-level simulation, size, equivalence, rtl, structure,
placement, grid, routing, antenna, power, corners and parasitics passed.
Mutants, sdc, constrained, exceptions and goals passed too. The clock check
read a clock slew of 156.7 ps at TT on the TAP's status synchronizers (99
pins over 60 ps). The DRC deck found 1,790 markers in rules that stock
blocks do not break, at the slices' outer and spine edges, where the top's
wires meet the routed slices (694 M6.S.1, 420 M4.S.1, 397 M4.AUX.3, 239
M6.AUX.3 and 40 in six more rules). The run took 3 hours on 3 threads.

Flat timing of slice run 4 with run D (``make flat-timing``) reads setup at
SS -42.4 ps in func and mbist (prod_credit_ready), -244.4 ps in shift and
capture (rst_n to the far slices) and -256.5 ps in jtag (test_mode to the
far slices), and hold -43.6 ps at SS and -35.6 ps at FF. Skew across the
unit is 344.9 ps at SS. Chain balance, the top floorplan check, SLVT share
and utilization pass on the same databases.

IR drop of run D
----------------

The check's current file shows how a slice is fed. Each slice's current
enters at the middle of each of its 16 M6 supply pins per net, about 5 mA a
pin, and runs along the pin to the nearest M7 strap of its net. With M7
straps 10.8 um apart per pair, that was up to 5 um of a 0.288 um wide M6
strap:

.. code-block:: text

   M6 371.3040 76.5930  M6 376.3800 76.5930  3.865e-03
   M6 376.3800 76.5930  M6 382.1040 76.5930  3.796e-03

From the M7 strap the current then ran up to M8 and along it, up to 6 um,
to the nearest VDD strap on M9, since a 16 um bump pad covered one M9 strap
of VDD at a 10 um pitch per pair. The M8, M9 and slice M7 layers were
rebuilt on run D's database with each change, and only power and ir were
run on the result (M8 and M9 carry no signal wires; the new M7 over the
slices overlaps the top's M7 wires, so those databases serve the IR figure
only):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - run D as routed
     - 6.36%
     - 5.17%
   * - M7 straps of the slices' own at 5.4 um, VDD on each slice's middle
     - 4.11%
     - 3.58%
   * - the same, with M8 and M9 at 8 um per pair
     - 3.55%
     - 3.53%
   * - the same, with M8 and M9 at 6 um per pair
     - 2.41%
     - 2.95%
   * - M7 at 5.4 um per pair over the whole unit, M8 and M9 at 6 um
     - 2.84%
     - 2.84%
   * - the same, with the M6-to-M7 vias at a cut pitch of 0.08 um instead
       of 0.34 um across M7 (the grid of the flow now)
     - 2.54%
     - 2.51%

The slices' own M7 straps stopped the flow's grid step at floorplan, since
pdngen could not repair the channels at the spine's left end (PDN-0179).
The grid now has M7 at 5.4 um per pair over the whole unit, at an offset that
puts a strap of each net within 0.9 um of every slice's middle, and M8 and
M9 at 6 um per pair. The worst points are now where a slice's middle lies
farthest from a strap of the net (slice 0 on VDD, 0.86 um, and slice 6 on
VSS, 0.6 um). The remaining drop
lies in the via from each M6 pin to M7 and in the M6 run beside it. The
flow's V6 arrays were 0.34 um apart across M7 to keep the deck's 45 nm cut
spacing; 0.08 um is the closest pitch that keeps it, and it read 2.54% on
VDD and 2.51% on VSS (power and ir only, on run D's database rebuilt with it,
build/signoff/topir_g against 2.84% in topir_f2 under the same conditions).
No routed top has this grid yet. Figures here rest on the slice views of
routed run 4.

Fixes on the way
----------------

The stock tree builder ran out of hold buffers (RSZ-0060 after 6,792). The
clock now runs on a trunk of BUFx12 buffers at most 100 um apart from the clk
pin to the middle of the spine, and from there on a fixed tree to the eight
slice clock pins. A separate root feeds the top's own registers, and the tree
builder only builds below that root. Net names differ from buffer names,
since a net named like its buffer lost its parasitics (STA-1652).

The first placement missed by 334.5 ps on a scan hop from slice chain 6 (clk)
into chain 7 (ring_clk), which had no lockup latch. The top's stitching now
finds such hops from the timing model and adds a DLLx1, and the slice's
chains now start and end on clk.

Open
----

Three groups of paths miss setup at SS:

- Engine inputs, 148 to 173 endpoints, worst -133 to -168 ps. The slice
  model's input hold arc is about 163 ps at FF, since the input registers
  sit behind the slice's own clock insertion. Each BUFx2 added ahead of the
  top's register root gains about 9 ps of hold at FF and costs about 18.5 ps
  of setup at SS, so the window between hold at FF and setup at SS closes
  before both are met. We balanced for hold. The fix we plan is inside the
  slice: clock the port registers from an early branch, which shrinks the
  input hold arc and leaves the slice's own input budget room.
- Scan hops from clk to ring_clk flops, -160 to -175 ps in the flow, which
  timed them between a 1.111 ns and a 10 ns clock. The flow SDC now bounds
  them to one clk period, since the shift mode signs them off. No top run
  has used that SDC yet.
- Resets to slices 3 and 7, up to -247 ps. The 1,111 ps bound leaves the top
  about 530 ps after the slice model's 581 ps arc, which does not reach the
  far end of the 1 mm spine.

The cells after global route (28,420 and 28,492) are over the top's ceiling
of 28,000, mostly from 2,100 hold buffers on engine outputs and lockups.
Skew counted through the slices is about 250 to 340 ps at SS against the
limit of 100 ps. The IR drop of the stock analysis with its default sources
was 14.3% in run A, in the middle channel at the height of the bands, and
1.0% in run C after the rows there were cut. The sign-off ir check with the
bumps has not run.

Run L: views of slice run 7's tree
----------------------------------

Run L is the top on views written from slice run 7's clock tree database, so
its slices carry the credit return buffer beside the ``prod_credit_`` pins
and the ``test_mode`` synchronizer. The top's own scripts are those of run K,
with the balance by delay buffers, so this run judges the slice changes and
not the planned clock structure. It was built from commit e0a773b, 4
threads, to global route. Timing below is from a session of our own on the
global-route database at SS, with wires estimated from the global routes
(estimate: slice views from the clock tree database).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D (routed, estimated views)
     - Run K (global route)
     - Run L (global route)
   * - ``prod_credit_ready`` into the slices, setup at SS
     - -186.7 ps
     - -188.5 ps
     - -5.7 ps (slices 2 and 6), +1.7 ps (slice 7)
   * - worst setup at SS
     - -186.7 ps
     - -188.5 ps
     - -153.3 ps, engine inputs ``prod_rsv_ring`` and ``prod_valid``
   * - worst hold at SS
     - -26.5 ps
     - +10.0 ps
     - +9.3 ps
   * - ``test_mode`` into the slices, bound of one clk period
     - -256.5 ps (flat, jtag)
     -
     - +91.4 ps at the worst slice pin

The credit ready now meets setup within 6 ps at the slice pins, where it
missed by 187 ps. What binds is the engine input window (design review
R26): the balance put the top's registers late to meet the slices' input
hold at FF, and the engine inputs then miss setup at SS. The global route
had no overflow, and hold repair added 4,508 buffers in 38 minutes. The
planned clock structure, with the top's registers on copies of the slice
insertion, is what removes the balance chains.

Runs M and N: the top's registers on copies of the slice tree
--------------------------------------------------------------

Run L's balance moved every top register behind delay buffers, and each
buffer gave 9 ps of hold at FF for 18 ps of setup at SS. Runs M and N put
the top's registers on copies of the slice tree instead, as the plan's clock
distribution section describes: each column buffer of the H-tree also
drives a copy root, the builder makes the copy's root tree, and branches of
at most 128 registers carry the slice's BUFx4f, BUFx12f and BUFx4f leaf
levels. Each branch is sized to the slice pins' arrival plus the middle of
the slice's insertion range in its Liberty model. Both runs restart from run
L's placement (commit e0a773b) with the top's clock scripts of commit
f84ca43 and later, on slice views written from the designed slice tree's
clock-tree database (estimate), 3 threads.

In run M the H-tree was the three stages of run L, and the builder's
long-wire repair had put two buffers into one arm of the middle buffer's net
and one into the other, so slices 2, 3, 6 and 7 saw the clock 29 ps before
slices 0, 1, 4 and 5 at SS after the tree (54 ps after global route).
Run N builds the H-tree with an arm buffer halfway to each half, keeps every
H-tree net from repair, and its slice pins arrive within 6 ps of each other
after the tree. The figures are from the flow's logs with both corners
loaded, and after global route from a session of our own for each corner on
the global-route database, with wires estimated from the global routes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run L (global route)
     - Run M
     - Run N
   * - slice clock pins at SS after global route, earliest to latest
     -
     - 665.5 to 724.3 ps
     - 730.1 to 740.1 ps
   * - engine inputs before repair after the tree, setup at SS / hold at FF
     -
     - +84.3 / -44.6 ps
     - +103.1 / -39.1 ps
   * - after the tree and its repair, setup / hold, both corners
     -
     - +0.3 / +0.2 ps
     - +0.3 / +4.9 ps
   * - hold buffers at the tree / at global route
     - 1,092 / 4,508
     - 9,862 / 945
     - 9,624 / 43
   * - global route overflow
     - 0
     - 0
     - 0
   * - worst setup at SS after global route
     - -153.3 ps (engine inputs)
     - -6.0 ps (``rst_n`` to slices 3 and 7)
     - -18.2 ps (``ring_rst_n`` to slices 3 and 7)
   * - engine inputs after global route, setup at SS / hold at FF
     - -153.3 ps / not read
     - +0.3 / -9.1 ps
     - +0.05 / +12.6 ps
   * - ``prod_credit_ready`` into the slices, setup at SS
     - -5.7 ps
     - +137.7 ps
     - +126.6 ps
   * - TNS at SS after global route
     - -13.2 ns
     - -10.5 ps
     - -35.7 ps
   * - worst hold after global route, SS / FF
     - +9.3 ps / not read
     - +22.8 / -9.1 ps
     - +22.5 / +10.0 ps
   * - wall time of the tree / global route stage
     - 55 / 44 min (4 threads)
     - 17 / 19 min
     - 13 / 10 min

With the copies the engine inputs meet both corners, with 0.05 ps of setup
at SS and 12.6 ps of hold at FF in run N, where the balance by delay
buffers missed setup by 153 ps. The window is narrow, as the plan's clock
distribution section explains, and hold repair takes about 9,600 delay
cells on the 3,000 engine input bits. What remains at global route are the
reset bounds of one clk period from the pins at the left end of the spine
to the slices at the far right, 18 ps short for ``ring_rst_n`` in run N.
Repair does not buffer these paths further; a buffered reset trunk along
the spine, built like the clock trunk, is the fix we expect to try next.
Neither run was detail-routed, and the slice views rest on the clock-tree
database, so the unit skew has not been measured on them.

Run O: reset trunks
-------------------

Run O tried to close the reset bounds with a designed trunk for each of
``rst_n`` and ``ring_rst_n``: fixed BUFx12 buffers down the middle of the
spine, about 85 um apart, with one at each column of slices driving the
reset pins there, kept from repair so that the trunk stayed as drawn
(commit d1816ed, from run N's scripts, restarted at global placement). It
made the bound worse:

.. list-table::
   :header-rows: 1

   * - ``ring_rst_n`` to slice 3 or 7, setup at SS
     - Run N (repair's buffering)
     - Run O (fixed trunk)
   * - after the tree
     - met (worst of the design +0.3 ps)
     - -127.2 ps
   * - after global route and its repair
     - -18.2 ps
     - -91.3 ps

Each stage of the fixed chain took 67 ps at SS, and repair could not size
buffers that were kept from it, where its own buffering of run N used
larger SLVT buffers at shorter spacing. The slice's own arc takes 561 ps of
the 1,111 ps bound, since the slice's single Liberty view also carries the
test-mode path from the reset pin to every register's synchronous reset.
The trunk was removed again (commit 0b50096). The bound's share inside the
slice, not the top's wire, is where the next attempt should look.

Run P: copies sized at both corners
-----------------------------------

The copies of run N arrive about 17 ps early at SS and 55 ps early at FF
against the middle of the slice's insertion range, because they carry less
wire than the slice's tree (design review R51). Run P judged each branch
size by the worse of its two offsets (commit cab34d5, run N's placement and
views, 3 threads). The means did not move, since a larger or smaller buffer
shifts both corners together:

.. list-table::
   :header-rows: 1

   * - Column 0 copy
     - Run N (SS only)
     - Run P (SS and FF)
   * - mean at SS, against 937.0 ps
     - 918.0 ps
     - 916.5 ps
   * - mean at FF, against 557.9 ps
     - 505.3 ps
     - 506.0 ps
   * - engine inputs before repair, setup at SS / hold at FF
     - +103.1 / -39.1 ps
     - +103.1 / -39.1 ps
   * - hold buffers after the tree
     - 9,624
     - 9,628

The change was reverted (commit da3422e) and run P stopped in its global
route. A probe with SLVT buffers in the copies' branches and leaves (a
throwaway variant of the scripts, stopped after the sizing) did no better:
the copy of column 0 took 219 ps at SS and 113 ps at FF from the slice pin,
a ratio of 0.52 against 0.50 with LVT and about 0.66 for the slice's
Liberty range, and could not be slowed to the SS target. The FF offset
needs the copy to carry the slice tree's share of wire, which neither size
nor threshold voltage gives.

Functional slice views
----------------------

The slice's Liberty models are now written with ``test_mode`` and its
synchronized copy held at 0 (commit 147f192, design review R47).
Written that way from slice run 8's clock tree database, the slow model's
``rst_n`` check against ``clk`` went from 567 ps to -209 ps, ``ring_rst_n``
from 561 ps to -72 ps, and ``test_mode`` has no arc left. Run N's global
route timed again on these views, in our own STA session with the flow's
SDC (3 threads, estimate):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run N, views with ``test_mode`` free
     - Run N, functional views
   * - ``rst_n`` / ``ring_rst_n`` to slices 3 and 7, setup at SS
     - -18.2 ps (``ring_rst_n``)
     - +657.7 / +669.4 ps
   * - engine inputs, setup at SS
     - +0.05 ps
     - -3.1 ps (``prod_rsv_ring[2]`` of slices 3 and 7)
   * - engine inputs, hold at FF
     - at least +10.0 ps (the design's worst hold)
     - -4.5 ps (``prod_data[188]`` of slice 5)
   * - setup TNS at SS
     - -35.7 ps
     - -13.9 ps

The new views also come from another clock tree database (slice run 8's,
where the old ones came from an earlier database of the designed tree), so
the engine inputs moved by a few picoseconds either way. The window there is about
12 ps (design review R48), and the top's repair must run again on the
routed slice's views.

Run Q: run N's global route detail-routed (stopped)
---------------------------------------------------

Run N's global route went into the detailed router on the abstract of the
designed slice tree's clock-tree database (3 threads, commit 147f192). The
first pass left 7,662 violations after 75 minutes, and the second was at
20% with 5,863 after another 30 minutes when we stopped it, to give its
cores to run R. The abstract of a routed slice keeps the slice's wires
within 2 um of its edges, so routing at the slice edges on this one would
have had to be redone anyway.

Run R: chains by branch and functional views
--------------------------------------------

Run R placed run L's floorplan again with the stitching of commit 53f4652
(a lockup latch at every hop between two chains of one slice) and took it
through the tree and global route, where ``scan_branches.tcl`` restitched
the top's shares on the copies' branches (design review R52). The slice
views are the functional ones written from slice run 8's tree (estimate),
3 threads. Timing is from our own STA session on the global route with the
flow's SDC.

.. code-block:: text

   Scan stitch: 16 chains of 3122 to 3123 flops, 66 lockup latches, 20 buffers removed
   Scan branches: 273 changes of branch, 128 lockup latches added
   Engine inputs: worst setup slack 116.2 ps at slow
   Engine inputs: worst hold slack -43.6 ps at fast
   [INFO RSZ-0032] Inserted 10666 hold buffers.
   Total          7068999        481356            6.81%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - Figure after global route
     - Run N (old views)
     - Run R
   * - lockup latches in the top's chains
     - 18
     - 194
   * - hold buffers at the tree
     - 9,624
     - 10,666
   * - setup WNS at SS (ps)
     - -18.2 (reset bound)
     - -7.1 (``prod_rsv_ring[1]`` of slice 4, the only endpoint)
   * - engine inputs, hold at FF (ps)
     - at least +10.0
     - +11.9
   * - reset bounds to slices 3 and 7 (ps)
     - -18.2
     - +414.6
   * - ``prod_credit_ready`` setup at SS (ps)
     - +126.6
     - +108.0
   * - slice clock pins at SS / FF (ps)
     - 730 to 740 / 470 to 478
     - 694.5 to 714.9 / 440.0 to 458.0

The chains and the reset bounds came out as intended. Two things got worse
against run N. The slice pins now spread over 20.4 ps instead of 10, with
slices 2 and 6 latest, against the 10 ps of the plan's budget (design
review R49). The buffers stand exactly where run N had them, and the
difference lies in one wire: the right half buffer's net takes 38.2 ps at
SS from its output to column 2's input, where the left one takes 22.0 ps to
column 0's, so the global route gave the right half's net a slower path
through the new placement (the right half's net on M4, the other three of
its stage on M6). A probe on run R's tree with every clock net held to M6
and M7 (our own global route session, no repair) spread the pins over 19.6
ps as well, with slices 1 and 5 latest, so the layer range alone does not
balance them. The two nets of each H-tree stage need to be routed alike. And the engine inputs miss setup by
7.1 ps at one pin while they keep 11.9 ps of hold at FF, the window of
design review R48 again. Run R was not detail-routed.

Timed again on the views of routed slice run 9 (functional, from its
extracted parasitics), run R's global route reads setup -2.7 ps at SS at
the same pin (the only miss) and hold -1.0 ps at FF on ``cons_rd_valid[1]``
of slice 2, with the reset bounds and ``prod_credit_ready`` (+115.6 ps)
met. The routed slice's models put its clock tree paths at 245.9 to
339.9 ps at SS.

Run S: the routed slice's abstract (stopped at global route)
------------------------------------------------------------

Run S is the first top built on the views of a routed slice: slice run 9's
abstract, which keeps the slice's wires within 2 um of its edges, and its
functional models written from extracted parasitics. It ran from synthesis
(commit 4f9e8d2 for the stages up to the tree, 93c5867 for the tree and
global route, 3 threads).

The tree stage stopped in its hold repair at the 40% limit of the
instances, with 12,238 delay cells in and one synchronizer flop of the TAP
still 0.13 ps short (RSZ-0060). Before repair the engine inputs missed hold
at FF by 56.6 ps, where run R on the tree database's views missed by 43.6
ps. With the limit at 60% (commit 93c5867) the stage finished with 12,443
delay cells, and global route then stopped on overflow:

.. code-block:: text

   Engine inputs: worst setup slack 128.1 ps at slow
   Engine inputs: worst hold slack -56.6 ps at fast
   [INFO RSZ-0032] Inserted 12443 hold buffers.
   M5              911831         20775            2.28%             0 /  3 / 19
   M6              618608         91808           14.84%             9 /  1 / 14801
   Total          6884844        482617            7.01%            10 /  6 / 14825
   [ERROR GRT-0116] Global routing finished with congestion.

Every gcell of the congestion report lies in the row just inside the spine
edge of the bottom slices (y 148.20 to 148.77 um), with no vertical
capacity left. The routed abstract has 80 M5 shapes within 2 um of the
spine edge and 602 along the outer edge, where the tree database's
abstract had none, but the congested gcells hold none of them, and its M6
obstructions are the same as before. The derated resources are lower on
every layer than in run R (M6 653,912 to 618,608). The spine holds about
as many cells as in run R after the tree (17,587 against 17,544, with 258
delay cells against 333), and nearly all delay cells stand along the outer
edges at the engine pins, so the spine's density is not the difference.
The cause of the M6 overflow has not been found. Run S was stopped there.

The engine input hold miss was traced in an STA session of our own on run
R's global route with routed slice run 9's fast model (placement
parasitics, estimate). The input delay of the engine ports is referenced to
the register clock pin nearest the mean arrival, a lockup latch on the copy
of column 1 (``scan_lockup_12_99``), and an input delay referenced to a pin
gets no reconvergence credit. The launch therefore counts the copy's whole
latency with the early derate and the capture counts the slice pin's with
the late derate, although both share the trunk up to ``clk_slice_root``:

.. code-block:: text

   695.2   input external delay (scan_lockup_12_99/CLK, early)
   746.0   data arrival time at u_slice_6/prod_data[189], after 3 delay cells
   607.5   u_slice_6/clk (late)
   117.1   library hold time (the slice's input arc)
   732.6   data required time
    13.4   slack (MET)

The 5% on each side costs about 65 ps at FF, and every engine input bit of
every slice pays it at the top, 12,443 delay cells in all. Design review
R48 asks the slice to take this margin into its own netlist, where it is
paid once for the eight instances. The copies also still arrive early
(design review R51), which moves the reference pin earlier at FF:

.. list-table::
   :header-rows: 1

   * - Copy
     - Mean at SS, against the target
     - Mean at FF, against the target
   * - column 0
     - 924.6 against 957.1 ps
     - 507.9 against 572.0 ps
   * - column 1
     - 909.3 against 952.5 ps
     - 498.2 against 569.8 ps
   * - column 2
     - 907.9 against 951.8 ps
     - 497.1 against 569.3 ps

Run T: a second buffer ahead of each copy
-----------------------------------------

The copies of run S could not be slowed to their SS target by sizing, so
each now starts with two BUFx12 at its column instead of one, the same
cell as the H-tree's stages (commit 3bbde6f). Run T is run S's placement
taken through the tree stage again with that change (3 threads):

.. list-table::
   :header-rows: 1

   * - Figure after the tree stage
     - Run S
     - Run T
   * - copies against their target at SS
     - 32 to 44 ps early
     - 12 to 21 ps early
   * - copies against their target at FF
     - 64 to 72 ps early
     - 54 to 60 ps early
   * - engine inputs before repair, setup at SS / hold at FF
     - +128.1 / -56.6 ps
     - +95.8 / -37.7 ps
   * - delay cells added by the repair
     - 12,443
     - 9,233
   * - setup / hold after the stage
     - +0.1 / +2.4 ps
     - +3.2 / +10.0 ps

A buffer adds about half as much at FF as at SS, so the FF offset of
design review R51 shrinks by only 10 to 12 ps; the copy still lacks the
slice tree's share of wire. Run T's global route (6 threads) overflows as
run S's did, 14,766 in all and 14,738 on M6, so the overflow does not come
from the delay cells.

Run U: the top on slice run 11's tree database
----------------------------------------------

Run U built the top from synthesis to global route on views estimated from
slice run 11's clock tree database (``make early-slice-views``, commit
3b53232, 4 threads, 24 minutes in all), while the slice was being routed.
It gives the top's chains on the slice's chains of the stitch by clock
gate, and its timing on the new slice's models. The abstract is the tree
database's, with no slice wires, so run U says nothing about the M6
overflow of runs S and T.

.. code-block:: text

   Scan stitch: 16 chains of 3186 to 3187 flops, 66 lockup latches, 24 buffers removed
   Scan branches: 262 changes of branch, 125 lockup latches added
   clk copy at column 0: 448 registers to 946.9 ps at SS, ... mean 946.0 ps at SS, 519.9 ps at FF against 562.4
   Engine inputs: worst setup slack 104.6 ps at slow
   Engine inputs: worst hold slack -31.6 ps at fast
   [INFO RSZ-0032] Inserted 8524 hold buffers.
   Total          7069160        466274            6.60%             0 /  0 /  0
   final |  1 |  22 |  0 |  0 |  1 | +0.0% |  -1.649 |  -1.6 |  -1.6 |  1 | u_slice_4/prod_rsv_ring[5]
   [INFO RSZ-0032] Inserted 180 hold buffers.

The top's chains carry 191 latches (66 from the first stitch and 125 from
the second by branch). The copies of the slice tree arrive 42 to 48 ps
early at FF (run T: 54 to 60), and the engine inputs miss hold by 31.6 ps
at FF before repair (run T: 37.7), which takes 8,524 delay cells (run T:
9,233). Global route has no overflow and leaves one engine input 1.6 ps
short of setup at SS (``prod_rsv_ring[5]`` of slice 4, as in run R), with
hold repaired to 10 ps at FF. All figures rest on estimated slice views.

Runs V and W: global route on routed slice run 11's abstract
------------------------------------------------------------

The routed abstract of slice run 11 keeps 25 M6 shapes within 2 um of the
spine edge, 756 um of slice wire in all, where the tree database's
abstract has none: the slice routes some long horizontal nets on M6 right
along its spine edge, in the first micron inside the outline. These fill
the top's gcell row that straddles that edge, which is where every
congested gcell of runs S and T lay. Run V built the top from synthesis
to global route on run 11's views as written (commit 8d6f2aa, 4 threads).
Run W did the same on a copy of the abstract with those 25 shapes taken
out, which is what an M6 obstruction along the slice's spine edge,
removed from the abstract like the reserved bands, would give. Both ran
beside the slice's ECO and were stopped after their global route to keep
memory for it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run V (abstract as routed)
     - Run W (spine-edge M6 removed)
   * - M6 capacity after derating
     - 619,071
     - 631,585
   * - global route
     - overflow at first, cleared by the router's extra iterations
     - no overflow from the start
   * - overflow at the end
     - 0 (M6 at 13.23%)
     - 0 (M6 at 13.76%)
   * - engine inputs before repair at the tree, setup at SS / hold at FF
     - +110.2 / -36.9 ps
     - +109.0 / -36.1 ps
   * - delay cells at the tree
     - 8,382
     - 8,473

Run 11's abstract routes, where run 9's did not. Run 9's databases are
no longer at hand, so its spine-edge M6 cannot be counted, but nothing in
the slice flow keeps such wires out, and run W shows that they are what
the top's router has to work around. An M6 obstruction a micron or two deep along the slice's spine edge,
left open in the abstract, closes this for good; it changes the slice's
routing and waits for its next layout. Neither run reached detailed route,
so the unit's skew, flat timing and IR drop are still not measured on a
routed pair.

Run X: the top routed on the ECO of slice run 11
------------------------------------------------

Run X is the first top detail-routed on a routed slice. It was built from
synthesis to GDS on the views of slice run 11's ECO stage (``make
slice-views``: its routed abstract, Liberty at SS, TT and FF written one
corner a session from the extracted database, and its GDS), on 8 threads.
The first global route stopped after repair:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Total          6883667        465989            6.77%             0 /  0 /  0
   global_route -end_incremental -congestion_report_file .../congestion_post_repair_design.rpt
   [ERROR GRT-0116] Global routing finished with congestion.

   violation type: Vertical congestion
       srcs: net:clk_slice_column_net_0
       comment: capacity:0 usage:1 overflow:1
       bbox = (125.9700, 148.2000) - (126.5400, 148.7700) on Layer -

The full route ends clean after the router's extra iterations, but the
incremental route after repair does not iterate, and one gcell stayed
over. It lies in the gcell row just inside slice 4's spine edge, beside
the slice's clock pin (an M5 pin at x = 121.392 um). That row holds the
slice's edge wires, and the platform's quarter off every layer left the
vertical edges there no capacity for a net limited to M4 and above. The
top uses under 3% of M5, so ``flow/tsu_top/route_adjust.tcl`` now drops the
adjustment on M5 ahead of global route (commit a1dff62). The stage ran
again from the clock tree database and ended without overflow after the
extra iterations and both incremental routes. Slice edge wires within a
micron of the spine edge are the cause here as in runs S and T; a keep-out
along the slice's spine edge stays open for its next layout.

.. code-block:: text

   Scan stitch: 16 chains of 3186 to 3187 flops, 66 lockup latches, 24 buffers removed
   Scan branches: 247 changes of branch, 126 lockup latches added
   clk copy at column 1: 1362 registers to 962.3 ps at SS, ... mean 934.5 ps at SS, 512.5 ps at FF against 567.9
   Engine inputs: worst setup slack 110.8 ps at slow
   Engine inputs: worst hold slack -37.2 ps at fast
   [INFO RSZ-0032] Inserted 8284 hold buffers.
   final |  0 |  661 |  0 | +0.1% | -3.840 | -3.840 | u_slice_7/prod_rsv_ring[5]
   [INFO DRT-0199]   Number of violations = 0.

Detailed routing took 61 minutes (peak 9.9 GB) over seven passes (7,666,
809, 592, 15, 5, 5, 0), and the whole run 1 h 35 min, of which global
route took 14 minutes. The top carries 192 lockup latches in its chains.

Sign-off of run X
-----------------

The full ``signoff run`` on run X (commit ad86d7e, 8 jobs, 1 h 39 min, two
thirds of it DRC) ended in SIGNOFF FAIL:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   FAIL  lvs          fail pending/*: nothing fails under the pending row tsu_top:lvs: remove the row
   FAIL  equiv        fail macros: 48 of 3528 macro inputs differ from the synthesised netlist: u_slice_7/scan_in[1], ...
   OPEN  ir           fail drop/VDD: 2.5503 % (at most 2), 17.9 mV at u_slice_0 (122.364, 241.911)
   OPEN  slack        fail setup/func/SS: -0.010671 ns (at least 0), prod_rsv_ring[41] to u_slice_3/prod_rsv_ring[5]; 7 of 10304 endpoints miss
   OPEN  clocks       fail slew/func/TT: 251.73 ps (at most 60), u_tap/state_q[4]$_DFF_PN0_/CLK; 130 of 3647 pins over
   OPEN  drc          fail rule/V4.S.1-2-3: 2 of 'Min. spacing between V4 : 33nm' at (859.36, 6.61) in tsu_top, (866.84, 6.61) in tsu_top
   SIGNOFF FAIL tsu_top (not signed off): 19 passed; failed: equiv, rtl, macros, lvs, electrical; open: ir, drc, slack, clocks, levels, record

LVS, macros and electrical passed, and only their pending rows, written
for run D, failed; they are removed. Equivalence and the RTL comparison
failed on 6 of the 8 ``scan_in`` pins of every slice, which stitching
drives from the top's chains through lockup latches that the synthesized
netlist does not have. A slice reads ``scan_in`` only with ``scan_en`` at
1, which its own equivalence under ``scan_en`` = 0 shows, so
``[[inserted]]`` now holds those pins at 0 as well (commit ab8766e); both
checks then pass on run X (``--only equiv,rtl``, 36 s). The run did not
read the slice's full run of this layout for the levels check, but an
older failed one; the slice's run is OPEN either way, so the top stays
open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run D (estimated abstract, routed slice run 4)
     - Run X (ECO of routed slice run 11)
   * - router violations
     - 0 on its abstract, 15 LVS shorts against the routed slices
     - 0, LVS clean
   * - DRC markers outside the stock blocks' rules
     - 1,790
     - 2
   * - setup WNS at SS
     - -186.7 ps (159 endpoints)
     - -10.7 ps (7 endpoints)
   * - hold WNS, functional modes
     - -26.5 ps at SS
     - +2.8 ps at FF
   * - slew pins over 320 ps
     - 129
     - 0
   * - clock slew at TT
     - 156.7 ps
     - 251.7 ps (130 pins)
   * - IR drop VDD / VSS
     - 6.36% / 5.17%
     - 2.55% / 2.42%
   * - power
     - 484.6 mW
     - 466.6 mW
   * - own cells routed, buffers and ties aside
     - 16,884 (30,071 in all)
     - 16,884 (35,813 in all)

The clock slew miss lies on ``jtag_tck``: 130 clock pins of the TAP and its
status synchronizers, which stand along the spine, and the ``ring_clk``
pins of the slices (122 to 209 ps). The worst, 251.7 ps at
``u_tap/state_q[4]``, sits behind ``u_tap/max_length10781``, a BUFx16f
that the long-wire repair put on the leaf net ``clknet_leaf_1_jtag_tck``
after the tree. Shift mode misses removal at the top's ring_clk reset
synchronizer by 77.4 ps at SS and hold into slice 0's ``ring_rst_n`` by
13.2 ps at FF, where the tester drives the reset with 0 to 40% of the
10 ns period. The IR drop lies where each slice's current enters the grid
at its middle, as in the analysis of run D above.

Own checks on slice run 11's ECO with run X
-------------------------------------------

``make checks`` and the simulations ran on the final netlists, SPEF and
databases of the pair (commit ad86d7e).

.. code-block:: text

   func     slow        -75.4      -5234.7      -34.2       -308.6
   shift    slow        414.4          0.0     -155.7       -629.8
   shift    fast        681.4          0.0      -48.2       -167.3
   jtag     slow       -489.9   -1021107.3      -34.2       -308.6
   jtag     fast         34.0          0.0        6.0          0.0
   func slow max -75.4 prod_rsv_ring[41] -> u_slice_3/u_reservation/head_ring_q[1][2]$_DFFE_PP_/D
   jtag slow max -489.9 rst_n -> u_slice_7/u_token_table/count_q[0][219]$_DFFE_PP_/D
   FAIL  unit clk skew at slow 133.9 ps over 100 ps, from u_credit_crossbar/g_source[1].u_ingress/head_q[5]$_SDFFE_PN0P_/CLK to u_slice_4/scan_lockup_3_25/CLK
   CHAIN BALANCE PASS
   SLVT CHECK PASS
   UTILIZATION CHECK PASS
   TOP FLOORPLAN CHECK PASS
   SCAN SIM PASS: 16 chains, 3443 shifts
   MBIST SIM PASS: clean run and faults at 6:3 1:5
   RESET SIM PASS: rtl, 459 control bits known at 2999 samples
   RESET SIM FAIL: gate, 8 unknown or wrong control bits, 2999 samples

Flat timing takes 10 sessions of about 8 minutes each. Its setup miss at
the engine inputs is 65 ps worse than the top's own run reads on the
slice's Liberty view, the gap of design review R48. In jtag mode the
slices' ``test_mode`` copy is free, and ``rst_n`` is timed at 1.111 ns
through the reset bypass into every register. The hold miss at SS is
``ring_in_valid`` into the ring head stage, against an input delay
referenced to the mean ``ring_clk`` arrival over the whole unit, which the
top's own run references to its registers and meets. In shift the reset
synchronizers miss hold and removal as in the top's run. The unit's skew
spans from the credit crossbar's registers to the lockup latch that the
slice's ECO hung on a buffer of its own (76.0 ps inside the slice, 56.4 ps
before the ECO). The gate-level reset run fails as on every gate-level run
since slice run 9 (runs/test_simulations.rst).

A second full run on run X read the configuration with the slices'
``scan_in`` pins held, the pending list without the three stale rows and
the record row, and the top's figures in ``runs/signoff.csv`` (10 jobs,
1 h 28 min). It was started at commit 6b02d31, while the figures were
being written; its record check, which comes last, read them as committed
in 059cd1a, so every file it read is that commit's.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 109 s
   PASS  rtl          6 of 6 items passed, 773 s
   PASS  record       21 of 21 items passed, 0 s
   OPEN  levels       fail tsu_slice: build/signoff/full_sliceX/report.json says OPEN
   SIGNOFF OPEN tsu_top (not signed off): 25 passed; open: ir, drc, slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults

Every open figure is the first run's. Both levels of this layout now read
SIGNOFF OPEN.
