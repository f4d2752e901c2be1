# Sericite-TSU: tensor sync unit

The tensor sync unit (TSU) lets the engines of one cluster of an inference
accelerator hand tiles to the engines of another. A producer reserves a slot
in a ring, writes the tile into it line by line, and consumers waiting on the
slot are woken as soon as the lines they asked for are in the SRAMs. Freed
slots travel back as credits through an 8x8 crossbar. The unit is eight
identical ring-buffer slices (`tsu_slice`, each with eight 256x128 SRAMs)
and a top (`tsu_top`) that holds the credit crossbar, a JTAG TAP, the MBIST
sequencer, the head of the register ring and the scan stitching. It is built
in ASAP7 for 900 MHz at the slow corner.

![routed slice](runs/tsu_slice_routed.png)

The design is **not signed off**. Both levels reach GDS. The newest routed
slice is run 9 (run 8's placement and designed clock tree, routed to the
router's cap of passes at commit 308f37e; its ECO has not finished routing): its detailed routing
took 3 h 22 min and left 4 violations at one SRAM's pin edge, and the
sign-off checks run on it pass placement, grid, power, LVS, DRC (75 of 375
windows), corners and parasitics, with setup 6.5 ps short at two clock gate
enables, removal in shift 8.1 ps short at FF on `ring_rst_n`, 32 pins up to
345 ps against the 320 ps slew limit and one clock leaf at 103 ps of slew
at TT (runs/slice_route.rst; the slice's pending rows still quote ECO
attempt 10, the last slice through the whole sign-off run). The only routed
top is run D, which was routed on views estimated from an old slice tree
(runs/top_flow.rst). The clock structure of the plan is implemented at both
levels: the slice's designed tree, and at the top a four-stage H-tree to the
slice pins with the top's registers on copies of the slice tree. The slice's
Liberty models are now written with `test_mode` held at 0, which closed the
reset bounds across the unit (design review R47), and the scan chains are
stitched again branch by branch once the clock branches stand, with a
lockup latch at every change of branch at both levels (R52). Top run R, with
both, meets every clk path at its global route apart from one engine input
(-2.7 ps of setup at SS and -1.0 ps of hold at FF on the views of routed
slice run 9; estimate, not detail-routed; runs/top_flow.rst). Top run S,
the first top built on a routed slice's abstract (run 9's), needed 12,443
delay cells for the engine inputs' hold at its tree and stopped at global
route with 14,825 overflow on M6 along the spine edge of the bottom
slices. Slice run 10, a rebuild with the new chains, 40 um leaves and the
reset pins timed for repair, reads +20.2 ps of setup at SS after global
route with no overflow and has not been routed (runs/slice_route.rst).

## Targets and results

