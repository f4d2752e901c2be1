Protocol models
===============

The slot protocol (reserve, write lines, wake, read, free, credit) is the
unit's main job, so we check it with two small Murphi models. The message
model follows one ring
through every message of the protocol, each taken as one atomic step. The
pipeline model follows the token table, a producer port and the wait match
of one slice edge by edge, with the registers, stalls and bypasses of the
write pipeline in the architecture plan (section Slice). Both are checked
with rumur, an explicit-state checker that generates a C verifier.

Message model
-------------

``model/slot_messages.m`` holds one ring of two slots of two lines in
slice 0, two producers whose engines sit in cluster 1, and two consumers
with two wait entries each. Consumer ``c`` reads and frees every tile of
slot ``c``. Each consumer posts a wait for the whole tile (2 lines) and may
post a second wait for 0 or 1 lines to start on a partial tile. It reads
every line it was woken for, and frees the slot when the full wait has woken
and all its read data has returned.

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - Channel
   * - reserve request
     - producer, reservation unit
     - one place per producer
   * - grant (slot)
     - reservation unit, producer
     - one place per producer
   * - line write (slot, data)
     - producer, token table
     - ordered, two places per producer
   * - wait (entry, slot, lines), free (slot)
     - consumer, wait match and token table
     - ordered, three places per consumer
   * - read (slot, line), data
     - consumer, SRAM, consumer
     - ordered, two places each way
   * - wake (entry)
     - wait match, consumer
     - one flag per entry
   * - credit (source slice, ring, count)
     - credit aggregator, crossbar queue of slice 1, cluster 1
     - ordered, two places

The reservation unit keeps ``head``, ``tail`` and ``free`` and grants in
ring order. A free clears the slot's taken bit, and a separate step advances
``tail`` over freed slots, adding one to the ring's pending credit each time.
The aggregator may send the pending count whenever it is not zero, which
stands for both the batch of 4 and the 16-cycle timeout. The cluster holds 2
credits at reset, and a producer takes one before each reservation.

Every receiver names the states in which a message is expected, and any
other arrival is an error: a grant to a producer that did not reserve, a
reservation on a ring without a free slot, a line for a slot that is not
taken, is full or belongs to another producer, a line out of order, a wait
to a busy entry, a free of a slot that is not taken, a read of a line never
written, data without a read, a wake for an entry without a wait, and a
credit that would give the cluster more credits than slots.

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - a slot is taken exactly while it has an owner, a writing producer
       owns its slot, and no slot is granted while owned
   * - data
     - at every wake, lines 0 to ``n - 1`` hold the current tile, and every
       read returns the current tile's line at the index read
   * - order
     - lines reach the token table in the order sent, and each takes the
       index equal to its place in the tile
   * - credits
     - cluster credits, reservations in flight, slots not yet passed by
       ``tail``, the pending count and the counts in the queue add up to 2
       in every state, and from every state a state without pending or
       queued credit can be reached
   * - deadlock
     - every state has a transition that changes it, and from every state a
       state without a held wait can be reached

Pipeline model
--------------

``model/slot_pipeline.m`` is one ring of two slots of two lines in two
banks, one producer port, one consumer port with two wait entries, and a
read requester that can keep bank 0 busy. Each rule is one clock edge, and
its parameters are the inputs of that cycle: a beat, a wait, a grant or a
free, and whether bank 0 is busy. Grants follow ring order. The consumer
frees a slot only once its two lines are in the SRAM and no wait on the slot
is pending.

.. list-table::
   :header-rows: 1

   * - Register
     - Per
     - Contents
   * - taken, count, next index
     - slot
     - token table, written by grants, frees, SRAM writes and line completion
   * - held beat
     - port
     - first beat of a line (slot tag)
   * - second beat
     - port
     - port register holding the second beat
   * - skid buffer
     - port
     - two completed lines (slot, index), the head requests its bank
   * - ready
     - port
     - ``prod_ready``
   * - bank register
     - bank
     - line granted to the bank, written into the SRAM at the next edge
   * - last winner
     - bank
     - round-robin pointer over the port and the read requester
   * - count update
     - bank
     - slot and new count, valid in the cycle after the SRAM write
   * - grant update
     - slice
     - slot granted, valid in the cycle after the grant
   * - free register
     - slice
     - accepted free, clears taken at the next edge
   * - wait port, wait stage
     - consumer port
     - entry, slot and lines of an accepted wait
   * - insert stage
     - consumer port
     - the wait with its slot's taken bit and count, read one cycle earlier
   * - wait entries
     - entry
     - slot and lines of a held wait
   * - hit
     - entry
     - wait satisfied at insertion
   * - wake
     - entry
     - ``cons_wake``

