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
