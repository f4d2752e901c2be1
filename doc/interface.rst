Interface specification
=======================

This document gives everything that is seen at the ports and registers of
``tsu_top`` and ``tsu_slice``. The testbench and the reference model are
written from it, so every outcome that a test can observe is stated here,
including the cases where the order of two requests is left free.

Sizes and names
---------------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - slices
     - 8
     - one per engine cluster, ``u_slice_0`` to ``u_slice_7``
   * - producer ports
     - 4 per slice
     - index ``p`` = 0 to 3
   * - consumer ports
     - 2 per slice
     - index ``c`` = 0 to 1
   * - rings
     - 8 per slice
     - ring numbers are local to a slice
   * - ``SLOTS_PER_RING``
     - 8 (legal 8 to 16)
     - largest ring size; slot fields are always 4 bits wide
   * - lines per slot
     - 16
     - 128 bits each, so a slot holds 256 B
   * - banks
     - 8 per slice
     - ``fakeram_256x128`` behind ``tsu_sram``
   * - waits
     - 16 per consumer port
     - wait identifiers 0 to 15

All ports are synchronous to ``clk`` unless the tables say otherwise. A
transfer on a port with a ``valid`` and a ``ready`` happens at every rising
edge of the port's clock at which both are 1. A port without ``ready`` takes
every cycle in which ``valid`` is 1. Every output of both levels is driven
from a register.

Latency is counted in rising edges, from the edge that accepts the request
to the edge that loads the response into the output register. A response
that is launched by edge ``n + 4`` is therefore sampled by a testbench at
edge ``n + 5``.

Address map
-----------

Each slice stores its rings in its eight banks. A ring has a base ``B``
(0 to 127) and a size ``S`` (1 to ``SLOTS_PER_RING`` slots), both set over
the register ring. Line ``l`` (0 to 15) of slot ``s`` of ring ``r`` is held
at::

    bank = (l[2:0] + s + r) mod 8
    word = 2 * (B + s) + l[3]

Lines 0 to 7 of a slot therefore lie in eight different banks, and lines 8
to 15 in the same eight banks at the next word. For example, line 9 of slot 3
of ring 2 with base 20 is in bank (1 + 3 + 2) mod 8 = 6 at word
2 x 23 + 1 = 47.

``B + s`` must stay below 128, and the rings of one slice must not overlap
(``B`` to ``B + S - 1`` disjoint). A disabled ring holds no slots and takes
no part in this rule. The slice does not check either rule. With
overlapping rings the data read back is undefined, but the slice keeps its
own counters and token table consistent.

Slice ports
-----------

In the tables, ``W`` is the width of one port's field. At the slice the four
producer ports are packed, port ``p`` in bits ``[p*W +: W]``, and the two
consumer ports alike.

Clocks, resets, strap and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - main clock, 900 MHz
   * - ``rst_n``
     - in
     - 1
     - ``clk`` domain reset, active low, asynchronous assertion
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk`` domain reset, active low
   * - ``slice_id``
     - in
     - 3
     - static strap, the slice's number, tied at the top
   * - ``test_mode``
     - in
     - 1
     - static, from SCAN_CFG, synchronized into ``clk`` in the slice
       (two ``clk`` edges); forces clock gates on and takes the
       synchronous resets from ``rst_n`` and ``ring_rst_n`` directly.
       Function is not defined while it is 1, and ``rst_n`` and
       ``ring_rst_n`` must be applied together after it returns to 0
   * - ``mbist_en``
     - in
     - 1
     - static, from MBIST_CTRL; synchronized into ``clk`` in the slice
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs, 0 in the RTL until the chains are stitched