A line and a wait meet as in this example, where the second beat of the last
line (index 1) of slot 0 is accepted at edge 10 and a wait for both lines is
accepted at edge 11. Cycle ``n`` is the clock period that follows edge
``n``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Line
     - Wait
   * - 10
     - second beat in the port register
     -
   * - 11
     - line in the skid buffer with index 1, next index becomes 2
     - wait in the port register
   * - 12
     - line in bank 1's register
     - wait stage, token table read in the following cycle (count 1)
   * - 13
     - SRAM write, count becomes 2, count update valid in cycle 13
     - insert stage holds count 1, the compare in cycle 13 takes the update
   * - 14
     -
     - hit
   * - 15
     -
     - wake, four edges after the wait

The insertion compare bypasses both the count updates and the grant update
of its cycle. A held wait is compared with every count update and grant
update. A wake is loaded one edge after the compare that satisfies it.

The checker keeps, beside the registers, the owner, tile generation and
lines sent and written for each slot, and the slot, lines and tile of each
posted wait. It checks:

- a wake is loaded only if the lines it covers were in the SRAM, from the
  tile the wait was posted for, before that edge,
- a wait that is held, or has hit, in a cycle in which its lines are
  already in the SRAM is woken at the end of that cycle, and a posted wait
  is always in one of the stages, so no wake is late or lost,
- each line is written at the index of its place in its tile and after the
  line before it, with one port interleaving lines of both slots and slots
  reused after the ring wraps,
- a line never meets the grant of its slot, the skid buffer never overflows,
  two lines of one slot are never in the bank registers together, and the
  head line loses its bank to the read requester for at most one cycle.

Running the models
------------------

``make model`` generates each verifier with rumur, compiles it with
``gcc -O2 -mcx16`` and runs it for at most 300 s. The target installs
nothing and stops if ``rumur`` is missing (Debian package ``rumur``). A
verifier that reports an error, exits with another status or runs out of
time fails the target, and its log and trace stay in ``build/model``.
Results on two threads:

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``slot_messages``
     - 1,207,881
     - 5,414,205
     - 15 s
     - no error
   * - ``slot_pipeline``
     - 1,205,063
     - 10,975,064
     - 115 s
     - no error

What the models leave out
-------------------------

The pipeline model was cut down to keep within 300 s. With two producer
ports it had not finished after 600 s at 1.6 million states, and with four
lines per slot it had not finished after 300 s at 2 million states. It
therefore checks neither bank conflicts between producer ports, nor two
count updates in one cycle, nor the bypass of two updates into one
insertion, nor lines of one slot sent from two ports. Four lines per slot
are not checked either. The next line index is read when the line
completes. A design that reads it earlier, at the first beat, and keeps a
copy in the port is not covered.

Neither model covers the reservation loop with its rotating priority, rings
that are disabled or changed by an update, resets, the register ring, the
read data path, the error count, waits for more than 16 lines, or a wait
posted to an entry that still holds one. The message model has one ring, so
it does not check that credits of two rings with equal numbers in different
slices are kept apart. It takes the credit timing (batch of 4, timeout of
16 cycles) as "at any time", and its queue has two places instead of 16.

Decisions the specification does not state
-------------------------------------------

These were needed to write the models, and the RTL must follow them.

- Waits and frees take effect in the order they are accepted, on one
  consumer port or across the two. A wait accepted in the same cycle as a
  free of its slot, or later, sees the slot free. In the RTL a free clears
  the taken bit on the third edge after it is accepted, and a wait accepted
  at edge ``m`` is compared with the token table as it stands after edge
  ``m + 3``, so the wait sees exactly the frees accepted at or before edge
  ``m``. The pipeline model keeps the same order on a shorter path. Its free
  clears the taken bit at the first edge after it is accepted, and the token
  table is read for a wait after edge ``m + 1``. The model was not checked
  with the RTL's three-edge free.
