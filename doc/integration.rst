Integration notes
=================

The tensor sync unit (``tsu_top``) is one hard block of eight slices and a
spine, 1,006.8 um by 308.3 um, with 64 SRAM macros inside. It is
delivered as GDS with the slices as hardened partitions. The outline is fixed
at RTL freeze, and the sizes here are estimates until then.

Ports
-----

Signals, widths, packing and behaviour are given in the Interface
specification (sections Unit ports to Test access port). The table below only
says where each interface sits and how it is timed.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Pins
     - Place
     - Budget at the unit pin
   * - ``prod_``, 32 producer ports
     - ``clk``
     - 2,784
     - above slices 0 to 3 on the top edge and below slices 4 to 7 on the
       bottom edge, left half of each slice
     - inputs 500 ps, outputs 445 ps
   * - ``prod_credit_``, 8 credit returns
     - ``clk``
     - 96
     - beside the producer ports of the same slice
     - 445 ps
   * - ``cons_``, 16 consumer ports
     - ``clk``
     - 2,960
     - as ``prod_``, right half of each slice
     - inputs 500 ps, outputs 445 ps
   * - ``ring_in_``, ``ring_out_``, ``ring_in_ready``
     - ``ring_clk``
     - 35
     - left end of the spine
     - 5 ns
   * - ``jtag_``
     - ``tck``
     - 5
     - left end of the spine
     - 10 ns at the pin
   * - ``scan_``
     - ``clk``
     - 33
     - left end for chains 0 to 3 and 8 to 11 and ``scan_en``, right end for
       the rest
     - 40% of the period
   * - clocks and resets
     -
     - 4
     - left end of the spine
     -

The budgets assume a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load and count
from the mean clock arrival at the registers. Minimum delays are 0. The chip
decides which engines drive which producer port. A credit for a ring comes
back on the credit return of the slice whose number is in the cluster field of
the ring.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Relation
   * - ``clk``
     - ``clk``
     - 900 MHz, 100 MHz in scan shift
     - asynchronous to the other two
   * - ``ring_clk``
     - ``ring_clk``
     - 100 MHz
     - asynchronous to the other two
   * - ``tck``
     - ``jtag_tck``
     - 50 MHz
     - asynchronous to the other two

All crossings are synchronized inside the unit. In scan shift ``clk`` and
``ring_clk`` must be driven with the same edges, because the chains pass
through flops of both domains.

Inside the unit ``clk`` runs from its pin at the left end of the spine on a
trunk of six buffers to the middle of the spine, and from there on a
four-stage H-tree to the eight slice clock pins. Each slice's tree reaches
its registers and SRAMs from its clock pin, and the top's own registers hang
on copies of that tree at the slice pins. The top's figures are estimates
before detailed routing, the slice's come from a routed and extracted
slice:

.. list-table::
   :header-rows: 1

   * - Segment
     - SS
     - FF
     - Run
   * - ``clk`` pin to the slice clock pins, from the BUFx2 driver model
     - 694.5 to 714.9 ps
     - 440.0 to 458.0 ps
     - top run R, global route
   * - slice clock pin to the slice's registers and SRAMs
     - 245.9 to 322.1 ps
     - 157.3 to 219.3 ps
     - slice run 9, routed, from its Liberty models
   * - slice clock pin to the ``prod_`` and ``cons_`` port registers
     - 283 to 293 ps
     - 163 to 177 ps
     - slice run 8, after the tree

The slice's Liberty models carry its insertion range as minimum and maximum
clock tree paths at SS and FF. They are written with ``test_mode`` held at 0,
as in functional operation and MBIST, so each reset pin is checked only
against the synchronizer stages it reaches there. In scan shift the reset
pins reach every register through the synchronizers' test-mode path, which
the models leave out and ``make flat-timing`` times on the netlists at the
10 ns shift clock. Inside routed slice run 9 the registers lie within
63.0 ps of each other at SS and 56.7 ps at FF. The skew across a routed
unit with this structure has not been measured yet. The last routed pair, with the earlier
tree, read 344.9 ps at SS.

Reset at power-up
-----------------

All three resets are active low and asserted asynchronously. With the clocks
running, the chip should:

1. assert ``rst_n``, ``ring_rst_n`` and ``jtag_trst_n`` together,
2. hold ``rst_n`` and ``ring_rst_n`` for at least eight cycles of their own
   clocks, low together for at least four ``ring_clk`` cycles (``jtag_trst_n``
   clears the TAP asynchronously and needs no ``jtag_tck`` edge),
3. release them in any order, and reset the engines with ``rst_n``,
4. wait for ``ring_in_ready``, then write base, size and control of each ring
   over the register ring, then the update command,
5. read the status register of each slice until copy pending is 0, which
   shows that the configuration is in ``clk`` and the ports are open,
6. start traffic once the ``prod_`` and ``cons_`` ready signals are high.

The ring configuration is cleared only when both ``rst_n`` and ``ring_rst_n``
are low, so the overlap in step 2 matters. ``jtag_trst_n`` must be driven low
at power-up even when TCK is not running, since that is the only way
``test_mode`` and ``mbist_en`` are guaranteed to be 0. A weak pull-down at the
pad is the usual way.

A later reset of one domain alone is allowed. Its effect on each domain is in
the Interface specification (section Resets), which also says when two resets
count as one of both domains. After such a pair the host writes the
configuration and an update again. Copy pending does not show a ``clk``
reset, so after ``rst_n`` alone the engines wait for the ready signals.

