Tensor sync unit
================

The tensor sync unit (TSU) hands tiles from the engines of one cluster to the
engines of another. A producer reserves a slot in a ring and writes the tile
into it line by line. Consumers that wait on the slot are woken as soon as the
lines they asked for are in SRAM, read them, and free the slot. The freed slot
then travels back as a credit to the cluster that produces into the ring.

The unit is eight identical slices (``tsu_slice``, instances ``u_slice_0`` to
``u_slice_7``), one per engine cluster, and a top (``tsu_top``) with the credit
crossbar, the JTAG TAP, the MBIST sequencer, the head and tail of the register
ring and the scan stitching. It is built in ASAP7 at 900 MHz with 64
``fakeram_256x128`` macros, eight per slice. The slice is hardened once and
placed eight times.

The ports, registers and everything a test can observe are fixed by the
Interface specification. We do not repeat its tables here and cite its
sections where they apply.

Slice
-----

A slice holds eight rings. A ring has up to ``SLOTS_PER_RING`` slots (8, legal
8 to 16), and a slot is 16 lines of 128 bits, 256 B. The lines of all rings sit
in eight single-port banks of 256 words, each a ``fakeram_256x128`` behind
``tsu_sram``. The slice is built from these units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Flops (estimate)
   * - producer ports (4)
     - input registers, a queue of two reservation requests, beat pairing
       into lines, a two-line skid buffer
     - 1,400
   * - reservation unit
     - one reserve counter per ring (head, tail, free count, priority
       pointer), up to four grants per cycle
     - 120
   * - token table
     - per slot a taken bit, a 5-bit line count and a 4-bit next line index
     - 1,280
   * - write crossbar
     - 4 to 8, one round-robin arbiter per bank over four producer lines and
       two reads
     -
   * - bank registers and collars (8)
     - address, data and enables registered in front of each SRAM, the MBIST
       multiplexer and compare
     - 1,200
   * - read crossbar
     - 8 to 2, registered behind the banks and again at the consumer port
     - 260
   * - wait match
     - 16 wait entries per consumer port, each compared on insertion and on
       each token update of its slot
     - 580
   * - credit aggregator
     - tail advances counted per ring and sent as credit messages
     - 60
   * - register ring stage and configuration
     - one ``ring_clk`` stage, base, size and control of each ring, a
       ``ring_clk`` copy register of them loaded as a copy starts, and the
       copy in the ``clk`` domain
     - 478
   * - reset synchronizers and clock gates
     - ``tsu_reset_sync``, ``tsu_sync`` and ``tsu_clock_gate``
     - 30

Slot protocol
-------------

We follow one slot through its life to show how the parts work together. Ring
2 of slice 1 has base 32 and size 8, and its control register names cluster 0
as its producer. Its head is at slot 5 and three slots are free.

1. An engine of cluster 0 requests ring 2 on producer port 1 of slice 1. The
   reservation loop grants slot 5, marks it taken with a line count of 0 and a
   next line index of 0, and advances the head to 6. The grant leaves the port
   two edges after the request was accepted.
2. The engine sends 32 beats tagged ring 2, slot 5. Each pair of beats is one
   line. Line ``l`` takes the next line index of the slot and lands in bank
   ``(l[2:0] + 5 + 2) mod 8`` at word ``2 x (32 + 5) + l[3]``. Line 0 goes to
   bank 7 word 74, line 1 to bank 0 word 74, and line 8 to bank 7 word 75.
3. Consumer port 0 of slice 1 posts wait entry 3 for ring 2, slot 5 and 16
   lines. When line 15 is written, the count of the slot reaches 16 and bit 3
   of ``cons_wake`` rises four edges after the edge that accepted the last
   beat.
4. The consumer reads the 16 lines and frees slot 5. The older slots 0 to 4
   were freed earlier, so the tail stands at 5 and moves on to 6. The ring can grant slot 5 again, its
   free count grows by one, and the credit count of ring 2 grows by one.
5. When that count reaches 4, or after it has been non-zero for 16 cycles,
   slice 1 sends a credit message (destination 0, ring 2, count) to the
   crossbar. It arrives at the ``crd_in`` port of slice 0, which hands it to
   the engines of cluster 0 on its credit return port with source slice 1.

The mapping of step 2 is the address map of the Interface specification
(section Address map). It puts lines 0 to 7 of a slot in eight different banks,
and adding the ring number keeps four producers that start on slot 0 of rings
0 to 3 in banks 0 to 3, away from each other. Normal traffic therefore reaches
the banks spread out, and a bank conflict only costs the loser one cycle per
lost round.

Pipeline
--------

Latency is counted in rising edges, from the edge that accepts the request to
the edge that loads the response into the port register. The write path starts
at edge ``a``, which accepts the second beat of a line.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work ahead of the edge
   * - ``a``
     - port
     - second beat taken into the producer port register
   * - ``a + 1``
     - line
     - line assembled, slot checks, next line index taken, bank and word
       computed, bank request registered
   * - ``a + 2``
     - bank
     - bank arbiter grants, write crossbar loads the bank register
   * - ``a + 3``
     - SRAM
     - SRAM writes the word, and the line count of the slot advances on the
       same edge
   * - ``a + 4``
     - wake
     - waits compared with the new count, ``cons_wake`` register loaded

The read path starts at edge ``r``, which accepts the read request.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work ahead of the edge
   * - ``r``
     - port
     - read request taken into the consumer port register
   * - ``r + 1``
     - bank
     - base looked up, bank and word computed, bank arbiter grants, bank
       register loaded
   * - ``r + 2``
     - SRAM
     - SRAM reads the word
   * - ``r + 3``
     - crossbar
     - read crossbar selects the bank, data registered near the consumer port
   * - ``r + 4``
     - data
     - ``cons_rd_data`` register loaded

Both paths take four edges against the limit of five cycles. The spare cycle
on either path can take one more crossbar stage if placement asks for it, but
the Interface specification states four edges, so such a stage changes it too.
The read request stage is the densest cycle of the two, because it looks up the
ring base, adds, and wins the bank in one cycle. A bank conflict holds the
loser in its stage for one cycle per lost round, and the requests behind it on
the same port wait as well.