- The grant of a slot counts as a count update to 0. It is compared with
  every held wait and bypassed into the insertion compare, so a wait for 0
  lines on a slot that is not taken wakes one edge after the grant reaches
  the token table, or four edges after the wait was accepted if that is
  later.
- The token table is read for a wait one cycle before its insertion
  compare, so the compare bypasses the updates of its own cycle. Wait
  acceptance to wake is four edges. A variant that reads the token table in
  the insertion cycle itself, with no bypass, was checked as well and also
  passes (1,205,063 states), so either structure may be built.
- The next line index is kept per slot and set to 0 at the grant, as the
  interface specification says (section Line writes), not per port.
- ``prod_ready`` is loaded with 1 when the skid buffer will have room for
  the line of the next beat, that is when it holds at most one line, or
  none if a second beat is already in the port register. With no bank
  conflict the port then takes a beat in every cycle.
- A consumer frees a slot only after a wait for all the lines the producer
  writes has woken, and after the data of its reads of that slot has
  returned. Otherwise a late line or a late read meets the slot's next
  tile.
- A wait is matched against whatever tile the slot holds when it is
  compared. A wait for the current tile is posted before the free, and a
  wait for the next tile after it.
- Engines reserve only against credits, and the cluster starts with ``S``
  credits for each ring. Credits then never run ahead of free slots.

Counterexamples and testbench cases
-----------------------------------

Each trace below comes from checking a variant of a model, either with the
choice that the plan or the specification leaves open or without a
mechanism that the plan states. Each becomes a testbench case.

.. list-table::
   :header-rows: 1

   * - Case
     - Trace
     - Testbench case
   * - wait passes free
     - Consumer 0 reads the tile of slot 0, frees the slot and posts a wait
       for one line of the next tile. With waits and frees unordered the
       wait arrives first, finds slot 0 taken with two lines and wakes on
       the old tile.
     - Free a slot and post a wait on it in the same cycle and in the next
       cycle. No wake may come before the slot is granted again and the
       lines are written.
   * - update in the insertion cycle
     - Line 0 of slot 0 is written at edge 6. A wait for one line accepted
       at edge 4 reads count 0 in cycle 5 and without the bypass is held
       from edge 7, after the update. It wakes only with line 1, and would
       never wake if line 0 were the last line.
     - Post a wait for all lines at every offset from four cycles before to
       six cycles after the last line's second beat. The wake must come at
       the later of four edges after that beat and four edges after the
       wait.
   * - grant in the insertion cycle
     - A wait for 0 lines of slot 1 is accepted at edge 2. Slot 1 is
       granted at edge 5, and if the grant is not compared like an update
       the wait wakes only with slot 1's first line.
     - Post waits for 0 lines before, in and after the cycle of the grant,
       with no line written.
   * - free in flight
     - Slot 0 holds two lines. A free and a wait for 0 lines of slot 0 are
       accepted at the same edge. If the free reaches the token table one
       edge late, the wait reads slot 0 as taken and wakes four edges later
       on the old tile.
     - Same as wait passes free, with the wait for 0 lines.
   * - index per port
     - One port writes line 0 of slot 0 and then line 0 of slot 1. A port
       counter gives slot 1's line index 1, so line 0 of slot 1 is never
       written.
     - Interleave lines of two slots on one port (A0, B0, A1, B1) and read
       every line back.
   * - index kept at grant
     - Slot 0 is written, freed and granted again. Without the reset at the
       grant, the new tile's first line finds index 2 and is dropped.
     - Reuse a slot after the ring wraps and read line 0 of the new tile.
   * - count at bank register
     - If the count is advanced when the line enters the bank register, a
       wait for one line wakes at the edge that writes the line.
     - Covered by the latency run, where the wake comes exactly four edges
       after the second beat.

The message model also fails, as it must, when credits count frees instead
of tail advances (the credit sum no longer adds up) and when a wait is not
compared on insertion (deadlock, since the consumer never frees).