Testbench figures come from `make bench` (Verilator, RTL with the project's
SRAM model) in the CI run at commit 86cd2d0. Layout figures come from the
runs in `runs/`, at SS with 5% derates and 33 ps setup uncertainty: slice
run 9 (built to its global route at commits 76c3bb1 and c8af702, routed at
commit 308f37e, its sign-off checks run in groups at commit 4547f43) where
the row says so, else slice ECO attempt 10 (routed run 4 built at commit
27a4be1, the ECO script of commit 51bb5e4, signed at commit 07f6964), and
top run D (built at commit c5afcf6, signed at commit 86cd2d0 with the views
of routed slice run 4).
The own checks ran at commit 8d047fa, and the scan, MBIST and reset
simulations at commit 4f8f5cc, on slice run 4 with top run D. Figures that
rest on the typical-only SRAM Liberty or on estimated slice views are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| line writes per 100 cycles, per slice | at least 200 | 200 | bench run `workload` |
| line reads per 100 cycles, per slice | at least 200 | 200 | bench run `workload` |
| reservations per cycle and slice while the rings have free slots | at least 4 | 4 (400 per 100 cycles over a 64-grant burst) | bench run `burst` |
| wake latency | at most 5 cycles | 4 | bench run `latency` |
| read latency | at most 5 cycles | 4 | bench run `latency` |
| MBIST March C- on 64 macros, through the TAP | at most 3,000 clk cycles | 2,719 on RTL (upper bound: the TAP is polled every 6 TCK); done between 2,500 and 2,626 on the routed netlists of slice run 4 and top run D; 2,577 from start to done on slice run 9 with top run R, a stuck bit in slice 6 bank 3 and in slice 1 bank 5 each reported alone | bench run `mbist`; `make mbist-sim` on slice run 4 with top run D, and on slice run 9 with top run R's global route netlist at commit 2ea850a |
| slice cells | planned 52,000, at most 78,000 buffers and ties aside | 44,211 at synthesis, 39,732 routed buffers and ties aside | slice ECO attempt 10 signoff |
| top's own cells | planned 28,000, at most 42,000 buffers and ties aside | 18,488 at synthesis, 30,071 routed (16,884 buffers and ties aside); 27,999 after global route in run J | top run D signoff; top run J |
| slice setup and hold, four modes, SS and FF, extracted | clean | setup -6.5 ps at SS (2 clock gate enables, TNS -8.2 ps) in func, capture and mbist; removal -8.1 ps at FF in shift (ring_rst_n to its synchronizer); hold met in every mode (estimate: SRAM arcs) | slice run 9 before its ECO, `signoff run --only slack` |
| top setup and hold, five modes, slice views | clean | setup -186.7 ps at SS (prod_credit_ready into the slices, 159 endpoints), hold -26.5 ps at SS (slice credit outputs into the crossbar), output hold -10.2 ps at SS (estimate: run D was routed on estimated slice views) | top run D signoff |
| flat setup and hold across both levels | clean | setup at SS -42.4 ps in func and mbist (prod_credit_ready into the slices), -244.4 ps in shift and capture (rst_n to the far slices) and -256.5 ps in jtag (test_mode to the far slices); hold -43.6 ps at SS (slice credit outputs into the crossbar) and -35.6 ps at FF (engine data inputs into the slices) in every mode; no driver of a wire without parasitics (func at SS, run again at commit fa819b5) | `make flat-timing` on slice run 4 with top run D |
| slew and capacitance | Liberty's | slice: 32 pins over 320 ps at SS, up to 345 ps; capacitance clean | slice run 9 before its ECO, `signoff run --only electrical` |
| SLVT share | under 28% of cells | 0.75% slice, 0.95% top's own, 0.76% unit | `make slvt` on slice run 4 and top run D |
| slice utilization | 53% | 51.8% placed (run 4), 54.0% routed (run 9) | `make check-floorplan`; slice run 9, `signoff run --only placement` |
| skew | 80 ps in a slice, 100 ps across the unit | slice 63.0 ps at SS and 56.7 ps at FF over its 5,694 registers, port registers 41.5 ps at SS (slice run 9); unit 344.9 ps at SS, 181.0 ps at FF, from the slices' SRAM clocks to the credit crossbar (slice run 4 with top run D) | `make skew` (slice part) and `signoff run --only clocks` on slice run 9; `make skew` on slice run 4 with top run D |
| static IR drop at 1.25 times peak | 0.4% slice, 2.0% top at peak | slice 0.24% VDD, 0.23% VSS on the MBIST workload with 4 mW a macro, 57.45 mW (slice run 9, estimate: SRAM power); top 6.36% VDD, 5.17% VSS at 484.6 mW as routed in run D, each slice at its own run's 59.65 mW, and 2.54% VDD, 2.51% VSS with the present grid rebuilt on run D's database | slice run 9, `signoff run --only power,ir`; power and ir runs on top run D at commits 8d047fa and 2e000cb |
| scan chains | 8 per slice, 16 top chains within 5% | slice 8 chains of 730 and 731 flops; top 16 chains of 3,122 and 3,123 flops, 0.03% apart, 18 lockup latches; `make chain-balance` passes | `make chain-balance` on slice run 4 with top run D |
| scan shift through every chain | passes | 16 chains, 3,379 shifts, also through top run R's chains by branch (10 to 16 lockup latches a chain) | `make scan-sim` on slice run 4 with top run D, and on slice run 9 with top run R at commit 2ea850a |
| routing and DRC | clean | slice run 9: 4 router violations (M4 spacing at bank 4's SRAM pin edge), DRC deck with no marker outside the 17 rules that stock blocks break (75 of 375 windows), LVS clean; top: run D 0 router violations on its estimated abstract, and against the routed slices in the GDS 15 shorts and 1,790 DRC markers at the slice edges | slice run 9, `signoff run --only routing,drc,lvs`; top run D signoff |
| coverage of lines and branches | 90% | 100% and 100% at the slice | slice run 4 signoff, and in CI |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 at the top, 28 of 30 and 18 of 20 at the slice | `signoff run --only mutants` at commit 9713264 |
| protocol models | no error, under 5 minutes | both pass, 15 s and 115 s | `make model` |

## RTL freeze

The RTL is frozen. The slice outline follows from the cell area measured
after the clock tree (6,780 um2) and the SRAMs (11,240 um2) at 53%
utilization, with the width set by the SRAM channels: the slice die is
242.136 x 142.29 um with a 240.0 x 140.1 um core, and the unit is 1,006.8 x
308.3 um. Later RTL changes need a reason from a report, a review or a
failing test.

## What is closed and what is open

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), design
  review table (`doc/design_review.rst`), integration notes and the protocol
  models with their findings (`doc/protocol_models.rst`).
