Test simulations on newer netlists
==================================

The scan, MBIST and reset simulations last passed on slice run 4 with top
run D. We ran them again on the netlists of routed slice run 9 (its GDS
views) and top run R, whose netlist we wrote from its global route database
since run R was not detail-routed. Run R's chains are stitched branch by
branch with 194 lockup latches (design review R52), so these runs are the
first to shift through them. Slice run 9 still has the chains of run 8's
placement. Commit 2ea850a for the scripts, Verilator for scan and MBIST,
Icarus for the reset run.

.. list-table::
   :header-rows: 1

   * - Simulation
     - Result
   * - ``make scan-sim``
     - pass: 16 chains of 3,122 and 3,123 cells, 3,379 shifts, every chain
       and lockup latch of both chain files found in the netlists
   * - ``make scan-defs``
     - pass at both levels, 10 to 16 lockup latches in each top chain
   * - ``make mbist-sim``
     - pass: done 2,577 clk cycles after the edge that takes start, all 64
       macros pass on the clean run, and a stuck bit in slice 6 bank 3 and
       in slice 1 bank 5 is reported for that macro alone
   * - ``make reset-sim-gate``
     - fail: ``prod_credit_valid`` of all eight slices unknown from 14 to 16
       clk edges after the reset ends (8 control bits); the RTL run passes

Reset run on the gates
----------------------

The unknown value starts in the reservation unit of every slice. The test
brings the resets up unknown for the first nanosecond, as at power-up, and
the first clk edge falls inside it (0.56 ns), so every register with a
synchronous reset takes an unknown value and must be cleared by the reset that follows.
In run 9's netlist ``u_reservation/reserved_q[1][12]`` never is:

.. code-block:: text

   reserved_q[1][12]/D = AO32(A1, A2, A3 = reset term, B1, B2)
   97.3 ns   QN=x D=x A3=0 B1=x B2=x     during the reset hold

The reset clears only the first term. B1 and B2 are complementary
functions of the register itself, so their product is 0 in two-valued logic
and unknown in simulation. Forcing the register to either value during the
reset gives ``D = 0`` and clears it on the next edge, so the silicon resets,
but a four-state simulation of this netlist cannot show it. From there the
unknown value reaches the tail advance, the credit aggregator's
``crd_out_valid``, the top's crossbar and every slice's credit return. Run
4's netlist gated the same register's input with the reset term as the last
AND stage (``OA211x2``, reset on input C), and passed. The RTL of the
reservation unit has not changed since; the slice is synthesized flat, and
other units' changes (the credit return buffer and the ``test_mode``
synchronizer) gave the reset logic a different shape.

Slice run 10's netlist, written by us from its global route database
(same RTL and synthesis scripts), fails the same way with top run R's
netlist: the same eight bits, 316 s of simulation. The synthesis maps each
synchronous reset into a multiplexer ahead of the flop and ABC then merges
it into the next-state logic, so the shape of the reset term depends on
the rest of the cone. The test stays as it is. The fix belongs in
synthesis, so that the synchronous reset of each register gates its whole
next-state function.

Slice run 11 with top run U
---------------------------