Counting the line on the SRAM write edge means the count only ever covers
lines that are in the SRAM. A consumer that reacts to a wake within the same
cycle has its read accepted at ``a + 5`` at the earliest, and that read reaches
the bank at ``a + 7``, four edges after the write. A woken consumer therefore
always reads the new data.

Reservation loop
----------------

The reservation loop closes in one cycle. Each producer port keeps up to two
accepted requests and offers the oldest to the loop. In the cycle before an
edge, the four offered requests are decoded by ring. Each ring ranks its
requesters starting from the port after the last one it granted, grants the
first ``free`` of them, and writes back head, free count and priority pointer
at the edge. The ``k``-th grant of a cycle on a ring gets slot
``(head + k) mod S``. The grant register of each granted port is loaded one
edge later, so a grant leaves two edges after the request was accepted.

The rotating start keeps a busy low-numbered port from taking all the freed
slots of a full ring. With one slot freed at a time, each requesting port is
granted within four freed slots. A request to a disabled ring is
answered at once with ``prod_grant_error`` and takes no slot.

The loop fans in from four ports and eight counters, and the counters are scan
flops, so the scan multiplexer sits in the loop. We keep the decode, the rank
and the compare against ``free`` (at most 16, against ranks 0 to 3) flat, and
we watch this path in the placed timing report of each run.

Frees and tail advances change the free count in the same write-back. The
loop ranks against the free count at the start of the cycle, so a slot that
comes back in a cycle can be granted from the next one.

Token table and wait match
--------------------------

The token table holds, for each of the 128 slots of a slice, a taken bit, a
line count from 0 to 16 and a next line index from 0 to 15. A grant sets the
slot taken with count 0 and index 0. A line takes the index of its slot in the
line stage and advances it by one, so a port can interleave lines of several
slots it holds, and a slot reused after the ring wraps starts again at line 0.
When two ports complete lines of the same slot in one cycle, they take
consecutive indexes in port order. A line is dropped and counted as an error
when its slot is not taken, its ring is disabled, its slot is at or above
``S``, or the slot already has 16 lines.

The count advances when the line is written into its SRAM. Lines of one slot
from one port reach the SRAM in order, so a slot written from one port with a
count of ``n`` holds lines 0 to ``n - 1``. When several ports write into one
slot, the count still gives the number of lines present, but a conflict can
let a later index land first.

A wait entry holds the ring, slot and number of lines it needs, and wakes when
its slot is taken with a count of at least that number. Each entry is compared
twice.

* On insertion, the taken bit and count of the slot are read from the token
  table, and any token update of that slot committed between this lookup and
  the edge where the entry goes live is bypassed in. An entry whose lines are
  already there wakes four edges after the wait was accepted.
* Once live, the entry compares against each token update of its slot. The
  updates are the grants (taken, count 0) and the line writes (the new count)
  of the cycle, at most four of each.

Without the insertion compare a wait posted after its tile was complete would
never wake, its slot would never be freed, and the ring would stop. The bypass
closes the same hole for a wait posted in the cycle of the last update, which
would otherwise read the old count. Several entries that wake in one cycle set
their ``cons_wake`` bits together. Posting to an entry that holds a wait
replaces it.

Credit path
-----------

A free marks its slot not taken. The tail of the ring then advances over the
run of free slots at the tail, at most two per cycle, which matches the two
frees a slice takes per cycle. Frees may come out of order, and a slot freed
ahead of the tail waits until all older slots are free. Credits count tail
advances and not frees, so a credit always stands for a slot that the ring can
grant again.

The credit aggregator keeps a count per ring and sends a message on
``crd_out_`` when a count reaches 4, or when it has been non-zero for 16
cycles. It sends at most one message per cycle, round-robin among the rings
that are due, and the message carries the whole count of the ring, which keeps
growing while ``crd_out_ready`` is low.

In the top, each source slice has a six-entry buffer at the crossbar, reached
across the spine through one register. The buffer returns its free places over
the spine through two registers. ``crd_out_ready`` therefore comes from a
register, and with six entries covering the six-cycle round trip a source can
send a message every cycle. One round-robin arbiter per destination picks among the buffer
heads bound for it and writes the message, with the source slice beside ring
and count, into that destination's 16-entry queue. The source slice has to
travel with the message because ring numbers are local to a slice.

The queue drains into a five-place output buffer beside the destination slice,
whose head register drives ``crd_in``. The engines can hold credits back with
``prod_credit_ready``, which the slice turns into a registered ``crd_in_ready``.
The ready is the one engine input that acts before a register, so it drives
nothing but the registers of a two-entry buffer (a head and a spare) that
stands beside the ``prod_credit_`` pins on the outer edge. The head drives
the credit outputs, and ``crd_in_ready`` is a register that says the spare
is free, so the buffer accepts from the crossbar without looking at the
ready. The buffer sat with the aggregator, and in the clock tree of slice
run 5 the ready reached it through 425 ps of wire, logic and repair buffers
at SS. Top run D missed setup on the ready by 186.7 ps. The buffer is its own unit (``tsu_slice_credit_return``), which
the floorplan places at the pins. The crossing of the slice then moves to
``crd_in`` and ``crd_in_ready``, which have the 389 ps that the slice keeps
for its ``crd_`` ports. That is about 140 um of wire with repeaters and no
logic, about 110 ps at SS at the 0.78 ps/um that the top's clock trunk
shows, and the placed timing of those paths is the check.
The output buffer returns its free places to the queue through two registers,
so the queue sends only against a known free place and five places cover the
round trip at one message per cycle. When the engines stall, the slice's own
buffer, the output buffer and the queue fill in that order, and only then are
the sources held back through ``crd_out_ready``. Up to 16 + 5 messages then
wait in the top for the stalled destination, and six in each source buffer.
Credit latency is not a target.

Register ring
-------------

