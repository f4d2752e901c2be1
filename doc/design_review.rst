Design review
=============

The plan was reviewed before design work by working concrete cases through it
and recomputing its budgets. Each row below is a case that broke the plan as
first written, with the fix now in the specification and the test or run that
covers it. Rows R16 to R20 came from a second reading of the plan, rows
R24 to R29 from a reading of the changed slice and unit outline, rows R30 to
R37 from a reading of the first full pass through both levels, rows R38
to R46 from a reading of the clock, credit return and test-mode changes that
followed, and rows R47 to R53 from a reading of the clock structure of both
levels and the crossbar strip. That last reading came after both were built
and run to global route. The fixes of R47 and R50 are made and R49's is in
the plan, the others are still to be made. Rows R54 to R60 come from a
reading of the configuration copy register and of the stitch by clock gate,
and row R61 from the first flat timing of a routed pair.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Slot 3 of ring 0 gets its 16th line and its count reaches 16. A
       consumer posts a wait for 16 lines afterwards. Waits only compared
       with later count updates, so it never wakes, the slot is never freed
       and the ring stops. A wait posted in the cycle of the last update read
       the old count of 15 and hung the same way.
     - serious
     - A wait is compared with the count of its slot when it is inserted,
       with updates of the same cycle bypassed in, and wakes at once when
       its lines are there.
     - ``slot_pipeline`` model, latency run (wait after completion, wait in
       the cycle of the last line)
   * - R2
     - Cluster 0 produces into ring 2 of slice 1 and ring 2 of slice 5. A
       credit "ring 2, count 1" reaches its engines, which cannot tell the
       two rings apart.
     - serious
     - The crossbar queue stores the source slice, and the credit return
       port carries source slice, ring and count.
     - credit run (two sources with equal ring numbers into one destination)
   * - R3
     - The wake path used stages 0 to 5, exactly the five-cycle limit, so the
       crossbar stage the plan allowed would have made it six.
     - serious
     - The count advances on the SRAM write edge and the wake is registered
       one edge later, so wake and read both take four edges.
     - latency run, ``wake_latency_cycles`` and ``read_latency_cycles``
   * - R4
     - A slice has 128 slots and frees at most two per cycle, so in any
       window with busy consumers it grants at most 328 slots in 100 cycles,
       short of 400.
     - serious
     - Reservations are measured from empty rings while each requested ring
       has free slots. The sustained run measures line writes and reads only.
     - burst run, ``reservations_per_100_cycles``
   * - R5
     - On a full ring freed one slot at a time, port 0 requesting every
       cycle wins each freed slot under fixed port order, and port 3 never
       gets one.
     - serious
     - Each ring ranks its requesters from the port after the one it granted
       last, inside the one-cycle loop.
     - conflict run (full ring freed one slot at a time), timing runs (loop
       path)
   * - R6
     - With synchronous resets only and TCK stopped, ``test_mode`` or
       ``mbist_en`` can power up set, forcing the clock gates on or taking
       the SRAMs away from the ports.
     - serious
     - TAP controller, instruction register, SCAN_CFG and MBIST_CTRL are
       non-scan flops cleared asynchronously by ``jtag_trst_n``.
     - four-state reset simulation with TCK held still, reset_tck run
   * - R7
     - After ``rst_n`` alone the ``clk`` copy of the configuration was empty
       and all rings read as disabled until the host wrote them again. A
       toggle-based update could also load reset values into running rings
       after a ``ring_clk`` reset.
     - serious
     - After its reset the ``clk`` side asks for a full copy and keeps the
       port ready signals low until it arrives. A ``ring_clk`` reset alone clears the
       ring transport and raises no update.
     - reset_clk and reset_ring runs, each with an access in the first cycle
       after the reset ends
   * - R8
     - TDO launched on the falling edge at 10 ns and sampled at 20 ns with a
       10 ns output delay has to arrive at its own launch edge, about 0.17 ns
       short at SS. Counting the delay from the falling edge would only hide
       this.
     - serious
     - TDO is launched from a rising-edge register, and the chip re-times it
       onto the falling edge at its pins.
     - timing runs in jtag mode at SS and FF, ring_tap run
   * - R9
     - With bumps at 50 um and VDD and VSS alternating, each rail has a bump
       about 70 um from the next, and the top grid alone is expected to drop about
       1.3% at peak. The planned top share was smaller than that.
     - serious
     - The 2.4% at peak (3% at 1.25 times peak) is split 0.4% to the slice
       and 2.0% to the top, with bumps modelled as pad areas.
     - ir check of both levels on the MBIST workload
   * - R10
     - Four producers streaming into rings 0 to 3 from reset all start at
       slot 0 and, with a bank from line and slot alone, hit the same bank on
       each line.
     - minor
     - The bank adds the ring number.
     - workload run, conflict run
   * - R11
     - With the word address as base plus slot plus the upper line bit, line
       9 of slot 0 and line 0 of slot 1 both land in bank 1 word 1.
     - minor
     - Word = 2 x (base + slot) + line[3].
     - random run against the reference model, map check in the reference
       model over all rings, slots and lines
   * - R12
     - A credit sent for a free that came out of order let a producer reserve
       before the tail had moved, and the reservation was refused.
     - minor
     - Credits count tail advances, not frees.
     - credit run (frees out of order)
   * - R13
     - MBIST_CTRL lives in the ``tck`` domain and keeps start and
       ``mbist_en`` set, so a ``clk`` reset after a test started it again.
     - minor
     - Start is acknowledged in ``clk`` (see R17), and the ports keep ready
       low while the synchronized ``mbist_en`` is set.
     - reset_clk run (reset after an MBIST test)
   * - R14
     - The cell estimate left out the SRAM input hold buffers, about five per
       input on 138 inputs of 8 macros, some 5,000 cells per slice.
     - minor
     - Cells are reported at first synthesis and again on the routed
       database.
     - run table
   * - R15
     - The reserved M6 bands had no place. Over the crossbar band they would
       cut its horizontal capacity to about what the crossbars need.
     - minor
     - The bands lie over the SRAM row.
     - floorplan check in CI, congestion map at global route
   * - R16
     - A port holds slots 3 and 4 and sends line 0 of each in turn. With one
       line index per port, the line for slot 4 takes index 1 and lands in
       the place of line 1. A port that reuses a slot after the ring wraps
       continues from a stale index in the same way.
     - serious
     - Each slot keeps its own next line index, cleared at grant and
       advanced by each line.
     - conflict run (interleaved slots, reuse after a wrap)
   * - R17
     - If TCK stops during a test, start stays set. An edge detector then
       misses the next start, a level would repeat the test, and a later
       ``clk`` reset sees a rising edge and starts one.
     - serious
     - Start is acknowledged by a level held until start is seen low. After
       a ``clk`` reset a start that is already high is acknowledged without
       a test.
     - reset_clk and reset_tck runs
   * - R18
     - No reset ever cleared the ring configuration, so rings power up with
       random base, size and enable.
     - serious
     - The ``ring_clk`` configuration is cleared only while both ``rst_n``
       (synchronized into ``ring_clk``) and ``ring_rst_n`` are asserted, and
       at power-up the two must overlap for at least four ``ring_clk``
       cycles.
     - four-state reset simulation, ring_tap run
   * - R19
     - The register ring input had no ready, so words sent during or just
       after a ``ring_clk`` reset were lost.
     - serious
     - ``ring_in_ready`` is a register, low until all ring stages are out of
       reset.
     - reset_ring run
   * - R20
     - A reset asserted asynchronously next to an edge could let one
       configuration register take a write while its neighbour was cleared.
     - serious
     - The synchronizer output passes two more registers without
       asynchronous clear before it drives the synchronous resets, so
       assertion is timed as well.
     - reset_ring run, timing of the reset paths in every mode
   * - R21
     - Each destination queue of the credit crossbar was written by one
       arbiter at most once per cycle and drained once per cycle without a
       ready, so it never held more than one message and its 16 entries
       served nothing.
     - minor
     - The engines can hold credits back with ``prod_credit_ready``, the
       slice passes it on as ``crd_in_ready``, and the queue drains only
       into a ready slice. A stalled engine now fills its queue before the
       sources are held.
     - credit run (one destination stalled for 600 cycles in a storm)
   * - R22
     - Test-Logic-Reset reached through TMS reset only the TAP's state and
       instruction, so ``mbist_en`` or ``test_mode`` could stay set although
       the TAP reported reset.
     - minor
     - Test-Logic-Reset clears MBIST_CTRL and SCAN_CFG like
       ``jtag_trst_n``.
     - ring_tap run (reset through TMS)
   * - R23
     - ``test_mode`` selects the reset path of every domain, so a power-up
       with ``jtag_trst_n`` high leaves the resets undefined until the TAP
       is reset.
     - serious
     - ``jtag_trst_n`` must be low at power-up together with the other
       resets; the integration notes and the interface say so.
     - four-state reset simulation (``make reset-sim``, run on RTL and on
       the synthesized netlists)
   * - R24
     - The core of 240.0 x 140.1 um is 33,630 um2, 370 um2 short of the
       (11,240 + 6,780) / 0.53 = 34,000 um2 that the plan asks for, so the
       slice reads 53.6% after the clock tree, and the plan did not say at
       which stage 53% holds.
     - minor
     - Utilization is counted with the tap cells, as the floorplan check
       does, on the placed slice (51.8%), with 4 points allowed. The slice
       after the tree and routing is reported beside it.
     - floorplan check in CI, utilization script on the routed slice
   * - R25
     - The plan gave three figures for the routed slice's cells. With about
       5,000 SRAM hold buffers on the 50,359 cells after the tree, the slice
       would have 55,359 cells, over the ceiling of 52,000.
     - serious
     - Hold repair now frees only HB1xp67 and repairs setup first. Run 4
       added 1,298 hold buffers at the tree and 829 at global route. The
       routed count is read from the routed database before the outline is
       signed off.
     - signoff size check on the routed slice (pending)
   * - R26
     - The slice's port registers sit behind the slice's own clock insertion
       (about 160 ps at FF), while the unit's input budgets count from the
       mean arrival of the top's registers. An engine input with a minimum
       delay of 0 then misses hold at the slice register by about the
       insertion, and delaying the top's registers to cover it costs twice
       as much setup at SS.
     - serious
     - First planned as an early branch of the slice tree for the port
       registers, then replaced by R30 and R38: the top balances against the
       slice's mean through a copy of its insertion, and port hold is
       repaired in the data path.
     - top setup and hold on engine inputs (runs/top_flow.rst): met at both
       corners after global route in top run N, on estimated slice views;
       not yet detail-routed
   * - R27
     - The unit section still gave 12 um channels, a 24 um spine and a 3 um
       strip, which put slices 1 to 3 off the site and M5 grid (a pitch of
       254.136 um is 4,706.2 sites) and do not add up to the stated outline.
     - minor
     - Channels of 11.88 um, the widest under 12 um on the 0.432 um grid of
       sites and M5 tracks, a spine of 10.8 um and strips of 5.4 um (40 and
       20 rows). The unit is 1,006.8 x 308.3 um.
     - top floorplan check
   * - R28
     - 56% of each SRAM lies under the reserved band, where the slice has no
       M6 straps. About 3.6 mA a macro at peak then flows on M5 from up to
       23.7 um away, and the plan gave no stripe sizes to show that the
       0.4% share holds.
     - minor
     - The slice grid's M5 stripes over the macros are judged by the ir
       check on the MBIST workload, with each macro at 4 mW. Slice run 4
       read 0.70% on VDD and 0.66% on VSS there, so the band needs a denser
       M5 grid.
     - signoff ir check on slice run 4 (fails, pending)
   * - R29
     - Over the slices the top has only M7, so every horizontal top wire
       runs in the 10.8 um spine, where about 360 nets cross its middle
       against about 690 tracks.
     - minor
     - No change. The top routed globally with no overflow on this spine.
     - top global route (runs/top_flow.rst)
   * - R30
     - The unit skew reads 344.9 ps at SS and 181.0 ps at FF against 100 ps,
       and the top's register reference sits at 1,210 ps at SS (429 ps of it
       in 20 BUFx2 balance buffers) against 602 ps at the slice clock pin.
       Each balance buffer trades 18 ps of setup at SS for 9 ps of hold at
       FF, so the engine-input window cannot close by shifting.
     - serious
     - One clock structure across both levels with a budget per segment at SS
       and FF. The top's registers take their clock through a copy of the
       slice insertion at the slice pin instead of delay chains (plan, Clock
       distribution).
     - ``make skew`` at SS and FF, top slack on engine ports (open)
   * - R31
     - ``prod_credit_ready`` reaches the credit return registers through 425 ps
       of wire, logic and repair buffers at SS, since the buffer sat with the
       aggregator (slice run 5's tree), and top run D misses setup on it by
       186.7 ps.
     - serious
     - The two-entry credit return buffer is its own unit, placed beside the
       ``prod_credit_`` pins, and the ready reaches nothing else.
     - credit run with the ready toggling and held low, mutants, top setup on
       those pins (open)
   * - R32
     - Flat timing reads -244.4 ps in shift and capture from ``rst_n`` to the far
       slices and -256.5 ps in jtag from ``test_mode``, because both reach every
       scan flop through a 581 ps slice fanout under the 1.111 ns crossing
       bound.
     - serious
     - ``test_mode`` passes a ``tsu_sync`` at each slice pin. In test mode ``rst_n`` is a
       tester input, timed at the 10 ns shift clock in shift and held high by
       case analysis in capture, as the scan procedure states.
     - flat timing in all five modes, four-state reset simulation (open)
   * - R33
     - A rebuild from a clean checkout needs well over 8 hours. The slice's
       first router pass leaves 36,000 to 45,000 violations and its second
       pass took 33 minutes in run 5.
     - serious
     - Router convergence fixed at its cause (pin access in dense logic,
       stripes at the SRAM pin edges), and each stage's wall time recorded.
     - runs/slice_route.rst (open)
   * - R34
     - Static IR drop reads 0.68% in the slice (0.4% allowed) and 2.54% in
       the top (2.0% allowed), about 4% at 1.25 times peak together.
     - serious
     - Each grid is fixed at its cause and judged by the sign-off ir check on
       routed databases. The slice's M5 stripes stay out of the SRAM halos
       and pin edges.
     - sign-off ir check at both levels (open)
   * - R35
     - 130 slice pins exceed the 320 ps slew limit at SS on the write
       crossbar selects, up to 362 ps, and 129 top pins in the credit queues,
       up to 412 ps.
     - serious
     - Buffer trees planned by placement on the select nets, with repair
       margins.
     - sign-off electrical check at both levels (open)
   * - R36
     - The top was routed on an abstract without the slice's wires, and its
       merged GDS has 1,790 DRC markers and 15 shorts at the slice edges.
     - serious
     - The top is routed on the final slice abstract.
     - sign-off drc and lvs on the merged GDS (open)
   * - R37
     - After the ECO the slice misses setup by 19.3 ps at SS on clock gate
       enables and hold by 27.5 ps at FF behind a leaf that the ECO delayed
       by 62 ps.
     - serious
     - The ECO buffers only register, gate and macro clock pins, and
       threshold swaps come before buffers on critical paths.
     - sign-off slack check on the slice (open)
   * - R38
     - The early input leaves and late output leaves were made of buffer
       delay, which halves at FF. Built to 30 ps early at SS, an input leaf
       gives 15 ps of hold at FF, and an output leaf 10 ps late gives 5 ps,
       so ``cons_wake`` would still miss output hold.
     - serious
     - Port registers stay inside the 60 ps band of all registers, and port
       hold is repaired in the data path with delay cells, with a 20 ps
       margin for the top's copy.
     - slice and top hold at FF on engine ports (open)
   * - R39
     - The leaf bands allowed a 75 ps spread inside a slice before routing
       against a 60 ps segment budget, 95 ps after extraction against 80 ps,
       and 115 ps across the unit against 100 ps.
     - serious
     - One 60 ps band for every register of the slice, port registers
       included.
     - ``make skew`` (open)
   * - R40
     - The segment budgets were below the trees they cited. The trunk took
       393 ps against 390 ps, and the sum came to less than the measured
       latency.
     - serious
     - Budgets restated from the measured segments with their runs named
       (trunk 400 ps, H-tree 210 ps, slice 320 ps, 930 ps at SS).
     - ``make skew`` (open)
   * - R41
     - The credit return head is an input register for ``prod_credit_ready`` and
       an output register for the credit outputs, so no early or late leaf
       serves both hold checks.
     - serious
     - The head stands on the register tree at the mean, with a delay cell on
       the ready where hold needs it.
     - top hold at FF on the credit return pins (open)
   * - R42
     - Moving the buffer to the outer edge puts a 140 um crossing on ``crd_in``
       and ``crd_in_ready``, which have 389 ps, and the ready needed 425 ps in
       slice run 5's tree.
     - serious
     - Kept. The 425 ps contained four levels of logic and repair buffers.
       The new crossing is wire with repeaters and no logic, about 110 ps at
       SS at the trunk's 0.78 ps/um, and the placed timing of those paths
       decides.
     - placed slack of the slice on ``crd_in`` paths (open)
   * - R43
     - The stated setup cost of an early input leaf fell on the wrong path,
       and 450 ps did not match the 528 ps of the slice port table.
     - minor
     - Gone with R38, since no port leaf is early.
     - none needed
   * - R44
     - Case analysis on the synchronized ``test_mode`` holds it in every slice
       mode, so the 581 ps fanout was said to be timed when it is not.
     - minor
     - In jtag mode the copy is timed as an ordinary ``clk`` path. In the other
       modes it is held, and the two 10 ns cycles that the scan procedure
       gives after the SCAN_CFG write cover its fanout.
     - flat timing in jtag mode (open)
   * - R45
     - The crossing table still gave ``test_mode`` as a static tck signal to all
       logic and missed the synchronizer path.
     - minor
     - Split into the synchronized ``clk`` copy in each slice and the static
       paths to the slice's ``ring_clk`` resets and the top's own logic.
     - sign-off crossings check (open)
   * - R46
     - If the new ``test_mode`` synchronizer took the ``clk`` reset, a reset pulse in
       a shift cycle would drop test mode for several cycles, stop the gated
       branches and corrupt the chains.
     - minor (serious if built that way)
     - The synchronizer has no reset. At power-up it is unknown only until
       the second ``clk`` edge.
     - four-state reset simulation, scan shift simulation (open)
   * - R47
     - ``ring_rst_n`` must reach slices 3 and 7 within 1,111 ps of its pin at
       the left end of the spine. The slice's single Liberty view carries the
       test-mode path from the reset pin through the reset multiplexer to
       every register, 561 ps, which leaves the top about 550 ps for 770 um
       of spine. Top runs M, N and O missed by 6.0, 18.2 and 91.3 ps at SS.
     - serious
     - Write the slice views with ``test_mode`` and its synchronized copy
       held at 0, where the pin reaches only the synchronizer's first
       stages, and time the functional bound on them. No other view is
       written. In shift the pins reach every register through the
       synchronizers' test-mode path, which ``make flat-timing`` times on
       the netlists at the 10 ns shift clock, and capture holds them
       inactive. Made in the view script, with the split of the bound
       between the levels stated in the plan (Resets).
     - top setup on the reset bounds in func and mbist: top run N timed
       again on functional views of slice run 8's tree, +657.7 ps at SS
       (estimate, was -18.2)
   * - R48
     - The engine input budgets leave out the OCV on the top's 730 to 740 ps
       from the ``clk`` pin to the slice pins, about 37 ps of setup at SS and
       15 to 22 ps of hold at FF. The slice repaired its inputs to at least
       18.7 ps of hold, yet the top read -39.1 ps at FF in run N and took
       9,624 delay cells, about 3.2 a bit where one was expected, and the
       window left was about 12 ps.
     - serious
     - Carry the top's derate into the slice port budgets, so that the
       slice repairs the hold margin once in its own netlist, and shorten
       the ``clk`` trunk where the floorplan allows. Traced on routed slice
       run 9's fast model: the engine inputs' input delay is referenced to
       a copy register, and a reference pin gets no reconvergence credit,
       so the copy's whole latency takes the early derate and the slice
       pin's the late one although both share the trunk (about 65 ps at
       FF). Not made yet. On run 9's database at FF, a minimum input delay
       of -65 ps on the 379 engine input bits puts 485 endpoints under the
       10 ps margin with 20.4 ns of delay to add, about 1,400 delay cells a
       slice and 11,000 for the unit, against 12,443 at the top in run S;
       the cells would then be placed and routed once, in the slice.
     - top setup and hold on the engine inputs, delay cells counted in the
       run table (open; top run R on routed slice run 9's views: -2.7 ps
       setup at SS, -1.0 ps hold at FF, 10,666 delay cells; top run S on
       the same views: -56.6 ps hold at FF before repair, 12,443 delay
       cells, over the 40% limit of the stock setting; top run T with later
       copies: -37.7 ps, 9,233 delay cells)
   * - R49
     - The skew allowances add to more than 100 ps. The H-tree's 20 ps and
       the slice's 80 ps already make 100 ps, the slice's band is not
       centred on its mean (258, 267 and 305 ps in the first designed tree),
       so a copy 20 ps from the mean lies outside it, and ``make skew``
       reads with the derate.
     - serious
     - Allow 10 ps between the slice pins (run N: 10.0 ps) and keep every
       copy inside the band of its slices at SS and FF. The plan's budget
       states both; the copies are not yet inside the band at FF (R51).
     - ``make skew`` on a routed unit (open; top run R's slice pins spread
       over 20.4 ps after global route, one half net of the H-tree on M4
       and the other on M6)
   * - R50
     - The latency budget still holds run K's H-tree (210 ps) and a six-level
       slice tree (270 ps), while run N's slice pins see the clock at 730 to
       740 ps and slice run 8's tree has seven levels with a 289 ps mean, and
       the FF column is half of SS where the slice's own ratio is 0.57 to
       0.64.
     - minor
     - Restate each segment from top run N and slice run 8 at both corners.
     - plan's clock distribution section, restated from those runs
   * - R51
     - The copies are sized to the middle of the slice's Liberty insertion
       range, which lies 9.5 to 14.5 ps above the slice's mean, and at SS
       only, while hold is judged at FF, where they came out about 55 ps
       early against the same range.
     - minor
     - Size to the slice's mean at both corners, and report both. Sizing
       against both corners (top run P) did not move the means, so the
       copy must carry the slice tree's share of wire.
     - the copy lines of the top's clock tree log (open; top run S: 32 to
       44 ps early at SS and 64 to 72 ps early at FF; top run T, with two
       buffers ahead of each copy: 12 to 21 and 54 to 60 ps)
   * - R52
     - Each slice chain crosses about ten of the 76 tree branches without a
       lockup latch, and a hop between branches at 146 and 195 ps at FF
       needs 60 to 70 ps of hold in the data path. Hops between copies at
       different columns are alike.
     - minor
     - Stitch each chain branch by branch, with a ``DLLx1`` at every change
       of branch. Made at both levels once the branches stand (plan, Scan):
       on slice run 8's placement the slice chains changed branch 2,284
       times and take 165 latches, and on top run N's tree the top's shares
       changed 294 times and take 129. The top also puts a latch at each of
       the 48 hops between two chains of one slice.
     - floorplan check on chains, shift-mode hold (open; no routed slice
       with the new chains yet)
   * - R53
     - ``cons_rd_data`` leaves ``port_data_q`` inside ``u_read_crossbar``,
       which the strip fence takes whole, so 256 of the 352 output bits sit
       at least 39 um from the outer edge where the plan places every port
       register at its pin.
     - minor
     - Move the port data register out of ``u_read_crossbar`` or out of the
       strip's group. Tried at global placement of slice run 8's netlist:
       out of the group, the registers came only 3.5 um nearer their pins
       (median 47.3 to 43.8 um, 244 of 256 still over 39 um), since the
       placer holds them between their sources in the strip and the pins. A
       fence at the pins would put 256 registers into the outer band's
       right half, where run 8's last router violations are (the token table
       around (160, 120) um), so the registers stay in the strip until the
       router converges there. Slice run 8 met setup at every endpoint
       after the tree (+17.5 ps), these outputs among them.
     - placed check of port register distances (open)
   * - R54
     - Ring 2 is updated and its copy is under way when ``ring_rst_n`` is
       asserted for 100 ns and ``rst_n`` for 9 ns inside it. The ``clk``
       side leaves reset first, loads the copy that is still held and opens
       the ports, and only then does the ``ring_clk`` side clear the
       configuration and the request. The engines are granted slots on a
       ring that the registers show disabled.
     - serious
     - Both resets must be low together for at least four ``ring_clk``
       cycles whenever both are asserted, not only at power-up (interface,
       Resets).
     - document rule; not tested
   * - R55
     - ``ring_rst_n`` is released and ``rst_n`` asserted 0 to 14 ns later,
       each alone at its pin. Both synchronized resets are low on one
       ``ring_clk`` edge, so the configuration clears although neither reset
       was one of both domains, and every reservation then gets
       ``prod_grant_error``.
     - serious
     - A reset asserted within five ``ring_clk`` cycles of the other's
       release counts as a reset of both. The configuration may be cleared,
       so the host writes it and an update again (interface, Resets).
     - document rule; not tested
   * - R56
     - After ``rst_n`` alone, copy pending reads 0 through the reset and for
       about 35 ns after it, while every ready is 0. A host told that
       pending 0 means the ports are open starts too early.
     - minor
     - The interface and the integration notes say that copy pending does
       not show a ``clk`` reset and that the engines wait for the ready
       signals.
     - document; not tested
   * - R57
     - An update, a write, a queued update, a write and another update: the
       copy register loads again while copy pending stays 1, against the
       crossing table's "holds still while the copy is pending".
     - minor
     - The table says the copy register holds still while the request is
       up, as the handshake text does.
     - document
   * - R58
     - Power-up step 2 asked for ``jtag_trst_n`` to be held for eight
       ``jtag_tck`` cycles, which a pull-down with TCK stopped cannot give.
     - minor
     - ``jtag_trst_n`` clears the TAP asynchronously and needs no TCK edge
       (integration notes, Reset at power-up).
     - document
   * - R59
     - The stitch at global placement puts a latch on the root clock between
       the ungated flops and a gate's group. After the tree is built, the
       latch joins a leaf by its location, and the second stitch can put a
       flop of another leaf in front of it, so the latch is on the capturing
       side's leaf and its hold is not protected.
     - minor
     - Reconnect such a latch to its new launching flop's leaf and place it
       beside that flop in the second stitch. Not made.
     - shift-mode hold at sign-off: 8 of the 111 latches of slice run 11
       stand on another branch than their launching flop, and none is among
       its shift hold misses at FF (open)
   * - R60
     - The plan's chain figures (656 flops a slice chain, 2,787 a top
       chain, 27.9 us a load) predate the routed runs, whose slice chains
       hold 730 and 731 flops and unit chains 3,122 and 3,123.
     - minor
     - Take the chain figures from the latest run. Made in the plan (Scan)
       from slice run 11 with top run U.
     - ``make chain-balance``
   * - R61
     - In jtag mode ``test_mode`` is free, since the TAP writes it there.
       With ``test_mode`` at 1 each slice's synchronous resets come from
       ``rst_n`` through the reset bypass, and the flat timing of slice run
       11's ECO with top run X times ``rst_n`` into every slice register at
       the 1.111 ns clk period: -489.9 ps at SS at the far slices. With
       ``test_mode`` at 1 the tester drives ``rst_n`` on the 10 ns shift
       clock or holds it, so the path is not used at speed.
     - minor
     - An exception on ``rst_n`` in jtag mode, with that reason, or jtag
       mode timed once with ``test_mode`` held at each value. Not made: a
       bound of 10 ns breaks the specification's limit of one clk period on
       every maximum delay (sign-off's sdc check).
     - ``make flat-timing`` (open)