The same simulations ran on slice run 11 (copy register, chains stitched
by clock gate, netlist written by us from its global route database) with
top run U (global route on slice run 11's estimated views), with the
scripts of commit cee0fee. Detailed routing adds only fill cells, so the
slice netlist is that of the routed slice.

.. list-table::
   :header-rows: 1

   * - Simulation
     - Result
   * - ``make scan-sim``
     - pass: 16 chains, 3,443 shifts, through the 111 slice latches and 191
       top latches of the stitch by clock gate
   * - ``make mbist-sim``
     - pass: done 2,577 clk cycles after the edge that takes start, a stuck
       bit in slice 6 bank 3 and in slice 1 bank 5 reported for that macro
       alone
   * - ``make reset-sim``
     - pass (RTL)
   * - ``make reset-sim-gate``
     - fail: ``prod_credit_valid`` of all eight slices unknown 14 to 16 clk
       edges after the reset ends, as before

A snapshot of slice 0 at the first unknown edge (116.8 ns, a probe module
of our own beside the test, not committed) shows which registers with a
reset still hold an unknown value: 9 bits of ``u_reservation.reserved_q``,
8 of ``tail_q``, 10 of the credit aggregator's ``count_q``, 8 of its
``age_q`` and ``last_q``, and ``crd_out_valid``. The rest of the 2,916
unknown registers (of 5,973) hold data and have no reset (SRAM write
data, port data, copy data). The cause is the one found on run 9, so the
fix is still the synthesis change above.

On the final netlists of slice run 11's ECO and top run X
---------------------------------------------------------

The four simulations ran again on the hand-off netlists of the first pair
routed together (``build/tsu_slice/views`` and ``build/tsu_top/views``,
commit ad86d7e). The chain files are the ones that the layouts wrote, and
the top's chains carry 192 latches.

.. code-block:: text

   unit chains: 16, lengths 3186 to 3187 (spread 0.03% of the longest)
   SCAN SIM PASS: 16 chains, 3443 shifts
   MBIST SIM PASS: slice 1 bank 5 alone fails, done 2577 clk cycles after start
   MBIST SIM PASS: clean run and faults at 6:3 1:5
   RESET SIM PASS: rtl, 459 control bits known at 2999 samples from the end of the reset hold to 3000 ns after release
   ERROR: prod_credit_valid[0] is x at 116.760 ns, clk edge 14 after reset was released
   RESET SIM FAIL: gate, 8 unknown or wrong control bits, 2999 samples

Scan shift and MBIST pass on the final netlists as they did on the global
route netlists, and the gate-level reset run fails in the same way, since
the slice's synthesis is unchanged. The snapshot probe was not run on
this pair.

Reset gates in synthesis, and the final netlists of top run Z
-------------------------------------------------------------

Synthesis now keeps every synchronous reset bit a NOR2 (clear) or NAND2
(set) of its own in front of its flop, which ABC leaves alone, and reads
arrays as registers so that their resets are found (commit 1dd6508, 1,549
bits in the slice). The gate-level reset run was tried on freshly
synthesized netlists of both levels (``SIM_TOP_NETLIST`` and
``SIM_SLICE_NETLIST`` pointing at them), before and after the change:

.. list-table::
   :header-rows: 1

   * - Slice netlist
     - Result
   * - synthesized as before
     - FAIL, ``prod_credit_valid[0]`` unknown at clk edge 14, slices 1 to 7 at edge 16
   * - arrays read as registers, no reset gates
     - FAIL, the same 8 bits
   * - with the reset gates
     - PASS, 459 control bits known at 2,999 samples

No slice layout carries the change yet. On the final netlists of slice run
11's ECO with top run Z (commit 6aebf40) scan shift passes through all 16
chains (3,443 shifts), MBIST passes with the same two single-macro faults
in 2,577 clk cycles, and the gate-level reset run fails as before, on the
slice netlist without the gates.

scan_out in the reset run, and bank turns in the testbench
----------------------------------------------------------

Two one-line faults in the RTL passed every check of a landing. We added a
test for each and ran both on the RTL as committed (commit 6d02478) and on a
copy with the fault, outside the repository.

.. list-table::
   :header-rows: 1

   * - Fault
     - Before
     - After
   * - ``tsu_top`` leaves ``scan_out[2s + 1]`` undriven
     - every bench run passes, the new conflict case too; the reset run
       passes, with 8 unknown ``scan_out`` bits in its log line only
     - reset run on RTL: FAIL, ``scan_out`` 1, 3, ... 15 are z from the
       first sample; PASS on the RTL as committed
   * - the write crossbar's arbiter pointer is held at its reset value
       (reset condition inverted)
     - every bench run of commit bf905d8 passes
     - bench run ``conflict``: FAIL; the other 11 runs pass, and on the
       committed RTL all 17 items of ``signoff run --only bench`` at the
       top pass

.. code-block:: text

   ERROR: scan_out[1] is z at 100.700 ns, clk edge 91 after reset was asserted
   RESET SIM FAIL: rtl, 8 unknown or wrong control bits, 2999 samples
   RESET SIM PASS: rtl, 459 control bits known and scan_out at 0 at 2999 samples from the end of the reset hold to 3000 ns after release
   BENCH FAIL cycle 713: consumer 0 read 1 of a shared bank came 1 edges after the one before, expected 2

The reset run now requires ``scan_out`` to be 0 at every sample in the RTL
and never to float in a netlist, where unreset scan flops may still hold an
unknown value. The Verilator bench cannot see an undriven output, because a
two-state simulation reads it as 0, which is also the RTL's value. The RTL
reset run and its two failing cases now go with every landing, and the new
case, ``tests/cases/reset_scan_out_floating.sv``, is rejected (``scan_out[1]
is z at 1500.088 ns``). The gate-level reset run has not been run with the
new check, since no final netlists were at hand.

The conflict run now has both consumers read one bank in every cycle, eight
reads each from the same edge. The interface's round-robin order then
serves them in turn, so each port's data must come every second edge and
the two first reads one edge apart. With the pointer held, consumer 0 wins
every round and its data comes back to back.