Producer ports (``prod_``), four per slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - W
     - Description
   * - ``prod_rsv_valid``
     - in
     - 1
     - reservation request
   * - ``prod_rsv_ring``
     - in
     - 3
     - ring to reserve a slot on
   * - ``prod_rsv_ready``
     - out
     - 1
     - the port takes a request
   * - ``prod_grant_valid``
     - out
     - 1
     - one grant, one cycle per accepted request
   * - ``prod_grant_ring``
     - out
     - 3
     - ring of the grant
   * - ``prod_grant_slot``
     - out
     - 4
     - slot granted
   * - ``prod_grant_error``
     - out
     - 1
     - the ring was disabled; no slot was taken and ``prod_grant_slot`` is 0
   * - ``prod_valid``
     - in
     - 1
     - data beat
   * - ``prod_data``
     - in
     - 64
     - beat data
   * - ``prod_ring``
     - in
     - 3
     - ring tag
   * - ``prod_slot``
     - in
     - 4
     - slot tag
   * - ``prod_ready``
     - out
     - 1
     - the port takes a beat

Credit return (``prod_credit_``), one per slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``prod_credit_valid``
     - out
     - 1
     - one credit message for this cluster's engines
   * - ``prod_credit_src``
     - out
     - 3
     - slice that holds the ring
   * - ``prod_credit_ring``
     - out
     - 3
     - ring number in that slice
   * - ``prod_credit_count``
     - out
     - 5
     - slots returned, 1 to 16
   * - ``prod_credit_ready``
     - in
     - 1
     - the engines take a credit message

Consumer ports (``cons_``), two per slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - W
     - Description
   * - ``cons_wait_valid``
     - in
     - 1
     - post a wait
   * - ``cons_wait_id``
     - in
     - 4
     - wait entry, 0 to 15
   * - ``cons_wait_ring``
     - in
     - 3
     - ring
   * - ``cons_wait_slot``
     - in
     - 4
     - slot
   * - ``cons_wait_lines``
     - in
     - 5
     - lines needed, 0 to 16; 17 to 31 are taken as 16
   * - ``cons_wait_ready``
     - out
     - 1
     - the port takes a wait
   * - ``cons_wake``
     - out
     - 16
     - one bit per wait entry, 1 for one cycle when the entry wakes
   * - ``cons_rd_valid``
     - in
     - 1
     - line read request
   * - ``cons_rd_ring``
     - in
     - 3
     - ring
   * - ``cons_rd_slot``
     - in
     - 4
     - slot
   * - ``cons_rd_line``
     - in
     - 4
     - line, 0 to 15
   * - ``cons_rd_ready``
     - out
     - 1
     - the port takes a read
   * - ``cons_rd_data_valid``
     - out
     - 1
     - read data, one cycle per accepted read, in the order of the reads
   * - ``cons_rd_data``
     - out
     - 128
     - line data, bits [63:0] from the line's first beat
   * - ``cons_free_valid``
     - in
     - 1
     - free a slot
   * - ``cons_free_ring``
     - in
     - 3
     - ring
   * - ``cons_free_slot``
     - in
     - 4
     - slot
   * - ``cons_free_ready``
     - out
     - 1
     - the port takes a free

