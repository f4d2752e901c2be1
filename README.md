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

The design is **not signed off**. The newest slice is run 11 (commit
e4c8d98): the ring stage takes every configuration write through a copy
register of its own, and the scan chains carry a lockup latch at every
change of clock branch from the first stitch on. It was built from
synthesis to GDS in 2 h 26 min on 12 threads, 1 h 35 min of it detailed
routing, which stopped at the router's cap with 23 violations, 22 of them
shorts at the pin edges of three SRAMs. Its sign-off checks, run in groups
on the routed database, pass placement, size, structure, grid, macros,
crossings, power, IR drop, clocks, slew and capacitance, corners,
parasitics, DRC (75 of 375 windows), equivalence and the gate-level
testbench; they miss setup by 15.8 ps at four clock gate enables and by
109.9 ps at `scan_out[7]`, hold by 3.9 ps at SRAM write data at FF, and
LVS on three shorts from the router's (runs/slice_route.rst). The slice's
skew over its registers and SRAM clock pins is 56.4 ps at SS and 42.7 ps
at FF. The ECO stage on run 11 (46 minutes) repairs hold and brings the
router's violations to 7 and the LVS shorts to 2, but after its routing
setup reads -26.9 ps at SS, 17 pins exceed the slew limit and the skew is
76.0 ps at SS (runs/slice_eco.rst). A full `signoff run` of the slice on
the ECO's database (commit 4e2dade) passes 24 checks, has routing, LVS,
slack and electrical open on the pending list, and fails only the record
check, whose figures were those of ECO attempt 10; run 11's are now
recorded in `runs/signoff.csv`. The top
has been taken to global route on run 11's routed abstract without
overflow (top run V); the M6 overflow of runs S and T came from slice
wires along the spine edge (runs/top_flow.rst). No top is routed on a
routed slice, so the unit's skew, flat timing and IR drop are not measured
on one, and the only routed top is still run D on estimated views.

## Targets and results