- RTL of both levels, full size, with `SLOTS_PER_RING` at 8, and the
  self-checking testbench with its reference model: all twelve runs pass at
  both levels, and so do coverage and mutants.
- Constraints for every mode at both levels, with the scan-path exceptions
  and their reasons (`doc/plan.rst`, Clocks and crossings).
- Slice flow to GDS, with scan stitching by placement, the clock tree with
  the SRAM clock pins on the register tree, and routing with the reserved M6
  band open in the abstract, and the ECO stage on the routed database. The
  slice's full signoff run on ECO attempt 10 reads SIGNOFF OPEN (every miss
  is on the pending list): it passes lock, design, bench, coverage,
  mutants, gate-level simulation, size, equivalence, rtl, structure,
  crossings, placement, macros, grid, power, DRC, LVS, corners,
  parasitics, sdc, constrained, exceptions and goals, and the kit has no
  antenna rules.
- Top flow to GDS and the top's full signoff run (SIGNOFF FAIL; it passes lock, design, bench, coverage, gate-level simulation, size, equivalence, rtl, structure, placement, grid, routing on its own abstract, antenna, power (484.6 mW), corners, parasitics, mutants, sdc, constrained, exceptions and goals; the crossings entries that it asked for now pass).
- The own simulations and checks, each seen to fail on its bad input (`make
  check-cases`, `make sim-failing-cases`). On slice run 4 with top run D,
  scan-sim, mbist-sim, reset-sim-gate, slvt and utilization pass
  (with chain-balance and check-top-floorplan, which ran on them for the first time; flat-timing and skew fail with their figures).
- Slice static IR drop: 0.24% on VDD and 0.23% on VSS against 0.4% on
  routed slice run 9 with the present grid (M5 stripe pairs at 2.7 um, none
  in the SRAM halos), at 57.45 mW on the MBIST workload (estimate: SRAM
  power).
- The reset bounds across the unit: the slice's Liberty models are written
  with `test_mode` held at 0, and top run R reads +414.6 ps on them at its
  global route (design review R47; estimate).
- Scan chains restitched branch by branch with a lockup latch at every
  change of clock branch, at both levels (design review R52): 165 latches
  in the slice on run 8's placement and 128 plus 48 at the top in run R.

Open, each with its figure in `signoff/pending`:

- Slice run 9 before its ECO (routed at commit 308f37e): setup -6.5 ps at
  SS at two clock gate enables, removal in shift -8.1 ps at FF from
  `ring_rst_n` to its synchronizer (the flow's SDC now times the reset pins
  for repair, not yet run), 32 pins up to 345 ps against the 320 ps slew
  limit on read crossbar gates, one clock leaf at 103 ps of slew at TT
  (mbist_clear_q, 30 pins), and 4 router violations at bank 4's SRAM pin
  edge. The ECO stage on run 9 repairs all of these before routing (setup
  +0.7 ps at SS, hold +6.0 ps at FF with 71 delay cells, 25 slew buffers,
  the two far clock leaves buffered), but no session has finished its
  detailed routing: the router rerouted most of the slice, because the
  ECO's global route gave every net new guides (first pass 12,894 to
  13,096 violations). With the routed database's guides put back on the
  nets that the ECO keeps, the first pass leaves 2,766 and the second
  2,011 (runs/slice_eco.rst).
- Slice routing time: run 9's detailed routing took 3 h 22 min to reach 4
  violations (21 passes, the last four without progress), about 3 h 20 min
  of it to get there. Slice run 10 took 49 minutes from synthesis to
  global route on 12 threads. With the ECO, the slice alone is still over
  6 hours, so `make signoff` has not been timed end to end.