Credit messages to and from the top (``crd_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``crd_out_valid``
     - out
     - 1
     - credit message to the crossbar
   * - ``crd_out_dest``
     - out
     - 3
     - destination slice, the ring's producer cluster
   * - ``crd_out_ring``
     - out
     - 3
     - ring
   * - ``crd_out_count``
     - out
     - 5
     - slots returned, 1 to 16
   * - ``crd_out_ready``
     - in
     - 1
     - the crossbar takes the message
   * - ``crd_in_valid``
     - in
     - 1
     - credit message from the crossbar
   * - ``crd_in_src``
     - in
     - 3
     - slice that sent it
   * - ``crd_in_ring``
     - in
     - 3
     - ring in the sending slice
   * - ``crd_in_count``
     - in
     - 5
     - slots returned
   * - ``crd_in_ready``
     - out
     - 1
     - the slice takes a credit message

MBIST (``mbist_``)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``mbist_cmd_valid``
     - in
     - 1
     - one SRAM operation on all eight banks
   * - ``mbist_cmd_write``
     - in
     - 1
     - 1 write, 0 read and compare
   * - ``mbist_cmd_addr``
     - in
     - 8
     - word address
   * - ``mbist_cmd_data``
     - in
     - 1
     - data background, the word is all zeros or all ones
   * - ``mbist_cmd_clear``
     - in
     - 1
     - clears ``mbist_fail`` at the edge after the one that samples it, with
       or without ``mbist_cmd_valid``
   * - ``mbist_fail``
     - out
     - 8
     - per bank, set by the first miscompare and held until cleared

Register ring (``ring_in_``, ``ring_out_``), on ``ring_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``ring_in_valid``
     - in
     - 1
     - ring word from the previous stage
   * - ``ring_in_data``
     - in
     - 16
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring word to the next stage, one ``ring_clk`` later
   * - ``ring_out_data``
     - out
     - 16
     - ring word; 0 while ``ring_out_valid`` is 0

Unit ports
----------

``tsu_top`` has the slices' producer, credit return and consumer ports,
packed by slice. Producer port ``p`` of slice ``s`` is port ``4s + p`` and
takes bits ``[(4s + p)*W +: W]`` of each ``prod_`` vector, so
``prod_data`` is 2,048 bits wide. Consumer port ``c`` of slice ``s`` is port
``2s + c``. The credit return of slice ``s`` takes bits ``[s*W +: W]`` of
each ``prod_credit_`` vector. The ``crd_``, ``mbist_``, ``slice_id``,
``test_mode`` and ``mbist_en`` ports exist only at the slice.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - as at the slice
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - as at the slice
   * - ``jtag_tck``
     - in
     - 1
     - TAP clock, 50 MHz, asynchronous to ``clk`` and ``ring_clk``
   * - ``jtag_trst_n``
     - in
     - 1
     - TAP reset, active low, clears the TAP asynchronously
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 1
     - sampled at the rising edge of ``jtag_tck``
   * - ``jtag_tdo``
     - out
     - 1
     - launched at the rising edge of ``jtag_tck``; see the TAP section
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring words from the host
   * - ``ring_in_ready``
     - out
     - 1
     - the ring takes a word; 0 while the ring transport is in reset
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring words back to the host, no ready
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - top-level scan chains; ``scan_out`` is 0 in the RTL

Producer operation
------------------

Reservation
~~~~~~~~~~~

A request names a ring. The port holds up to two accepted requests and
``prod_rsv_ready`` is 1 while it has room for another. Requests of one port
are granted in the order in which they were accepted. A granted request
returns ``prod_grant_valid`` with its ring and slot at least two edges after
it was accepted. With free slots on the ring, one port can have a request
accepted and granted in every cycle, so a slice grants four reservations
per cycle.

Each ring keeps a reserve counter: ``head``, the next slot to grant;
``tail``, the oldest slot not yet freed; and ``free``, the number of slots
that can be granted. After a reset of the ring (see Register ring) ``head``
and ``tail`` are 0 and ``free`` is the ring's size ``S``. Slots are granted
in ring order: the ``k``-th grant of a cycle on a ring gets slot
``(head + k) mod S``, and ``head`` and ``free`` advance by the number of
grants.

When several ports request one ring in a cycle, they are ranked starting
from the port after the last port that the ring granted, and the first
``free`` of them in that order are granted. The others stay pending and
compete again in the next cycle. On a ring that frees one slot at a time,
every requesting port is therefore granted within four freed slots. After
``rst_n`` port 0 ranks first on every ring, and a ring reset by an update
keeps its rank pointer. A request for a disabled ring is answered with
``prod_grant_error`` = 1 and takes no slot.

When a slot is granted, its token entry is set taken with a line count of
0, and its next line index is set to 0.

Line writes
~~~~~~~~~~~

A line is two consecutive beats accepted on one port, with any number of
cycles between them, the first giving bits [63:0] and the second bits
[127:64]. The slice pairs beats strictly in the order they arrive on the
port, and the line takes the ring and slot tags of its first beat. The tags
of the second beat must be equal to those of the first and are not checked.
After a reset of ``clk`` the next beat is a first beat.

Each slot keeps a next line index. A completed line takes the index of its
slot and advances it by one, so a port may interleave lines of several
slots it holds. When two ports complete lines of the same slot in one cycle,
they take consecutive indexes in port order, lower port first. Lines of one slot from one port reach the SRAMs in the order
in which they were sent. A line is dropped, and the slice's error count
advanced, when its slot is not taken at the edge that registers its first
beat, or is freed before the line completes, its ring is disabled, its slot number
is at or above ``S``, or the slot already has 16 lines. A line whose first
beat is registered at the edge that launches its slot's grant, or whose beats
meet a free of its slot, is either written and counted or dropped and counted
as an error. Which of the two happens is free.

``prod_ready`` is 1 while the port can take a beat. With no bank conflicts a
port takes a beat in every cycle, and two ports writing to distinct banks
each get one line per two cycles through, which is two line writes per cycle
for the slice with four ports busy.

The line count of a slot (0 to 16) is advanced in the cycle that the line is
written into its SRAM. Only lines that are in the SRAM are counted.

Credit return
~~~~~~~~~~~~~

The credit return port of slice ``d`` carries the credit messages of every
ring, in any slice, whose producer cluster is ``d``. Each message names the
slice that holds the ring (``prod_credit_src``), the ring and a count of
slots that the ring can grant again. After a reset of a ring, the
engines of its producer cluster hold ``S`` credits for it. When they reserve
only against credits, their credits, the reservations in flight, the slots
granted and not yet passed by ``tail``, the aggregator's count and the counts
in flight always add up to ``S``. The engines can hold messages back
with ``prod_credit_ready``, which acts at the edge where it is sampled like
any ready, so it is the one slice input that enters logic before a register. The messages then wait in the slice and in the
destination's queue in the top, and once those are full the sources in every
slice are held back, so no credit is lost.

Consumer operation
------------------

Waits
~~~~~

A wait names a ring, a slot, a number of lines ``n`` and an entry
``cons_wait_id``. The entry wakes when its slot is taken and the slot's line
count is at least ``n``. A wait accepted at edge ``m`` is compared with its
slot's count as it stands after edge ``m + 3``, which covers every line whose
second beat was accepted at or before edge ``m`` without a bank conflict. If
the lines are already there it wakes at once, exactly four edges after it
was accepted. From edge ``m + 4`` on it is compared with every update of
its slot's count. A wait with ``n`` = 0 wakes as soon as its slot is taken.

A woken entry sets its bit of ``cons_wake`` for one cycle and is then empty.
Several entries that wake in one cycle set their bits together. Posting to
an entry that still holds a wait replaces that wait, which then never wakes.
A wake launched by the edge that accepts the new post still belongs to the
replaced wait.
A wait on a slot that is not taken waits until the slot is granted and
written. The grant of a slot is an update of its count to 0, so a wait for 0
lines on a slot that is not taken wakes at the edge after the one that
launches the slot's ``prod_grant_valid``.

A wait is matched against the tile that its slot holds when the wait is
compared. A free clears its slot on the third edge after it is accepted, so
the insertion compare sees exactly the frees accepted before the wait or in
its cycle. A wait and a free take effect in the order in which they were
accepted, on one consumer port or across the two, so a wait accepted in the
same cycle as a free of its slot, or later, sees the slot as free and waits
for its next grant. A wait for the slot's current tile must therefore be
posted before the slot is freed, and a wait for its next tile after the free.

Wake latency: when the last line that a wait needs is written with no bank
conflict, the wake is launched four edges after the edge that accepted the
line's second beat.

Reads
~~~~~

A read names a ring, a slot and a line, and returns the 128-bit word at the
line's bank and word address. The slice does not check whether the slot is
taken or the line written. Reads of one port return in the order in which
they were accepted, one ``cons_rd_data_valid`` cycle each. With no bank
conflict, the data is launched four edges after the edge that accepted the
read, and a port takes one read per cycle.

A read of a line that a wait has reported as present returns the written
data. A wake for ``n`` lines means that ``n`` lines of the slot are in the
SRAMs. They are lines 0 to ``n - 1`` when one port writes the slot, which is
the normal use. A read and a write of the same line that have not been ordered by a
wake may meet at the bank in either order, and the read then returns the old
or the new line. The order is free.

Frees
~~~~~

A free marks a taken slot free. The reserve counter's ``tail`` advances over
every free slot in ring order, so frees may come out of order: the ring can
grant a slot again only when every older slot is free as well. The tail
passes a freed slot, once every older slot has been passed, four edges after
the free was accepted at the earliest and at most two slots per cycle, and
the slot can be granted from the next edge. A free of a slot that is not
taken is ignored and advances the error count. Two frees of the same taken
slot in one cycle free it once and count one error. Two frees of a slot that
is not taken count two.

A consumer must free a slot only after a wake has reported every line that
the producer writes into it and the data of every read of the slot has
returned. A line or a read that reaches the slice after the slot is granted
again belongs to the next tile.

Credits count tail advances, not frees. The credit aggregator keeps a count
per ring and sends a message when a ring's count reaches 4, or when it has
been non-zero for 16 cycles. A tail advance in the cycle in which the message
leaves is counted into it, so two advances 16 cycles apart leave as one
message of 2 and two advances 17 cycles apart as two messages of 1. It sends
at most one message per cycle,
choosing among the rings that are due in round-robin order. The message's
count is the ring's whole count, which keeps growing while ``crd_out_ready``
is 0. A ring whose count reaches 16 stops its tail until the message is
taken. Every tail advance is therefore sent exactly once.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank serves one access per cycle. Its arbiter chooses in round-robin
order among the four producer ports' lines and the two consumer ports'
reads that address it, in the order producer 0 to 3, consumer 0 and 1,
starting after the last one served. After ``rst_n`` producer 0 comes first
at every bank. A port that loses waits with its request, and the requests
behind it on the same port wait too. A bank conflict adds one cycle
per lost round to the latencies above.

Credit crossbar
---------------

Each slice sends at most one credit message per cycle to the top. The top
has one 16-entry queue for each destination slice, written by a round-robin
arbiter over the eight sources. Messages of one source leave it in order,
so a message that waits for a busy destination also holds the source's later
messages to other destinations. The queue stores the source slice beside the
ring and count. Each queue drains one message per cycle into its
destination's ``crd_in`` port while the destination slice is ready, which
follows its engines' ``prod_credit_ready``. A full queue holds its sources
back with ``crd_out_ready``, so no credit is dropped. Messages from one source to one
destination arrive in order. The order between sources is free.

Register ring
-------------

The register ring carries configuration and status words on ``ring_clk``.
Every word passes ten registers: the top's head stage, slices 0, 1, 2, 3,
7, 6, 5 and 4, and the top's tail stage, which drives ``ring_out_``. A word
accepted at one edge is therefore launched at ``ring_out_`` nine edges
later. A word is taken when
``ring_in_valid`` and ``ring_in_ready`` are both 1.

Ring word format:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [15:13]
     - slice
     - slice addressed
   * - [12]
     - read
     - 1 read, 0 write
   * - [11:9]
     - ring
     - ring addressed
   * - [8:7]
     - register
     - 0 base, 1 size, 2 control, 3 command or status
   * - [6:0]
     - value
     - written value, or the value read

Registers of each ring, in the ``ring_clk`` domain:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Reset
     - Description
   * - base
     - [6:0]
     - 0
     - ``B``, the ring's first slot in the slice's slot space
   * - size
     - [4:0]
     - 0
     - ``S``, number of slots; 0 or above ``SLOTS_PER_RING`` disables the
       ring
   * - control
     - [3] enable, [2:0] cluster
     - 0
     - enable, and the slice whose engines produce into the ring
   * - command (write)
     - [0] update
     - none
     - 1 copies the configuration of all eight rings into the ``clk``
       domain, and the ring field is ignored. An update written while copy
       pending is 1 starts one more copy after the one under way, and copy
       pending stays 1 until both are done. Further updates written before
       that copy starts join it
   * - status (read)
     - [6] copy pending, [5:0] error count
     - 0
     - copy pending is 1 from an update until its copy, and any update
       queued behind it, is in ``clk``, and while the copy that the ``clk``
       side asks for after a ``rst_n`` reset is under way. The error count
       is that of the slice, saturating at 63 and cleared by a ``clk``
       reset, as it stood at most 10 ``ring_clk`` cycles and 10 ``clk``
       cycles before the read. The ring field is ignored

A slice applies a write addressed to it as the word passes and forwards the
word unchanged, so a read behind it returns the new value. Writes to base,
size and control are applied whenever they arrive, whatever copy pending
shows. For a read the slice replaces bits [6:0] with the register's value.
Words for other slices pass unchanged.

Configuration written over the ring takes effect in the ``clk`` domain only
through a copy. A copy starts when an update is written, or when the ``clk``
side asks for one by itself after a ``rst_n`` reset, and it carries all
eight rings as they stand when it starts. A ``clk`` side that leaves reset
while an update's copy is under way takes that copy and asks for none. A
write reaches ``clk`` with the first copy that starts after it, so a write
that follows an update's copy needs another update. A ring whose base, size or control changes
by the update, or which is disabled by it, is reset: every slot becomes free
with a line count of 0, ``head`` and ``tail`` become 0 and ``free`` becomes
``S``, and its pending credits are dropped. A message for that ring that the
crossbar has not taken yet is withdrawn, so ``crd_out_valid`` can fall
without a transfer. Rings that the update leaves unchanged keep running.
Traffic to a ring while it is being changed is the host's to avoid; its
outcome is free.

Resets
------

Every reset is asserted asynchronously at its pin. Inside, each domain's
reset passes a synchronizer and two more register stages, so the logic
enters and leaves reset on its own clock, at most four edges after the pin.
From the fourth edge after ``rst_n`` is asserted every ready, valid and wake
output of the ``clk`` domain is 0, and ``crd_in_ready`` is 0 in reset. The
table lists the ports that each reset closes.
A reset must be held for at least eight cycles of its clock, with the clock
running. At power-up ``rst_n`` and ``ring_rst_n`` must both be low together
for at least four ``ring_clk`` cycles, and ``jtag_trst_n`` must be low at the
same time, because ``test_mode`` selects the reset path of every domain.
The same overlap holds whenever both are asserted. A reset of one of the two
that is asserted within five ``ring_clk`` cycles of the other's release
counts as a reset of both. The configuration may then be cleared or kept,
since it clears only when the two synchronized resets meet on one
``ring_clk`` edge, so the host writes it and an update again.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Ports that refuse transfers
   * - ``rst_n`` alone
     - reserve counters, token table, line indexes, waits, lines and reads
       in flight, pending credits, the credit crossbar's queues, the
       ``clk`` copy of the configuration, the error count, the MBIST
       sequencer and fail flags
     - the ``ring_clk`` configuration, the register ring, the TAP
     - every ready, valid and wake output of the ``clk`` domain is 0 from
       the fourth edge after the pin is asserted. Every ``prod_`` and
       ``cons_`` ready stays 0 until the ``clk`` side has received a full
       copy of the configuration, which it asks for by itself after the
       reset ends. Copy pending stays 0 through this reset and is 1 only
       while that copy runs.
       ``crd_in_ready`` is 0 in reset
   * - ``ring_rst_n`` alone
     - the ring transport: stage registers and words in flight
     - the configuration of every ring, the ``clk`` domain, the TAP; no
       update is raised
     - ``ring_in_ready`` is 0 in reset and until every ring stage is out
       of reset
   * - ``rst_n`` and ``ring_rst_n`` together
     - the above, and the ``ring_clk`` configuration (all rings disabled)
     - the TAP
     - as above
   * - ``jtag_trst_n`` alone, or Test-Logic-Reset reached through
       ``jtag_tms``
     - TAP state (Test-Logic-Reset), instruction (IDCODE), MBIST_CTRL and
       SCAN_CFG, so ``mbist_en`` and ``test_mode`` are 0; a running MBIST
       test stops
     - ``clk`` and ``ring_clk`` domains
     - none; the TAP leaves Test-Logic-Reset only on ``jtag_tms``

After ``rst_n`` alone, every ring is empty: all slots free and no credits
pending. Engines must be reset with the unit's ``clk`` domain. The
configuration copy after a ``clk`` reset resets no ring a second time.

Test access port
----------------

The TAP controller, instruction capture, IDCODE and BYPASS follow IEEE
1149.1. The boundary-scan register, EXTEST and SAMPLE/PRELOAD belong to the
chip's TAP, and TDO is launched at the rising edge of TCK and always driven.
The instruction register has 4 bits and captures ``0101``. ``jtag_tdo``
comes from a register loaded at the rising edge of ``jtag_tck`` that ends
Shift-IR or Shift-DR's previous bit, so it holds each bit for one full
``jtag_tck`` period, from one rising edge to the next. The next device
samples it at that next rising edge. The chip's TDO pin re-times it onto the
falling edge.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - ``0001``
     - IDCODE (after reset)
     - 32 bits, ``32'h1075_1001``: version 1, part ``0751``, manufacturer
       code 0 to be assigned at chip integration, bit 0 set
   * - ``1000``
     - MBIST_CTRL
     - 2 bits: [0] ``mbist_en``, [1] start; captures the current values
   * - ``1001``
     - MBIST_STATUS
     - 66 bits, read only: [0] done, [1] running, [65:2] fail of macro
       ``8s + b`` (slice ``s``, bank ``b``)
   * - ``1010``
     - SCAN_CFG
     - 1 bit: [0] ``test_mode``; captures the current value
   * - ``1111`` and every other code
     - BYPASS
     - 1 bit, captures 0

Data registers shift least significant bit first. The instruction and the
writes to MBIST_CTRL and SCAN_CFG take effect at the rising edge of
``jtag_tck`` that leaves Update-IR or Update-DR. While running is 1,
MBIST_STATUS reads its fail field as 0.

MBIST
-----

A test is started by writing MBIST_CTRL with ``mbist_en`` and start both 1.
``mbist_en`` hands all 64 SRAMs to their collars and holds every ``prod_``
and ``cons_`` ready at 0 while it is set. The sequencer runs March C-
on all 64 macros in parallel, one operation per ``clk`` cycle::

    up-or-down (w0); up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); up-or-down (r0)

Each read is compared with the expected background, and a miscompare sets
the macro's fail bit. A test clears every fail bit first. Done is 0 from the
start of a test until its end, and is set when the last compare has
returned. The test takes at most 3,000 ``clk`` cycles from the start.
Running is 1 from the start until done.

Start is taken on its rising edge as seen in ``clk``. The sequencer
acknowledges it with a level that stays set until it sees start at 0, so a
start that is held for the whole test, or a stopped ``jtag_tck``, never
starts a second test. To start again, write start as 0 and then as 1. After
a ``clk`` reset, a start that is already 1 is acknowledged without running
a test. A start seen while ``mbist_en`` is 0, or while a test runs, is
acknowledged and runs nothing. Clearing ``mbist_en`` or a ``jtag_trst_n``
reset stops a running test. Done then stays 0, the fail bits keep their
values, and running falls.

At the slice, the compare of a read command sets ``mbist_fail`` at most
eight ``clk`` edges after the command is at the slice's ``mbist_`` ports.
The sequencer allows sixteen edges after its last command before it sets
done.

The SRAM contents after a test are the last background written. Before
functional traffic starts again, ``rst_n`` must be applied or every ring
changed by an update.