Testbench figures come from `make bench` (Verilator, RTL with the
project's SRAM model) at commit 262e279, and coverage and mutants from
`signoff run --only coverage,mutants` at the same commit. Layout figures
come from the runs in `runs/`, at SS with 5% derates and 33 ps setup
uncertainty. Slice run 11 was built at commit e4c8d98 and its sign-off
checks ran in groups on its routed database at commits 574adae and
8d6f2aa (crossings), and on the database of its ECO stage (same scripts)
at commit ae93ddd. Rows that name slice ECO
attempt 10 (routed run 4, signed at commit 07f6964) or top run D (signed at
commit 86cd2d0 on the views of routed slice run 4) were not measured
again. The scan, MBIST and reset simulations ran at commit cee0fee on slice
run 11's netlist with top run U's global route netlist. Figures that rest
on the typical-only SRAM Liberty or on estimated slice views are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| line writes per 100 cycles, per slice | at least 200 | 200 | bench run `workload` |
| line reads per 100 cycles, per slice | at least 200 | 200 | bench run `workload` |
| reservations per cycle and slice while the rings have free slots | at least 4 | 4 (400 per 100 cycles over a 64-grant burst) | bench run `burst` |
| wake latency | at most 5 cycles | 4 | bench run `latency` |
| read latency | at most 5 cycles | 4 | bench run `latency` |
| MBIST March C- on 64 macros, through the TAP | at most 3,000 clk cycles | 2,719 on RTL (upper bound: the TAP is polled every 6 TCK); 2,577 from start to done on slice run 11 with top run U, a stuck bit in slice 6 bank 3 and in slice 1 bank 5 each reported alone | bench run `mbist`; `make mbist-sim` on slice run 11 with top run U's global route netlist |
| slice cells | planned 52,000, at most 78,000 buffers and ties aside | 45,321 at synthesis (slice run 11); 39,732 routed buffers and ties aside (ECO attempt 10) | slice run 11 synthesis; slice ECO attempt 10 signoff |
| top's own cells | planned 28,000, at most 42,000 buffers and ties aside | 18,488 at synthesis, 30,071 routed (16,884 buffers and ties aside); 27,999 after global route in run J | top run D signoff; top run J |
| slice setup and hold, four modes, SS and FF, extracted | clean | after the ECO: setup -26.9 ps at SS (13 endpoints, TNS -136.1 ps, between the read ports' head registers) and -109.9 ps at `scan_out[7]` (2 endpoints) in func, capture and mbist, hold met in every mode; before it: setup -15.8 ps at 4 clock gate enables, hold -3.9 ps at FF at 15 SRAM write data pins; reset removal met (estimate: SRAM arcs) | slice run 11 and its ECO, `signoff run --only slack` |
| top setup and hold, five modes, slice views | clean | setup -186.7 ps at SS (prod_credit_ready into the slices, 159 endpoints), hold -26.5 ps at SS (slice credit outputs into the crossbar), output hold -10.2 ps at SS (estimate: run D was routed on estimated slice views) | top run D signoff |
| flat setup and hold across both levels | clean | setup at SS -42.4 ps in func and mbist (prod_credit_ready into the slices), -244.4 ps in shift and capture (rst_n to the far slices) and -256.5 ps in jtag (test_mode to the far slices); hold -43.6 ps at SS (slice credit outputs into the crossbar) and -35.6 ps at FF (engine data inputs into the slices) in every mode; no driver of a wire without parasitics (func at SS, run again at commit fa819b5) | `make flat-timing` on slice run 4 with top run D |
| slew and capacitance | Liberty's | slice after the ECO: 17 pins over 320 ps at SS, up to 616 ps in the write crossbar, capacitance clean; before it clean, clock slew at most 56.2 ps at TT against 60 ps | slice run 11 and its ECO, `signoff run --only electrical,clocks` |
| SLVT share | under 28% of cells | 0.75% slice, 0.95% top's own, 0.76% unit | `make slvt` on slice run 4 and top run D |
| slice utilization | 53% | 54% routed (run 11, 18,096 um2 of cells and macros) | slice run 11 final report; `signoff run --only placement` passes |
| skew | 80 ps in a slice, 100 ps across the unit | slice 76.0 ps at SS and 44.3 ps at FF over its 5,803 registers and 8 SRAM clock pins after the ECO (56.4 and 42.7 ps before it, when the port registers read 22.6 ps at SS); unit 344.9 ps at SS, 181.0 ps at FF, from the slices' SRAM clocks to the credit crossbar (slice run 4 with top run D) | `make skew` (slice part) and `signoff run --only clocks` on slice run 11 and its ECO; `make skew` on slice run 4 with top run D |
| static IR drop at 1.25 times peak | 0.4% slice, 2.0% top at peak | slice 0.24% VDD, 0.23% VSS on the MBIST workload with 4 mW a macro, 57.56 mW (slice run 11 before its ECO, estimate: SRAM power); top 6.36% VDD, 5.17% VSS at 484.6 mW as routed in run D, each slice at its own run's 59.65 mW, and 2.54% VDD, 2.51% VSS with the present grid rebuilt on run D's database | slice run 11, `signoff run --only power,ir`; power and ir runs on top run D at commits 8d047fa and 2e000cb |
| scan chains | 8 per slice, 16 top chains within 5% | slice 8 chains of 746 and 747 flops with 111 lockup latches; top 16 chains of 3,186 and 3,187 flops, 0.03% apart, 1,079 latches in the unit, one at every change of clock branch; `make chain-balance` passes | `make chain-balance` on slice run 11 with top run U (global route netlists) |
| scan shift through every chain | passes | 16 chains, 3,443 shifts | `make scan-sim` on slice run 11 with top run U |
| routing and DRC | clean | slice run 11: 23 router violations (22 M4 shorts at the pin edges of banks 3, 4 and 6), 7 after its ECO (6 shorts, 1 spacing), DRC deck with no marker outside the 17 rules that stock blocks break (75 of 375 windows), LVS 3 shorts from those, 2 after the ECO; top: run D 0 router violations on its estimated abstract, and against the routed slices in the GDS 15 shorts and 1,790 DRC markers at the slice edges | slice run 11 and its ECO, `signoff run --only drc,lvs` and the router reports; top run D signoff |
| coverage of lines and branches | 90% | 100% and 100% at the slice, 99.7% and 95.9% at the top | `signoff run --only coverage` |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 at the top, 28 of 30 and 18 of 20 at the slice | `signoff run --only mutants` |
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
  both levels, and so do coverage and mutants. The register ring takes
  every base, size and control write whenever it arrives, through a copy
  register that holds the configuration still while it crosses into `clk`,
  and a slice's `ring_out_data` is 0 while `ring_out_valid` is 0 (bench
  runs `reset_clk` and `ring_tap`, which fail on the earlier ring stage).
- Constraints for every mode at both levels, with the scan-path exceptions
  and their reasons (`doc/plan.rst`, Clocks and crossings).
- Slice flow to GDS, with scan stitching by placement and clock gate, the
  clock tree with the SRAM clock pins on the register tree, routing with the
  reserved M6 band open in the abstract, and the ECO stage on the routed
  database. The slice's full signoff run on the ECO of run 11 passes
  every check that is not on the pending list apart from the record of
  figures, which then held ECO attempt 10's. On slice run 11 before
  its ECO the checks run in groups pass placement, size, structure, grid,
  macros, crossings, power, IR drop, clocks, electrical, corners,
  parasitics, DRC, equivalence and the gate-level testbench.
- Top flow to GDS and the top's full signoff run (SIGNOFF FAIL; it passes lock, design, bench, coverage, gate-level simulation, size, equivalence, rtl, structure, placement, grid, routing on its own abstract, antenna, power (484.6 mW), corners, parasitics, mutants, sdc, constrained, exceptions and goals; the crossings entries that it asked for now pass).
- The own simulations and checks, each seen to fail on its bad input (`make
  check-cases`, `make sim-failing-cases`). `make chain-balance` and the
  floorplan check fail on a change of clock branch without a lockup latch,
  and `make skew` judges the slice over its registers and SRAM clock pins.
  On slice run 11 with top run U, scan-sim, mbist-sim and chain-balance
  pass, and the slice part of skew passes.
- Slice static IR drop: 0.24% on VDD and 0.23% on VSS against 0.4% on
  routed slice run 11 (estimate: SRAM power).
- The reset bounds across the unit: the slice's Liberty models are written
  with `test_mode` held at 0, and top run R reads +414.6 ps on them at its
  global route (design review R47; estimate).
- Scan chains with a lockup latch at every change of clock branch at both
  levels (design review R52): each clock gate's flops are kept together
  from the first stitch, and the chains are stitched again branch by branch
  once the tree's branches stand. Slice run 11 carries 111 latches, and
  the unit with top run U 1,079.
- The top's M6 overflow on a routed slice's abstract (runs S and T): its
  cause is slice wire on M6 along the spine edge, and on slice run 11's
  abstract the top's global route ends without overflow (runs V and W).

Open, each with its figure in `signoff/pending`:

- Slice run 11 before its ECO: setup -15.8 ps at SS at four clock gate
  enables and -109.9 ps at `scan_out[7]`, whose chain now ends on bank 6's
  `mbist_fail` behind five repair buffers (the flow's SDC bounds
  `scan_out` by the shift budget only); hold -3.9 ps at FF at 15 SRAM
  write data pins; 23 router violations, 22 of them M4 shorts where read
  data wires meet their SRAM's pin edge and supply (banks 3, 4 and 6), and
  3 LVS shorts from them. The ECO stage repairs hold and leaves 7
  violations and 2 LVS shorts, but its routing costs setup (-26.9 ps at
  SS, 13 endpoints), 17 pins of slew (up to 616 ps) and 20 ps of skew
  (76.0 ps at SS); the `scan_out[7]` miss stays (runs/slice_eco.rst). The
  shorts at the SRAM pin edges come back in every slice routing and need
  a change to how the router reaches those pins.
- The slice's M6 along its spine edge: an obstruction a micron or two deep,
  open in the abstract, would keep the top's gcell row at that edge free;
  it changes the slice's routing and waits for its next layout.
- Build time: slice run 11 took 2 h 26 min from synthesis to GDS on 12
  threads (detailed routing 1 h 35 min) and its ECO 46 minutes, with 6
  minutes for the views. `make signoff` has not been run end to end.
- Top: engine inputs against the slices' input hold arcs (design review
  R26, R48). Top run U, on slice run 11's tree database views, misses
  setup by 1.6 ps at one engine input after global route (estimate) with
  8,524 delay cells at its tree. The top's part of the clock path carries
  5% OCV that the slice's port budgets do not count, and an input delay
  referenced to a register pin gets no reconvergence credit, about 65 ps
  at FF. The copies of the slice tree arrive 42 to 48 ps early at FF
  (R51). No top is detail-routed on a routed slice.
