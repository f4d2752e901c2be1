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

The design is **not signed off**. The slice's layout is slice run 11
(commit e4c8d98) with its ECO stage. The last top with a full signoff run
is top run X (commit a1dff62), built on the ECO's views. Two tops followed
on the same views: run Y (a grid with its M7 straps astride every slice's
middle, the slice's edge cuts in its abstract, and trunks for `ring_clk`
and `tck`) and run Z (commit 4ed4dc2, as run Y but with `ring_clk` on an
H-tree like `clk`). Both route with no violation. Run Z holds IR drop at
1.77% against the top's 2.0% and passes LVS and electrical in a partial
signoff run, but its `clk` copies of two columns ended 156 ps apart and it
misses hold by 19.4 ps at FF; run X stays the top of record for timing.

The slice's full `signoff run` on its ECO database (commit a1dff62) reads
SIGNOFF OPEN: 24 checks pass, and routing (7 router violations, 6 of them
shorts at SRAM pin edges), LVS (2 shorts from those), slack (setup -26.9 ps
at SS between the read ports' head registers, -109.9 ps at `scan_out[7]`)
and electrical (17 slew pins) are open (runs/slice_eco.rst). Since then
the slice's flow blocks M5 over the SRAM pin edges, where those shorts
came from, times `scan_out` at the sign-off modes' budget, and keeps every
synchronous reset a gate of its own, which makes the gate-level reset run
pass on a synthesized netlist; no slice layout has been built with these
yet. The top's second full run on run X (commit 059cd1a) reads SIGNOFF
OPEN with IR drop, DRC, slack, clocks and levels open (runs/top_flow.rst).
On run Z the partial run finds IR drop, LVS and electrical passing and
slack open (setup -57.6 ps at SS in the credit crossbar, -198.8 ps in jtag
mode from `rst_n`, hold -19.4 ps at FF). Flat timing across both levels
fails on both tops. On the final netlists of run Z, scan shift through all
16 chains and MBIST through the TAP pass, and the four-state reset run on
the gates still leaves `prod_credit_valid` unknown after reset, on the
slice netlist that predates the reset gates.

## Targets and results

Testbench figures come from the bench runs of `make ci` (Verilator, RTL
with the project's SRAM model) at commit 6d02478. Layout figures come from the runs
in `runs/`, at SS with 5% derates and 33 ps setup uncertainty. Slice run 11
was built at commit e4c8d98 and its ECO stage ran on it with the same
scripts; the slice's full signoff run on the ECO's database ran at commit
a1dff62. Top run X was built at commit a1dff62 on the ECO's views, and its
full signoff run ran at commit ad86d7e. The own checks (`make checks`) and
simulations ran at commit ad86d7e on the final netlists, SPEF and databases
of those two. Top run Z was built with the scripts of commit 4ed4dc2 on
the same views, and its partial signoff run (slack, clocks, electrical, IR,
routing, LVS, DRC), part of the flat timing and the simulations ran at
commit 6aebf40. Rows that name top run D (signed at commit 86cd2d0 on the
views of routed slice run 4) were not measured again. Figures that rest on
the typical-only SRAM Liberty are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| line writes per 100 cycles, per slice | at least 200 | 200 | bench run `workload` |
| line reads per 100 cycles, per slice | at least 200 | 200 | bench run `workload` |
| reservations per cycle and slice while the rings have free slots | at least 4 | 4 (400 per 100 cycles over a 64-grant burst) | bench run `burst` |
| wake latency | at most 5 cycles | 4 | bench run `latency` |
| read latency | at most 5 cycles | 4 | bench run `latency` |
| MBIST March C- on 64 macros, through the TAP | at most 3,000 clk cycles | 2,719 on RTL (upper bound: the TAP is polled every 6 TCK); 2,577 from start to done on the final netlists, a stuck bit in slice 6 bank 3 and in slice 1 bank 5 each reported alone | bench run `mbist`; `make mbist-sim` on slice run 11's ECO with top run X, and with top run Z |
| slice cells | planned 52,000, at most 78,000 buffers and ties aside | 45,321 at synthesis, 40,734 routed buffers and ties aside (52,262 placed) | slice run 11's ECO, full signoff run |
| top's own cells | planned 28,000, at most 42,000 buffers and ties aside | 18,488 at synthesis, 16,884 routed buffers and ties aside (35,813 placed) | top run X, full signoff run |
| slice setup and hold, four modes, SS and FF, extracted | clean | setup -26.9 ps at SS (13 endpoints, TNS -136.1 ps, between the read ports' head registers) and -109.9 ps at `scan_out[7]` (2 endpoints) in func, capture and mbist; hold met in every mode (+6.0 ps at FF); before the ECO setup -15.8 ps at 4 clock gate enables and hold -3.9 ps at FF (estimate: SRAM arcs) | slice run 11's ECO, full signoff run; slice run 11, `signoff run --only slack` |
| top setup and hold, five modes, slice views | clean | setup -10.7 ps at SS in func, capture, mbist and jtag (7 engine inputs into slice 3, TNS -41.9 ps); removal of `ring_rst_n` at the top's ring_clk synchronizer in shift -77.4 ps at SS and -48.5 ps at FF, hold of `ring_rst_n` into slice 0 in shift -13.2 ps at FF; every other check met, hold +2.8 ps at FF. Run Z: setup -57.6 ps at SS (15 credit crossbar endpoints), -198.8 ps in jtag from `rst_n`; hold -19.4 ps at FF at 692 endpoints between clock copies of two columns; shift met | top run X, full signoff run; top run Z, `signoff run --only` |
| flat setup and hold across both levels | clean | setup at SS -75.4 ps in func, capture and mbist (engine inputs into the reservation registers of slices 3 and 7) and -489.9 ps in jtag (`rst_n` through the slices' reset bypass, whose `test_mode` copy is free in that mode); hold -34.2 ps at SS (`ring_in_valid` into the ring head stage) and -155.7 ps in shift (`ring_rst_n` into the reset synchronizers); at FF every mode but shift (-48.2 ps) is met; no driver without parasitics. Run Z (five sessions): setup -463.6 ps at SS in func and -1,113.8 ps in jtag (`ring_rst_n` into slices 3 and 7, after the flow's reset hold repair, since taken out), -159.8 ps at FF; hold -108.2 ps at SS in jtag, -49.7 ps at FF | `make flat-timing` on slice run 11's ECO with top run X, and with top run Z |
| slew and capacitance | Liberty's | slice: 17 pins over 320 ps at SS, up to 616 ps in the write crossbar, capacitance clean; top clean; clock slew at TT at most 56.6 ps in the slice against 60 ps, up to 251.7 ps at the top on 130 `jtag_tck` pins of the TAP and the slices' `ring_clk` pins on run X; run Z: top electrical clean, clock slew 60.009 ps at TT on 2 pins of a `clk` copy leaf | full signoff runs on slice run 11's ECO and top run X; top run Z, `signoff run --only` |
| SLVT share | under 28% of cells | 0.55% slice, 0.13% top's own, 0.52% unit | `make slvt` on slice run 11's ECO with top run X |
| slice utilization | 53% | 53.8% routed | `make utilization` and the slice's full signoff run |
| skew | 80 ps in a slice, 100 ps across the unit | slice 76.0 ps at SS and 44.3 ps at FF over its 5,803 registers and 8 SRAM clock pins (56.4 and 42.7 ps before the ECO); unit 133.9 ps at SS and 108.1 ps at FF over 49,870 clk registers, from the credit crossbar to a lockup latch on a clock buffer of the slice's ECO | `make skew` on slice run 11's ECO with top run X |
| static IR drop at 1.25 times peak | 0.4% slice, 2.0% top at peak | slice 0.24% on the MBIST workload with 4 mW a macro, 57.57 mW (estimate: SRAM power); top 2.55% VDD, 2.42% VSS at 466.6 mW on run X, 1.77% VDD and 1.48% VSS on run Z, each slice at its own run's 57.57 mW | full signoff runs on slice run 11's ECO and top run X; top run Z, `signoff run --only` |
| scan chains | 8 per slice, 16 top chains within 5% | slice 8 chains of 746 and 747 flops with 111 lockup latches; top 16 chains of 3,186 and 3,187 flops, 0.03% apart, 1,080 latches in the unit, one at every change of clock branch | `make chain-balance` on slice run 11's ECO with top run X |
| scan shift through every chain | passes | 16 chains, 3,443 shifts | `make scan-sim` on the final netlists of slice run 11's ECO with top run X, and with top run Z |
| four-state reset | no control output unknown | RTL passes, with `scan_out` at 0 throughout (commit 6d02478); the final netlists leave `prod_credit_valid` of every slice unknown 14 to 16 clk edges after the reset; the synthesized netlists with the reset gates of commit 1dd6508 pass | `make reset-sim`, `make reset-sim-gate` on the same netlists |
| routing, DRC and LVS | clean | slice: 7 router violations (6 M4 shorts at the pin edges of banks 3, 4 and 6, 1 spacing), LVS 2 shorts from those, no DRC marker outside the rules that stock blocks break; top: 0 router violations, LVS clean against the routed slices, 2 V4 spacing markers just inside slice 7's outer edge (627 of 3,131 windows) | full signoff runs on slice run 11's ECO and top run X |
| coverage of lines and branches | 90% | 100% and 100% at both levels | full signoff runs (slice at commit a1dff62, top at ad86d7e) |
| mutants caught | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 at the top, 29 of 30 and 18 of 20 at the slice | `make ci` at commit 6d02478 |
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
  both levels, and so do coverage (100% of lines and branches at both) and
  mutants. The conflict run has both consumers read one bank in every cycle
  and checks that they are served in turn. The register ring takes every base, size and control write
  whenever it arrives, through a copy register that holds the
  configuration still while it crosses into `clk`, and a slice's
  `ring_out_data` is 0 while `ring_out_valid` is 0 (bench runs `reset_clk`
  and `ring_tap`, which fail on the earlier ring stage).
- Constraints for every mode at both levels, with the scan-path exceptions
  and their reasons (`doc/plan.rst`, Clocks and crossings).
- Slice flow to GDS, with scan stitching by placement and clock gate, the
  clock tree with the SRAM clock pins on the register tree, routing with the
  reserved M6 band open in the abstract, the ECO stage on the routed
  database, and the views written one corner a session.
- Top flow to GDS on the routed slice's views: top runs X, Y and Z route
  with no violation, and their LVS against the routed slices passes.
- Top power grid: a VDD and a VSS M7 strap astride every slice's middle, on
  a pitch that divides the slice pitch, and M8 at a pair every 3 um. IR
  drop on run Z is 1.77% on VDD and 1.48% on VSS against the top's 2.0%.
- Full signoff runs at both levels on the same layout (slice run 11's ECO
  and top run X) read SIGNOFF OPEN: every check passes or is on the
  pending list. The top's second full run (commit 059cd1a, 1 h 28 min on
  10 jobs) passes 25 checks and has IR drop, DRC, slack, clocks and levels
  open.
- Production test on the final netlists of that pair: scan shift through
  all 16 chains (3,443 shifts), MBIST March C- through the TAP in 2,577 clk
  cycles with single-macro faults in two slices reported alone, and chain
  balance with a lockup latch at every change of clock branch (1,080 in the
  unit).
- The own simulations and checks, each seen to fail on its bad input (`make
  check-cases`, `make sim-failing-cases`). SLVT share, utilization and the
  unit floorplan check pass on the final databases.
- Slice static IR drop: 0.24% against 0.4% (estimate: SRAM power).

Open, each with its figure in `signoff/pending`:

- Slice (run 11 after its ECO): setup -26.9 ps at SS at 13 read port
  endpoints and -109.9 ps at `scan_out[7]`, whose chain ends on bank 6's
  `mbist_fail` behind five repair buffers; 7 router violations and 2 LVS
  shorts where read data wires meet the pin edges of three SRAMs; 17 pins
  over the slew limit and 20 ps of skew that the ECO's routing added
  (runs/slice_eco.rst). The flow now times `scan_out` at the sign-off
  modes' budget and blocks M5 over the SRAM pin edges, where global
  routing led those wires (a global route of run 11 with the strips has no
  M5 route over bank 3's edge, 58 before). No detailed route has run with
  either yet.
- The slice's wires within a micron of its spine edge: its M6 there caused
  the top's overflow in runs S and T, and its edge wires left one gcell of
  top run X's global route without capacity for a clock net, which the
  top now meets by keeping M5 whole. A keep-out along the slice's spine
  edge, open in the abstract, waits for the slice's next layout.
- Top (run Z, partial run): setup -57.6 ps at SS at 15 credit crossbar
  endpoints and hold -19.4 ps at FF at 692 endpoints, between the `clk`
  copies of columns 1 and 2, which ended 156 ps apart because the H-tree's
  left half is 75 ps slower than its right half; the `ring_clk` tree now
  shares the spine with it, and both need lanes of their own. In jtag mode
  `rst_n` misses its bound by 198.8 ps after the flow's reset hold repair,
  which is taken out again. Run X's misses (engine inputs -10.7 ps, design
  review R48; removal of `ring_rst_n` in shift -77.4 ps) are in
  runs/top_flow.rst. Clock slew on run Z is 60.009 ps at TT against 60 on
  2 pins of a `clk` copy leaf; the `tck` trunk and the `ring_clk` H-tree
  are within the limit (run X: 251.7 ps on `jtag_tck` leaves). DRC (run X:
  2 V4 spacing markers at slice 7's outer edge, now with the slice's edge
  cuts in its abstract) was not judged on run Z: the partial run had not
  finished it when this state was recorded.
- Flat timing across both levels: run X -75.4 ps at SS at engine inputs
  and -489.9 ps in jtag mode from `rst_n` through the slices' reset
  bypass; run Z -463.6 ps and -1,113.8 ps from `ring_rst_n` into slices 3
  and 7 after the reset hold repair, and hold -108.2 ps at SS in jtag and
  -49.7 ps at FF.
- Skew across the unit: 133.9 ps at SS and 108.1 ps at FF against 100 ps,
  from the credit crossbar's registers to a slice lockup latch that the
  ECO hung on a clock buffer of its own.
- Four-state reset on the final netlists: `prod_credit_valid` of every slice
  is unknown 14 to 16 clk edges after the reset ends, because synthesis
  folded the reset term of some registers (`reserved_q` and `tail_q` in the
  reservation unit, the credit aggregator's counts) into their next-state
  logic (runs/test_simulations.rst). Synthesis now keeps every synchronous
  reset a NOR2 or NAND2 of its own in front of its flop, and the reset run
  passes on synthesized netlists of both levels; the slice's next layout
  carries it.
- Design review rows still without a fix: R48 (the top's OCV in the engine
  input budgets), R49 and R51 (skew allowances and copies at FF), R53 (the
  read port registers stay in the crossbar strip), R59 (a lockup latch of
  the first stitch can end on the capturing flop's branch after the second
  stitch: 8 of 111 in slice run 11, none among its shift hold misses), and
  R54 and R55 (reset overlap rules of the interface, not tested), and R61
  (`rst_n` through the slices' reset bypass in jtag mode, timed at speed by
  the flat timing).
- Build time: slice 2 h 26 min to GDS on 12 threads and its ECO 46
  minutes; top 1 h 25 to 1 h 35 min on 8 threads; the full signoff runs
  took 1 h 17 min (slice, 3 jobs) and 1 h 39 min (top, 8 jobs). A full
  top signoff run beside CI ran out of memory. `make signoff` has not
  been run end to end, and no hand-off folder or release was made.
- `crd_out_ready` and `prod_credit_ready` enter the slice's logic without
  an input register, since they act as ready at the edge where they are
  sampled. The ready of the credit return reaches only its two-entry buffer
  (`u_credit_return`), which is placed beside its pins.

## Using the repository

The test command is `.ci/run`, which installs what it needs and runs
`make ci`: lock, design and testbench checks at both levels, line and
branch coverage, mutants, the four-state reset simulation of the RTL with
its two failing cases, the slice flow through global placement with its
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