JTAG
----

The TAP controller, instruction capture, IDCODE and BYPASS follow IEEE
1149.1. The boundary-scan register, EXTEST and SAMPLE/PRELOAD belong to the
chip's TAP, and TDO is launched at the rising edge of TCK and always driven.
The instruction register has 4 bits, and ``jtag_tdo`` holds each bit for a
full period. The chip must re-time it onto the falling edge in its TDO path
before the pad, and keep the pad inactive outside the shift states, as
IEEE 1149.1 asks at the chip pins. The unit meets its 10 ns budget
only against the next rising edge, and a falling-edge launch inside the unit
could not meet it at SS. The IDCODE manufacturer field is 0 and is assigned
at chip integration.

Floorplan and power
-------------------

The unit routes M1 to M7. M8 and M9 carry power only and are fed from bumps at
50 um pitch over the whole unit, with VDD and VSS alternating. The unit has
about 120 bumps and draws about 320 mW at peak, during MBIST, which is about
10 mA per VDD bump at 1.25 times peak. The power figures rest on a typical-only
SRAM model and are estimates. The IR-drop budget of the unit is 2.4% at peak
(3% at 1.25 times peak), 2.0% in its top grid and 0.4% in the slices, counted
from the bumps down. The drop of the chip above the bumps is not included.

A horizontal M6 band is kept free over the SRAM row of each slice for the
tile-network buses of the neighbouring clusters. Each band is a third of the
slice height, 47.4 um (741 tracks at 64 nm), centred over the SRAM
row next to the spine. The bands of one row of slices line up and run the full
width of the unit, one in the top half and one in the bottom half. The chip may
route its buses there on M6. The unit has no M6 wiring or power inside the
bands, and its slice LEF leaves them open.

Scan
----

The unit has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
of 3,122 or 3,123 flops each in slice run 4 with top run D, balanced within
5%. Chain ``2s + h`` runs through half of the chains of slice ``s`` and a sixteenth of the top's flops,
so a chain fault points at one slice. A test is set up as follows:

1. With ``jtag_trst_n`` high, load SCAN_CFG with ``test_mode`` = 1 through the
   TAP. This forces the clock gates on and takes the resets straight from the
   pins.
2. Give at least two ``clk`` cycles after the TCK edge that leaves Update-DR,
   since each slice synchronizes ``test_mode`` on ``clk`` through two flops.
3. Shift with ``scan_en`` high at up to 100 MHz, pulsing ``clk`` and
   ``ring_clk`` together.
4. Capture with ``scan_en`` low, at speed on ``clk`` (900 MHz), launched off
   capture.

Steps 1 and 2 are the scan set-up sequence of the Test procedures (section
Scan), pin by pin.

The tester holds ``rst_n`` and ``ring_rst_n`` high through every capture
cycle. A reset during the test is applied only in shift cycles, where every
scan flop takes its scan input, so it reaches the non-scan flops alone. The
two pins are timed there as inputs of the 10 ns shift clock, with 40% of the
period outside the unit, and the capture mode's timing holds both high.

The TAP is not scanned and keeps ``test_mode`` through the test.
Synchronizer flops are not in the chains, so the test tool must treat them as
non-scan. The chain definitions in the hand-off are STIL files, one for the
slice and one for the unit. They give each chain in shift order with its
inversion, clock segments and lockup latches, and the shift, capture and
set-up procedures (Test procedures, section Chain definitions).

MBIST
-----

March C- runs on all 64 macros at once through the TAP, in at most 3,000
``clk`` cycles (3.3 us).

1. Write MBIST_CTRL with ``mbist_en`` = 1 and start = 0, then with both 1.
   While ``mbist_en`` is set, the ``prod_`` and ``cons_`` ready signals are
   low.
2. Wait for done (MBIST_STATUS bit 0), by a fixed wait or by polling.
3. Read the fail bits, bit ``2 + 8s + b`` for bank ``b`` of slice ``s``.
4. Write MBIST_CTRL with 0, then apply ``rst_n`` or update every ring before
   functional traffic.

The Test procedures document is the TAP and BIST instruction description. It
gives the instruction codes, the data registers bit by bit and this sequence
pin by pin.

Hand-off views
--------------

``make handoff`` builds the views from the routed databases into
``build/handoff/``. The SDC files source the ``signoff`` command's
``sdc.tcl``, which measures the clock arrival that the port budgets count
from, so they need that file at integration too.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Notes
   * - GDS
     - slice and unit
     - unit GDS contains the slices
   * - LEF
     - slice
     - M6 bands left open, every routed wire as an obstruction, cut back
       from the edge pins so that they can be reached (about 85 MB)
   * - Liberty
     - slice
     - one file per corner, SS, TT and FF, with ``test_mode`` held at 0
   * - netlist, SPEF and SDC
     - slice and unit
     - SDC for each mode, ``func``, ``shift``, ``capture``, ``mbist``, and
       ``jtag`` at the unit only
   * - scan chain definitions
     - slice and unit
     - STIL, the 8 slice chains and the 16 unit chains with their cells in
       shift order, inversion, clock segments and lockup latches, and the
       shift, capture and set-up procedures
   * - TAP and BIST instruction description
     - unit
     - the Test procedures, with the MBIST and scan set-up sequences that it
       includes