- Top: engine inputs against the slices' input hold arcs (design review
  R26, R48). On the views of routed slice run 9, top run R's global route
  misses setup by 2.7 ps at one engine input and hold by 1.0 ps at FF at
  another (estimate), with about 10,700 delay cells at the tree. The top's
  part of the clock path carries 5% OCV that the slice's port budgets do not
  count. Not detail-routed: run Q, run N detail-routed on the clock-tree
  abstract, left 7,662 violations after its first pass in 75 minutes and
  was stopped. Top run S, on routed slice run 9's abstract, needed 12,443
  delay cells at its tree (the engine inputs 56.6 ps short of hold at FF
  before repair, since an input delay referenced to a register pin gets no
  reconvergence credit and the top's 5% derate costs about 65 ps at FF)
  and stopped at global route on 14,825 overflow, every congested gcell
  just inside the spine edge of the bottom slices. The cause of the M6
  overflow has not been found. A second buffer ahead of each copy of the
  slice tree (top run T, tree stage on run S's placement) brings the
  copies to 12 to 21 ps early at SS and 54 to 60 ps at FF, and the delay
  cells down to 9,233; its global route overflows as run S's did.
- Skew: the slice itself is within 80 ps on run 9 (63.0 ps at SS, 56.7 ps
  at FF), but the unit is not measured. The slice pins spread over 20.4 ps in top run R against the plan's
  10 ps, because global route put one of the H-tree's two half nets on M4
  and the other on M6 (design review R49); the copies arrive about
  55 ps early at FF against the slice's middle (R51). The last measured
  unit skew is 344.9 ps at SS (slice run 4 with top run D).
- Design review rows still without a fix: R48 (the top's OCV in the engine
  input budgets), R49 and R51 (skew allowances and copies at FF), R53 (the
  read port registers stay in the crossbar strip; freeing them moved them
  3.5 um).
- Flat timing across both levels: last read on slice run 4 with top run D
  (-244.4 ps in shift and capture from rst_n, -256.5 ps in jtag from
  test_mode). The resets are now tester inputs at 10 ns in shift and held
  in capture, `test_mode` is synchronized at each slice pin, and the
  slice's models hold `test_mode` at 0; no flat run has read these yet.
- Top IR drop: 6.36% on VDD and 5.17% on VSS against 2.0% in run D, and
  2.54% and 2.51% with the present grid rebuilt on run D's database (power
  and ir only). No routed top has this grid yet.
- Production test on the final netlists, the hand-off folder and release
  1.0 wait for both levels to be routed together. On slice run 9 with top
  run R, scan shift and MBIST pass but the four-state reset run on the
  gates fails: `prod_credit_valid` of every slice is unknown 14 to 16 clk
  edges after the reset ends, because the synthesized reset term of
  `reserved_q` in the reservation unit clears only one of two terms and
  the other is a product of complementary functions of the register itself
  (0 in two-valued logic; runs/test_simulations.rst). The fix is in
  synthesis and needs a new slice.
- `crd_out_ready` and `prod_credit_ready` enter the slice's logic without
  an input register, since they act as ready at the edge where they are
  sampled. The ready of the credit return reaches only its two-entry buffer
  (`u_credit_return`), which is placed beside its pins.
- The slice's ring stage passes `ring_in_data` on without `ring_in_valid`,
  so the slice keeps "`ring_out_data` is 0 while `ring_out_valid` is 0"
  only because the stage before it sends zeros. The unit keeps it, since
  the head and every slice send zeros.

## Using the repository

The test command is `.ci/run`, which installs what it needs and runs
`make ci`: lock, design and testbench checks at both levels, line and
branch coverage, mutants, the slice flow through global placement with its
placed checks, `signoff run --early` on both levels, and the floorplan
check. `make signoff` runs the slice's signoff run beside the top's flow
and the own checks beside the top's signoff run, and reports a verdict for
every step.

| Target | What it does |
|---|---|
| `make bench` | lock, design and the twelve testbench runs at both levels |
| `make mutants` | mutant runs at both levels |
| `make coverage` | line and branch coverage at both levels |
| `make model` | the two Murphi models (needs `rumur`; outside CI) |
| `make synth-slice`, `make place-slice` | slice synthesis, and the flow through detailed placement with its placed checks |
| `make gp-slice`, `make check-gp-slice` | the slice flow through global placement, where CI stops, and the placed checks on it |
| `make synth-top` | top synthesis with the slice as a black box |
| `make early` | `signoff run --early` on the slice's global placement and the top's netlist |
| `make check-floorplan` | the slice's global placement and flow settings against the floorplan and scan rules, chains traced |
| `make cts-report` | slice clock tree figures (insertion by kind of sink, skew, levels, buffers) at SS and FF |
| `make route-slice`, `make eco-slice`, `make slice-views` | slice clock tree, routing and GDS, the ECO stage on the routed database, then its LEF, Liberty (SS, TT, FF), netlist, SPEF and chains |
| `make place-top`, `make grt-top`, `make route-top`, `make top-views` | the top on the slice's views, to global route, to GDS, and its views |
| `make power-sources` | the bump array of the routed top written into `signoff/tsu_top.toml` |
| `make signoff` | both levels to GDS, `signoff run` at both levels, then the own checks and simulations |
| `make handoff` | the hand-off views of both levels in `build/handoff/`, with the STIL scan chain definitions and the test procedures |
| `make scan-defs` | STIL scan chain definitions of both levels from the views' chain files and netlists |
| `make checks`, `make check-cases` | the own checks on the final views, and on their failing inputs |
| `make scan-sim`, `make mbist-sim`, `make reset-sim`, `make reset-sim-gate` | the own simulations |
| `make slice-picture`, `make slice-routed-picture`, `make top-picture` | layout pictures for `runs/` |

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off, configured in `signoff/`), OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout with its Python module and, for `make
model`, Rumur. Build output goes to `build/`, which starts empty. The slice's
detailed route and its ECO each need about 26 GB of memory.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | simulation model of `fakeram_256x128` with fault injection |
| `tb/` | self-checking testbench and its transaction-level reference model |
| `model/` | Murphi models of the slot protocol and the wake pipeline |
| `sdc/` | constraints by level and mode |
| `flow/` | flow settings and Tcl for synthesis, floorplan, power grid, placement, scan, clock tree, routing, ECO and views |
| `scripts/` | the project's own checks and simulations |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol models, integration notes, test procedures with their TAP sequences |
| `runs/` | run table, run records and layout pictures |