The register ring carries configuration and status words on ``ring_clk``
through ten single-register stages: the top's head stage, slices 0, 1, 2, 3,
7, 6, 5 and 4, and the top's tail stage. This order follows the floorplan
around the unit and back to the left end of the spine. Word format and
registers are given in the Interface specification (section Register ring).

Each slice keeps base, size and control of its eight rings in ``ring_clk``
registers (128 bits) and a copy of them in ``clk``. A write only changes the
``ring_clk`` registers. Writing the update command copies all eight rings into
``clk``, where each ring whose configuration changed, or which is disabled by
the copy, is reset. Rings that stay the same keep running. The copy is
described with the crossings below.

Clocks, resets and crossings
----------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Logic
   * - ``clk``
     - ``clk``
     - 1.111 ns, 10 ns in shift
     - everything but the two below
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns
     - ring stages, ``ring_clk`` configuration and status, ``ring_in_ready``
   * - ``tck``
     - ``jtag_tck``
     - 20 ns
     - TAP controller, instruction and data registers, MBIST_CTRL, SCAN_CFG

The three clocks are asynchronous to each other in functional operation. In
shift mode the tester drives ``clk`` and ``ring_clk`` with the same 10 ns edges,
so the two are timed as one synchronous pair there. Capture and MBIST run
``clk`` at 1.111 ns. Uncertainty is 33 ps for setup and 8 ps for hold on all
clocks, with 5% OCV derates at all corners. The SRAM has a typical view only,
so its arcs are derated by 10%.

Crossings
~~~~~~~~~

Each crossing passes a ``tsu_sync`` or is qualified by a synchronized flag.
All of them are bounded with a maximum delay of one ``clk`` period (1.111 ns),
ignoring clock latency, and has no hold check.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - ``ring_clk``
     - ``clk``
     - copy request, ring configuration (128 bits)
     - request level through ``tsu_sync``, data from a copy register that
       holds still while the request is up
   * - ``clk``
     - ``ring_clk``
     - copy acknowledge, copy needed after a ``clk`` reset
     - levels through ``tsu_sync``
   * - ``clk``
     - ``ring_clk``
     - error count (6 bits)
     - held sample under a four-phase request and acknowledge, both levels
       through ``tsu_sync``
   * - ``clk`` pin
     - ``ring_clk``
     - ``rst_n``
     - ``tsu_reset_sync`` in ``ring_clk``, for the configuration clear
   * - ``tck``
     - ``clk``
     - ``mbist_en``
     - ``tsu_sync`` in each slice and in the sequencer
   * - ``tck``
     - ``clk``
     - MBIST start
     - ``tsu_sync``, acknowledged by a level
   * - ``clk``
     - ``tck``
     - MBIST done, running, 64 fail bits
     - ``tsu_sync`` (66 bits)
   * - ``tck``
     - ``clk`` in each slice
     - ``test_mode``
     - ``tsu_sync`` without a reset at the slice pin, the copy held by case
       analysis outside jtag mode
   * - ``tck``
     - slice ``ring_clk`` resets, top's own ``clk`` logic
     - ``test_mode``
     - static, held by case analysis in each mode

The copy of the configuration is a four-phase handshake owned by the
``ring_clk`` side. A written update, or the copy-needed level that the
``clk`` side raises after its reset, starts a copy. On that edge the
``ring_clk`` side loads base, size and control of all eight rings into a copy
register of its own and raises its request. Because the copy register holds
still while the request is up and the data arrives within one ``clk``
period, the ``clk`` side can load all 128 bits when it sees the synchronized
request. It then resets the rings that changed and raises its acknowledge.
The ``ring_clk`` side drops the request, and the ``clk`` side drops the
acknowledge. Writes to base, size and control land in the ring registers
whenever they arrive and reach ``clk`` with the next copy. An update that
arrives during a copy is queued and starts one more copy once the
acknowledge has fallen. Status bit "copy pending" is 1 while the request is
up or an update is queued.

The error count is not a Gray code and can rise by up to six in one cycle
(four dropped lines and two frees of slots that are not taken), so it
crosses as a held sample. The ``clk`` side loads the count into a sample
register and raises a request. The ``ring_clk`` side takes the sample when
it sees the synchronized request and raises its acknowledge, and the ``clk``
side drops the request and takes a new sample only once the acknowledge has
fallen again. The status register therefore shows the error count as it stood at
most 10 ``ring_clk`` cycles and 10 ``clk`` cycles before the read.

The 64 fail bits only change while a test runs, and done rises after the last
of them has settled. Each bit passes the synchronizer on its own, and a capture
in the TAP that shows done also shows the final fail bits.

``test_mode`` is written through the TAP before the tester starts the scan
clocks and is held for the whole test. Each slice passes it through a
``tsu_sync`` without a reset at its spine-edge pin, and only the
synchronized copy reaches the slice's ``clk`` clock gates and reset
multiplexers. The top's path from SCAN_CFG then ends at the slice pin,
inside the one-period bound. The copy has no reset because a reset pulse in
a shift cycle would otherwise drop test mode for several cycles, stop the
gated branches and corrupt the loaded chains. At power-up it is unknown only
until the second ``clk`` edge, well inside the eight cycles for which
``rst_n`` must be low. The tester gives two ``clk`` cycles after writing
SCAN_CFG before the first shift, which the scan procedure states, and these
two 10 ns cycles also cover the 581 ps fanout of the copy. In jtag mode the
fanout is timed as an ordinary ``clk`` path from the synchronizer. In the
other modes the copy is held at its value by case analysis on the
synchronizer output. The slice's ``ring_clk`` reset multiplexers and the top's
own clock gates and reset multiplexers take SCAN_CFG directly as a static
signal, bounded like a crossing, since their paths are short.

The scan paths need three exceptions of their own, since the Liberty checks
on a scan flop's SI and D pins do not depend on SE. In shift mode the
functional crossings between ``ring_clk`` and ``clk`` are timed between two
clocks with the same edges, although nothing captures them while
``scan_en`` is high. Their hold is left out on the D pins of the capturing
registers only, so the chain hops through SI and the lockup latches stay
timed. Outside shift, the top's scan hops between the two clocks are bounded
like any crossing, and setup from ``scan_in`` is left out, because at
1.111 ns it cannot reach the far slices and is never captured. That no state
depends on ``scan_in`` or the lockup latches while ``scan_en`` is 0 follows
from the sign-off equivalence of each level's final netlist with its
synthesized netlist, which has no scan, under ``scan_en`` = 0.