- Skew across the unit: not measured on a routed pair. The last measured
  unit skew is 344.9 ps at SS (slice run 4 with top run D).
- Design review rows still without a fix: R48 (the top's OCV in the engine
  input budgets), R49 and R51 (skew allowances and copies at FF), R53 (the
  read port registers stay in the crossbar strip), R59 (a lockup latch of
  the first stitch can end on the capturing flop's branch after the second
  stitch: 8 of 111 in slice run 11, none among its shift hold misses), and
  R54 and R55 (reset overlap rules of the interface, not tested).
- Flat timing across both levels: last read on slice run 4 with top run D
  (-244.4 ps in shift and capture from rst_n, -256.5 ps in jtag from
  test_mode). No flat run has read the present constraints and models.
- Top IR drop: 6.36% on VDD and 5.17% on VSS against 2.0% in run D, and
  2.54% and 2.51% with the present grid rebuilt on run D's database (power
  and ir only). No routed top has this grid yet.
- Production test on the final netlists, the hand-off folder and release
  1.0 wait for both levels to be routed together. On slice run 11 with top
  run U, scan shift and MBIST pass but the four-state reset run on the
  gates fails: `prod_credit_valid` of every slice is unknown 14 to 16 clk
  edges after the reset ends, because synthesis leaves the reset term of
  some registers (`reserved_q` and `tail_q` in the reservation unit, the
  credit aggregator's counts) short of dominating their next-state logic
  (0 in two-valued logic; runs/test_simulations.rst). The fix is in
  synthesis and needs a new slice.
- `crd_out_ready` and `prod_credit_ready` enter the slice's logic without
  an input register, since they act as ready at the edge where they are
  sampled. The ready of the credit return reaches only its two-entry buffer
  (`u_credit_return`), which is placed beside its pins.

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