Resets
~~~~~~

A reset is asserted asynchronously at its pin. In the ``clk`` and
``ring_clk`` domains it passes ``tsu_reset_sync``, whose two synchronizer flops
are followed by two plain registers. Release and assertion both reach the
synchronous resets on an edge, at most four edges after the pin. Timing the
assertion as well matters for the configuration registers, where a reset
arriving next to an edge could otherwise let one register take a write and its
neighbour miss it. In test mode the pins drive the resets directly.

In test mode ``rst_n`` is driven by the tester, so it is timed as a tester
input and not as a crossing. In shift mode it is an input of the 10 ns
``clk`` with the scan budget of 40% of the period, as ``scan_en`` is, and
keeps its hold check. Through capture the scan procedure holds ``rst_n``
high, which the capture mode states by case analysis. A reset during a scan
test is applied only in shift cycles. Outside test mode ``rst_n`` passes the
synchronizers and stays bounded to one period like the other crossings.

Across the hierarchy the one-period bound on ``rst_n`` and ``ring_rst_n``
runs from the unit's pin to the first synchronizer stages in each slice. The
slice's Liberty models are written with ``test_mode`` and its synchronized
copy held at 0, as in ``func`` and ``mbist``, so the top sees only the pin's
short path to those stages. A model written with ``test_mode`` free also
carried the test-mode path from the pin through the synchronizer's
multiplexer to every register, about 560 ps at SS, which left the top about
550 ps for the 770 um of spine to the far slices. In shift the same path has
the 10 ns clock and is timed by the flat timing, and capture holds the pins
inactive.

What each reset clears and which ports refuse transfers is listed in the
Interface specification (section Resets). Here is how each domain's reset
works alone.

``rst_n`` alone
   The ``clk`` domain clears its counters, token table, waits, credits,
   crossbar queues, its copy of the configuration, the error count and the
   MBIST sequencer. The ``prod_`` and ``cons_`` ready signals stay low. After the
   release the ``clk`` side raises copy needed, and the ready signals rise
   only once a full copy has been loaded. The copy resets no ring a second
   time. The sequencer's start acknowledge comes out of reset set, so a start
   that is already high is acknowledged without running a test, and a test
   starts only after start has been seen low and then high again.

``ring_rst_n`` alone
   The stage registers of the ring and the words in them are cleared.
   Configuration, update and copy handshake are kept, and no update is
   raised, so running rings are left alone. ``ring_in_ready`` is a register
   that stays low during the reset and for four ``ring_clk`` cycles after
   the head stage is released, which covers the spread between the
   synchronizers of the ten stages.

``rst_n`` and ``ring_rst_n`` together
   The ``ring_clk`` configuration clears only while both resets are
   asserted, with ``rst_n`` seen through its own synchronizer in
   ``ring_clk``. All rings are then disabled. At power-up the two pins must
   be low together for at least four ``ring_clk`` cycles, which gives the two
   synchronized resets at least one common edge even when they resolve one
   edge apart.

``jtag_trst_n``
   The TAP controller, the instruction register, MBIST_CTRL and SCAN_CFG are
   non-scan flops with an asynchronous clear (``DFFASRHQNx1``). They clear
   even while TCK is stopped, so ``mbist_en`` and ``test_mode`` cannot power
   up set. A running MBIST test stops when the cleared ``mbist_en`` reaches
   ``clk``. The ``clk`` and ``ring_clk`` domains are not touched.

Each reset must be held for at least eight cycles of its clock with the clock
running.

A synchronous reset ends as logic in front of a plain flop, since ASAP7 has
no flop with one. Synthesis keeps each reset bit a NOR2 (clear) or NAND2
(set) of its own, last in front of the flop. Folded into the next-state
logic, as ABC did before, the reset is exact in two values, but the
four-state reset simulation of the netlists found registers that stayed
unknown through reset (``reserved_q``, ``tail_q`` and the credit
aggregator's counts). The gate costs about 13 ps on every reset register,
the reservation loop among them.

Test
----

Scan
~~~~

ASAP7 scan flops have no asynchronous reset, so every scanned flop uses a
synchronous reset. In test mode the clock gates are forced on and the
synchronous resets come from the pins. Scan flops are swapped in after the
floorplan and stitched after global placement in placement order, with the
flops of each clock gate kept together between two lockup latches.

Each slice has 8 chains. The top joins four chains of one slice and a
sixteenth of its own flops into each of its 16 chains. Top chain ``2s + h``
runs from ``scan_in[2s + h]`` through chains ``4h`` to ``4h + 3`` of slice
``s`` and a lockup latch into the top's share, which ends at
``scan_out[2s + h]``. The chains of slices 0, 1, 4 and 5 have their pins at
the left end of the spine, the others at the right end.

.. list-table::
   :header-rows: 1

   * - Item
     - Flops (slice run 11 with top run U)
   * - scan flops per slice (synchronizers excluded)
     - 5,969
   * - per slice chain
     - 746 or 747
   * - scan flops of the top
     - 3,226
   * - top's share per top chain
     - 201 or 202
   * - top chain (4 slice chains and a share)
     - 3,186 or 3,187

The slices are identical and both shares are split evenly, so the 16 chains
differ by one flop against the allowed 5% (159 flops). A load takes about
3,190 shift cycles, 31.9 us at 100 MHz.

A lockup latch (``DLLx1``) is placed at every hop between clock tree branches:
between a slice and the top, between ``clk`` and ``ring_clk`` flops, and
between the branches of one tree. Before the tree is built the branches are
the clock gates and the roots. Each gate's flops go whole into one chain,
between the two halves of its serpentine, and the ungated ``clk`` flops
are spread over all eight chains. A chain ordered by location alone would
cross the branches at almost every bin of its serpentine (2,187 changes in
the eight chains). The tree then splits the ungated flops and the larger
gates into leaves, so once the branches stand, ahead of the clock tree
builder, each slice chain is stitched again one branch at a time. Each run
of flops between the latches that stitching put in keeps its flops and its
placement order within a branch, takes the branches in the order in which
they first appear along it, and gets a latch on the launching flop's clock
at each change. The stitch after global placement puts in about 70
latches a slice, and the second stitch brings them to about 110. The top's share of each
chain is stitched again the same way on the copies' branches. A slice chain
can then start and end on any branch, so the top puts a latch in front of
each slice chain that follows another. A latch at the end of the slice chain
itself would launch ``scan_out`` on the falling edge, past the slice's 3.5 ns
shift budget. Synchronizer flops are left out of the chains, and no chain
ends on the first stage of a synchronizer. The ``tck`` domain is not scanned.

In capture mode ``scan_en`` is held at 0, because capture is launched off
capture and ``scan_en`` only changes in the slow shift cycles around it.

MBIST
~~~~~

The sequencer in the top runs March C- on all 64 macros in parallel, one
operation per ``clk`` cycle. It broadcasts each command (operation, address,
background, compare enable) through two register stages to all slices, so the
macros step together. Each slice registers the command at its port, loads it
into the eight bank registers through the collar multiplexers, and compares
the read data with the expected background one cycle after the read. Serial
testing of slices or macros would miss the cycle limit, so it is not an
option.

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk`` cycles
   * - start through ``tsu_sync``, two delay registers and the launch
     - 5
   * - March C-, 10 operations x 256 words
     - 2,560
   * - drain through two broadcast stages, slice command register, bank register,
       SRAM read, compare, and room for a deeper collar and the status
       crossing
     - 16
   * - total, against the limit of 3,000
     - 2,581

This leaves 419 cycles (14%). The figure rests on the cycle-true SRAM model
and is measured by the mbist run.

Start is a level in MBIST_CTRL. The sequencer acts on a rising edge of the
synchronized start and acknowledges it with a level that stays set until start
is seen low. A start held through the whole test, or left high by a stopped
TCK, therefore starts one test only. While the synchronized ``mbist_en`` is set,
the SRAMs belong to the collars and the ``prod_`` and ``cons_`` ready signals
are low.

TAP
~~~

The TAP controller, instruction capture, IDCODE and BYPASS follow IEEE
1149.1. The boundary-scan register, EXTEST and SAMPLE/PRELOAD belong to the
chip's TAP, and TDO is launched at the rising edge of TCK and always driven.
The TAP has a 4-bit instruction register and the instructions IDCODE (after
reset), BYPASS, MBIST_CTRL, MBIST_STATUS and SCAN_CFG. Codes and data
registers are in the Interface specification (section Test access port).
TDO comes from a register. A falling-edge launch would leave no time at all,
because half a period is the whole 10 ns output budget. The chip therefore
re-times TDO onto the falling edge at its pins.

Floorplan
---------

Unit
~~~~

The slices stand in two rows of four around a horizontal spine. Slices 0 to 3
form the top row from left to right and slices 4 to 7 the bottom row, which is
the same slice mirrored about the x axis. Each slice has its spine edge on the
spine and its outer edge towards the boundary of the unit, behind a strip of
5.4 um (20 rows) that holds the port buffers of the top. Channels between
neighbours are 11.88 um, the widest under 12 um that keeps every slice on
the 0.432 um grid of sites and M5 tracks, and give the top room for its
wiring between spine and outer edge. The spine is 10.8 um (40 rows) high.
The unit is then 4 x 242.136 + 3 x 11.88 = 1,004.2 um of slices along the
spine, with one grid step and the 1.08 um margins a die of 1,006.8 x 308.3
um.

The spine holds the crossbar and the MBIST sequencer in its middle, and the
TAP, the ring head and tail stages and the pins of ring, JTAG, clocks and
resets at its left end. Scan pins sit at both ends, as given above. The
unit's producer and consumer pins lie straight outside the matching slice
pins.

``clk`` enters at the left end and runs on a trunk to the middle of the spine.
From there a balanced tree reaches the eight slice clock pins, each in the
middle of a spine edge, and the top's registers.

Inside a slice
~~~~~~~~~~~~~~

The eight SRAMs stand in one row along the spine edge in four mirrored pairs.
The macro pins are on one 84 um edge, and the two macros of a pair face each
other across a shared channel, where the bank registers and collars of the pair
sit. The crossbars and control units fill the band between the SRAM row and
the outer edge, and the port logic runs along the outer edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - outer edge, left half
     - ``prod_`` of four ports, ``prod_credit_``
     - 360
   * - outer edge, right half
     - ``cons_`` of two ports
     - 370
   * - spine edge
     - ``crd_``, ``mbist_``, ``ring_in_``, ``ring_out_``, ``scan_``,
       ``test_mode``, ``mbist_en``, ``slice_id``, clocks and resets
     - 105

On a half edge of 121 um, 370 pins need a pitch of 0.33 um, about one pin per
seven M5 tracks (48 nm). The spine-edge pins sit at the channel mouths
and between the pairs.

Slice outline
~~~~~~~~~~~~~

Utilization counts standard cells and macros over the core area and is 53%.
The cell area below is measured at 8 slots per ring, on the placed slice and
after the clock tree with its hold repair (run 3). Global routing added 266
and 829 more hold buffers in runs 3 and 4.

.. list-table::
   :header-rows: 1

   * - Part
     - Area (um2)
   * - placed cells, with scan flops, lockup latches and repair (44,164 cells)
     - 6,073
   * - after the clock tree and hold repair (50,359 cells)
     - 6,780
   * - SRAMs, 8 x 16.72 x 84 um
     - 11,240

The core is (11,240 + 6,780) / 0.53 = 34,000 um2. Its width comes from the
SRAM channels. Each channel takes about 700 nets out of the SRAM row on M3
and M5, where only the channel itself has tracks, since the SRAMs block M1
to M4 and the reserved band takes M6 over most of the row. A 13 um channel
has about 470 tracks after the router's margin and overflowed. A 24 um
channel has about 1,000. Along the spine the SRAM row is 8 x 16.72 = 133.8
um, five 2 um gaps take 10 um and four 24 um channels 96 um, so the core is
240.0 um wide, and 140.1 um across it gives 33,630 um2. Counted with the
tap cells, as the floorplan check counts them, the placed slice reads 51.8%
and the slice after the clock tree 53.6%. The check holds the placed figure
to 53% within 4 points.

Across, the SRAM row takes 84 um from the spine edge and leaves 55 um for the
crossbar strip, the control band and the port logic. The crossbar strip is
60 rows (16.2 um) directly above the SRAM row, which leaves about 38 um for
the control band and the port logic. With 80 rows the strip was 10 to 22%
full and the band above it 55 to 65% (slice run 5), which is where detailed
routing stalled. With the 1.08 um margin
around the core, the slice is 242.1 um by 142.3 um, and the unit comes to
1,006.8 um by 308.3 um. This outline is fixed at RTL freeze.

Routing layers and reserved bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Power layers
   * - slice
     - M1 to M6, without the reserved M6 bands
     - M1 and M2 rails, M5 stripes, M6 straps
   * - top
     - M1 to M7
     - M7 straps, M8 and M9 mesh

A third of the M6 tracks over each slice is kept free for the tile-network
buses of the neighbouring clusters. M6 is horizontal at a 64 nm pitch, so on a
142.3 um slice this is one band of 741 tracks, 47.4 um high. It lies over the
SRAM row, where the slice hardly routes horizontally, and is centred on the
row, about 18 um in from either long edge of it. The crossbar band keeps all of its
M6. The band is blocked in the slice flow and left open in the slice LEF. The
bands of the four slices in a row line up, and the top keeps them free across
the channels, so each band runs the full width of the unit.

Power
-----

The slice grid has M1 and M2 rails, M5 stripes and M6 straps outside the
reserved band. The SRAMs bring their supply on M4 stripes, which the M5
stripes pick up. Under the band, current reaches the SRAMs on M5 from the M6
straps on either side, at most 25 um away. Each M2 rail reaches M5 through a
single-cut via stack, which is most of the drop at a cell, so the M5 stripes
stand 2.7 um apart per pair. The SRAM halos and the 0.5 um inside each SRAM
edge carry no stripe, and every stretch between them starts and ends with a
pair, which feeds the ends of the channel rows from both sides. The SRAM
pins can only be reached flat on M4 from the channel, so M5 over the first
0.6 um inside each pin edge is blocked for routing. A wire there has no way
down to its pin, and slice run 11's router dropped eight such wires onto the
macro's M4 supply and pin shapes. The top grid has M7 straps that
join the M6 pins of the slices and an M8 and M9 mesh fed from bumps at 50 um
pitch over the whole unit. The sign-off analysis feeds a slice's current
into each of its M6 pins at the slice's middle, so the whole slice's current
climbs the M7 straps nearest that line. The M7 pitch (5.184 um, 81 tracks)
therefore divides the slice pitch (254.016 um), and a VDD and a VSS strap
stand one spacing apart astride every slice's middle. M8 has a pair every 3
um, which keeps the M7 run from a slice's pin to the mesh under 1 um.

Peak power is the MBIST run with all 64 macros cycling. The IR-drop limit is
shared out between the two levels because their drops add.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - macros, 64 x 4 mW
     - 256 mW
   * - logic, estimate
     - 64 mW
   * - peak, estimate
     - 320 mW
   * - limit at peak (3% at 1.25 x peak)
     - 2.4%
   * - slice share
     - 0.4%
   * - top share
     - 2.0%

Static drop scales with current, so 3% at 1.25 times peak is 2.4% at peak. A
slice fed over its M6 pins from straps directly above is expected to drop
about 0.2% inside, and 0.4% leaves it twice that. Most of the drop lies in the top
grid, between the bumps and the slices. VDD and VSS bumps alternate, so the
bumps of one rail are about 70 um apart, and each bump is modelled as its pad
area on the M9 straps under it. The unit has about 110 bumps, so at 1.25 times
peak each VDD bump carries about 10 mA. Both levels are checked on the MBIST
workload with each macro at 4 mW. The macro power rests on the typical-only
SRAM model, so the figures in this section are estimates.

Timing budgets
--------------

Unit ports
~~~~~~~~~~

These are the budgets at the pins of the unit, with a ``BUFx2_ASAP7_75t_R``
driver and a 4 fF load. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``prod_``, ``cons_``
     - ``clk``
     - 500 ps
     - 445 ps
   * - ``ring_in_``, ``ring_out_``
     - ``ring_clk``
     - 5 ns
     - 5 ns
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - ``tck``
     - 10 ns at the pin
     - 10 ns at the pin
   * - ``scan_``
     - ``clk``
     - 40% of the period
     - 40% of the period

Slice ports
~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. The top's
tree balances its own registers against the registers inside the slices, so
the mean arrival of the top and of each slice agree within the skew target,
and the clock insertion delay drops out of the split. The slice budgets for
``prod_`` and ``cons_`` are then the unit budgets plus what the top spends
between the slice pin and the unit pin. That is one port buffer and a few
microns of wire, for which we allow 50 ps at SS.

Inter-level paths are registered on both sides and may use at most 35% of the
period inside a slice. The slice therefore sees 65% of the period as external
delay on ``crd_``, ``mbist_``, ``scan_`` and the ring ports.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
     - Left inside the slice
   * - ``prod_``, ``cons_``
     - 550 ps
     - 495 ps
     - 528 ps in, 583 ps out
   * - ``crd_``, ``mbist_``, ``scan_``
     - 65%, 722 ps
     - 65%, 722 ps
     - 389 ps, 3.5 ns in shift
   * - ``ring_in_``, ``ring_out_``
     - 6.5 ns
     - 6.5 ns
     - 3.5 ns

For ``prod_`` and ``cons_`` the last column is the period less the delay and
the 33 ps uncertainty. For the other ports it is the 35% itself, because the
uncertainty is taken on the side of the top. ``test_mode`` is held by case analysis,
``slice_id`` is a tie, and ``mbist_en`` and the resets are bounded like
crossings.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk`` is one designed tree across both levels. It enters at the left end
of the spine, runs on a trunk to the middle of the spine, and from there an
H-tree of equal arms reaches the eight slice clock pins, each in the middle
of a spine edge. Inside a slice a tree of stated depth reaches the registers,
the clock gates and the SRAM clock pins. The top's own registers are not
balanced by delay chains. They take their clock from the arm of the nearest
slice, at the slice pin, through a copy of the slice's insertion: the same
number of levels of the same buffer, at the same fanout and with wires of
about the same length. That copy tracks the slice across corners, since both
paths consist of the same cells and wires, and the common path from the
unit pin to the slice pin carries no skew between them.

The H-tree has four stages from the middle of the spine: a middle buffer,
an arm buffer halfway to each half, a half buffer between its two columns
and a column buffer under each pair of slice pins, so no segment is longer
than about 130 um. Each column buffer also drives the root buffer of one
copy, which serves the top's registers nearest that column. Below the copy
root the tree builder makes the root tree down to branches of at most 128
registers, and each branch is a BUFx4f, a BUFx12f and BUFx4f leaves of 24,
as in the slice. The right end of the spine holds only 49 registers, less
than one branch, so they join the copy of the column next to them. Each
branch is then sized so that its registers arrive at SS at the slice pins'
arrival plus the middle of the insertion range in the slice's Liberty model.

The engine inputs set how close the copies must come. An input is launched
at the top's register mean and captured at a slice port register, so 5% OCV
applies to the whole clock path of the capture side, about 1,030 ps at SS
and 650 ps at FF, with nothing in common to take back. Setup at SS and hold at
FF then share a window that moves 2 ps of setup for 1 ps of hold, whether
the copies move or delay cells are added. On top run N's placement the copies
left +103 ps of setup at SS and -39 ps of hold at FF before repair, a window
of about 25 ps, which repair closes with delay cells on the input paths.

The budget per segment is the target for the flows and for ``make skew``.
The trunk and the H-tree come from top run N after global route, where the
trunk took 394 ps at SS to the middle of the spine, the driver model of the
``clk`` pin included, and the slice clock pins saw the clock at 730 to 740
ps. The slice segment comes from slice run 8 after its tree, which reached
its registers and SRAMs 278 to 319 ps after the clock pin at SS (mean 289
ps) and 160 to 195 ps at FF (mean 170 ps). The figures are late arrivals
with the 5% derate, before detailed routing, on views of the slice's
clock-tree database. FF is 0.6 to 0.7 of SS for these buffers and wires.

.. list-table::
   :header-rows: 1

   * - Segment
     - Latency at SS
     - Latency at FF
     - Skew allowed
   * - unit pin to the middle of the spine (trunk)
     - 400 ps
     - 245 ps
     - shared, none
   * - spine middle to the eight slice clock pins (H-tree)
     - 350 ps
     - 235 ps
     - 10 ps between slices
   * - slice clock pin to the slice registers and SRAMs
     - 290 ps
     - 170 ps
     - 60 ps inside the slice
   * - slice clock pin to the top's registers beside it (copy of the above)
     - 290 ps
     - 170 ps
     - inside that slice's band at SS and FF
   * - unit pin to any register
     - 1,040 ps
     - 650 ps
     - 100 ps across the unit

``ring_clk`` reaches the eight slices on a trunk and H-tree of its own,
built like that of ``clk``, so the slices' pins see it together. The ring
head and tail, the top's only ``ring_clk`` registers, stand at the left end
and take two leaves on the first column buffer. The ring's hops between
slices and ``ring_rst_n`` into every slice are timed against the ring
registers, so a spread between the slice pins would have to be made up by
delay cells. ``tck`` reaches only the TAP and its status synchronizers,
which stand beside every slice along the spine. It runs on a trunk of
buffers at most 50 um apart, from its pin to its farthest sink, and every
group of at most 24 registers within 40 um hangs on a leaf at the nearest
trunk buffer.

Inside a slice the tree has six or seven levels from the clock pin: a root
tree of three or four buffer stages down to the branches, a branch level
that is the clock gate on a gated branch and a buffer in its place on an
ungated one, and two levels of leaf buffers. A single root buffer would drive the 76 branches
across the whole slice on one net, which is too slow on these wires. Each
clock gate stands at the middle of its sinks, so its branch starts where its
registers are. The registers on the ungated clock are split by place into
16 branches of about 128 sinks. A leaf takes at most 24 register clock
pins within 40 um, since a leaf of the ungated collar registers of four
banks spread over 62 um and three SRAMs in slice run 9, with 103 ps of clock
slew at TT. Each branch's buffers are sized after the
tree is built so that its sinks arrive nearest the tree's mean. An SRAM
clock pin loads its leaf as much as about 40 register clock pins, so each
SRAM has a leaf of its own beside it, at the leaf level of the branch around
it. The 60 ps band before routing leaves 20 ps of the 80 ps
target for the extraction after routing.

Port registers
^^^^^^^^^^^^^^

Port budgets count from the mean clock arrival at the registers, and the
minimum input and output delays are 0. The ``prod_`` and ``cons_`` registers
stand on the register tree inside the same 60 ps band as every other
register, placed at their pins on the outer edge. Their hold is repaired in
the data path. Delay cells go between a pin and its input register, where
528 ps of setup room is left, and between an output register and its pin,
where 583 ps is left. The slice repairs hold with a 20 ps margin against
the slice's mean. We expected up to one delay cell on each of the 379 input
bits and fewer on the 352 output bits, about 730 cells a slice at most.
The top's OCV on its own part of the clock path is not in that margin, and
top run N needed about three more delay cells a bit on the engine inputs
(design review R48).

The credit return head is both kinds of register, since
``prod_credit_ready`` selects what it loads and it drives the credit
outputs. It stands on the tree like the others, with a delay cell on the
ready where hold needs it, because that path has about 500 ps of setup room.

The slice's Liberty models carry the insertion from the clock pin to each
port register at SS and FF, and the top balances its register copies to the
slice's mean, which the integration notes state.

Skew and placement
^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Scope
     - Target
     - How it is held
   * - inside a slice
     - 80 ps
     - the slice tree above, with its port leaves
   * - across the unit
     - 100 ps
     - the H-tree arms within 20 ps, and the top's registers on copies of
       the slice insertion
   * - placed slack before routing
     - within 5% of the period at SS
     - with scan, clock gates, OCV and uncertainty

The ``prod_`` and ``cons_`` registers sit along the outer edge, the farthest
point from the clock pin. Their leaves are driven from the second level of
the slice tree, so the extra wire to the outer edge is taken by the leaf
level and not by a longer branch, and they still land inside the band.

Cell mix
~~~~~~~~

SLVT cells stay under 28% of the cells of each level, counted on the routed
database. The flows may use SLVT cells where timing needs them, and we expect
the reservation loop and the crossbars to take most of them.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Planned
     - Present estimate
     - Ceiling
   * - slice cells at first synthesis
     - 26,000
     - 44,211 measured at 8 slots per ring
     - 52,000
   * - slice cells on the routed database
     -
     - about 50,000 with hold buffers and clock tree (estimate)
     - 52,000
   * - slice macros
     - 8
     - 8
     -
   * - cells of the top's own logic
     - 14,000
     - 18,488 measured
     - 28,000

The first synthesis gave 56,241 cells at 16 slots per ring. The two slot
tables take about 24,000 of them, since each has four ports that write or
look up a slot in the same cycle, and both scale with the number of slots.
``SLOTS_PER_RING`` is therefore 8, which comes nearest the planned 26,000 and
halves the rings' depth within the accepted range of 8 to 16. At 8 slots the
slice synthesizes to 44,211 cells, so the planned size of a slice is
corrected here to about 44,000 cells. The top's own logic is 18,488 cells,
most of it in the credit crossbar's buffers and queues. The design is neither
padded nor cut to meet either figure. About 5,000 hold buffers on the 138
inputs of the eight SRAMs appear only after routing, which is why cells are
reported at both points.

Verification
------------

The testbench is self-checking against a transaction-level reference model,
and tests the slices where they stand in the unit. Each figure is printed by
one run only, as a line ``FIGURE name value``.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Figure
   * - workload
     - sustained traffic on distinct banks with all four producers and both
       consumers busy, lowest slice, activity for power
     - ``line_writes_per_100_cycles``, ``line_reads_per_100_cycles``
       (200 each)
   * - burst
     - all four producers request rings with free slots, from empty rings
     - ``reservations_per_100_cycles`` (400)
   * - latency
     - directed traffic without bank conflicts, a wait posted after its
       slot is complete and one in the cycle of its last line
     - ``wake_latency_cycles``, ``read_latency_cycles`` (5 at most, 4
       expected)
   * - mbist
     - March C- started through the TAP
     - ``mbist_cycles`` (3,000 at most)
   * - mbist_fault
     - ``+sram_fault`` on one macro, only its fail bit set, then a second
       test stopped before its first read, after which every fail bit reads 0
     -
   * - reset_clk
     - ``rst_n`` alone in mid-traffic and after an MBIST test, start held
       high across it, access in the first cycle after ready rises
     -
   * - reset_ring
     - ``ring_rst_n`` alone in mid-traffic and next to a configuration
       write, ring word in the first cycle of ``ring_in_ready``
     -
   * - reset_tck
     - ``jtag_trst_n`` alone during a test and with TCK stopped, then every
       word of all 64 macros read back, each macro holding one run of each
       background in address order
     -
   * - conflict
     - bank conflicts, both consumers reading one bank in every cycle and
       served in turn, same-line read and write races, a port interleaving
       two slots, slot reuse after a wrap, a full ring freed one slot at a
       time
     -
   * - credit
     - credit storm into one destination, two sources with equal ring
       numbers, frees out of order, a ring reset while its credit is held,
       batch timeout on every ring (advances 16 cycles apart join, 17 apart
       do not), round robin between two sources after a stalled queue, and
       engines that reserve only against their credits while
       ``prod_credit_ready`` toggles every cycle or stalls until the sources
       are held back, with every credit, the order per source and each
       refused message checked
     -
   * - ring_tap
     - register ring reads, writes and updates, power-up configuration,
       every TAP instruction, ring sizes 1 to 7 and an update that changes
       nothing, after which grants and frees go on from the same state
     -
   * - random
     - constrained-random traffic against the reference model
     -

At the slice level the ``mbist_fault`` run puts its fault into slice 0
bank 0, and at the unit level into slice 5 bank 3.

A few mutants cannot change anything at the ports, and the bench does not
catch them: a slot compare at or above the ring size (a slot that is never
granted), ring 3's clear of its control entry at reset (reloaded by the copy
before any port opens), a staged reservation count kept through ``rst_n``
for one cycle in which it is 0, idle data words taken by the ring head (the
tail zeroes them), and an age step during a ring reset (the count is 0).
One more only acts on a reservation that meets an update of its ring in the
same cycle, whose outcome the interface leaves free.

Beside the testbench, a four-state simulation (Icarus) checks that no control
output is unknown after reset, with TCK held still. It also checks that
``scan_out`` is 0 in the RTL and never floats in a netlist, which a
two-state simulation cannot see. Its RTL run goes with every landing. A scan shift simulation
runs through every chain, and MBIST runs on the final netlists of both levels
together.

Protocol models
~~~~~~~~~~~~~~~

The slot protocol is the main job of the unit, so it is model-checked in
Murphi, and ``make model`` runs the models outside CI. ``slot_messages``
follows reserve, write, wake, read, free and credit as messages, and treats a
message that a state does not expect as an error. ``slot_pipeline`` follows the
slice pipeline cycle by cycle, with the token table, the wait entries and the
reserve counters, and only the stalls and bypasses stated here. Both check
ownership of slots, the data read after a wake, order and deadlock at the
smallest size where requests collide.
