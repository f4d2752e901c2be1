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

The design is **not signed off**. Both levels reach GDS. The slice of record
is the slice after its ECO stage (attempt 10 on routed run 4), whose full
`signoff run` passes 23 checks and leaves routing (one violation), IR drop,
slack, clocks and slew open (runs/slice_eco.rst). The only routed top is
run D, which was routed on views estimated from the slice's clock-tree
database (runs/top_flow.rst). Slice runs 5 and 6, with the present grid and
repair margins, routed globally without overflow and with setup met, but
their detailed routing converges slowly, about 2.5 hours for six to nine
passes with about 1,100 to 1,250 violations left, all in one dense cluster
of the line index logic at the outer edge (runs/slice_route.rst; run 5 built
at commit 7ba3f6f, run 6 at commit 71e48ea with one site of cell padding
added). Their
flows differ from run 4's, so the figures below belong to runs that the
present scripts no longer rebuild exactly. The plan now defines one clock
structure across both levels, a credit return buffer beside its pins and a
synchronized `test_mode` in each slice (doc/plan.rst, reviewed as rows R30
to R46 of doc/design_review.rst). The reset constraints in the test modes,
the credit return buffer with its floorplan region and the `test_mode`
synchronizer are implemented, and so is the clock structure at both levels:
the slice's designed tree, and at the top a four-stage H-tree to the slice
pins with the top's registers on copies of the slice tree. Slice run 7
(commit e0a773b) was the first run with the RTL changes. Slice run 8 (commits
76c3bb1 and c8af702) releases the placement fences before legalization,
which had packed the SRAM collars against the channel ends, and routes
faster than any run before it: 978 violations after six passes (run 7:
2,634) and 93 after fourteen, when it was stopped without a routed database
(runs/slice_route.rst). On views of the designed slice tree,
top run N's global route meets every clk path at SS and hold at FF, apart
from the reset bounds to the far slices (estimate; runs/top_flow.rst).
Neither has been signed off yet.

## Targets and results

Testbench figures come from `make bench` (Verilator, RTL with the project's
SRAM model) in the CI run at commit 86cd2d0. Layout figures come from the
runs in `runs/`, at SS with 5% derates and 33 ps setup uncertainty: slice
ECO attempt 10 (routed run 4 built at commit 27a4be1, the ECO script of
commit 51bb5e4, signed at commit 07f6964), and top run D (built at commit
c5afcf6, signed at commit 86cd2d0 with the views of routed slice run 4).
The own checks ran at commit 8d047fa, and the scan, MBIST and reset
simulations at commit 4f8f5cc, on slice run 4 with top run D. Figures that
rest on the typical-only SRAM Liberty or on estimated slice views are
estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| line writes per 100 cycles, per slice | at least 200 | 200 | bench run `workload` |
| line reads per 100 cycles, per slice | at least 200 | 200 | bench run `workload` |
| reservations per 100 cycles, per slice | at least 400 | 400 | bench run `burst` |
| wake latency | at most 5 cycles | 4 | bench run `latency` |
| read latency | at most 5 cycles | 4 | bench run `latency` |
| MBIST March C- on 64 macros, through the TAP | at most 3,000 clk cycles | 2,719 on RTL (upper bound: the TAP is polled every 6 TCK); done between 2,500 and 2,626 on the routed netlists | bench run `mbist`; `make mbist-sim` on slice run 4 with top run D |
| slice cells | planned 52,000, at most 78,000 buffers and ties aside | 44,211 at synthesis, 39,732 routed buffers and ties aside | slice ECO attempt 10 signoff |
| top's own cells | planned 28,000, at most 42,000 buffers and ties aside | 18,488 at synthesis, 30,071 routed (16,884 buffers and ties aside); 27,999 after global route in run J | top run D signoff; top run J |
| slice setup and hold, four modes, SS and FF, extracted | clean | setup -19.3 ps at SS (8 clock gate enables), hold -19.0 ps at SS and -27.5 ps at FF in every mode, behind a clock leaf that the ECO delayed (estimate: SRAM arcs) | slice ECO attempt 10 signoff |
| top setup and hold, five modes, slice views | clean | setup -186.7 ps at SS (prod_credit_ready into the slices, 159 endpoints), hold -26.5 ps at SS (slice credit outputs into the crossbar), output hold -10.2 ps at SS (estimate: run D was routed on estimated slice views) | top run D signoff |
| flat setup and hold across both levels | clean | setup at SS -42.4 ps in func and mbist (prod_credit_ready into the slices), -244.4 ps in shift and capture (rst_n to the far slices) and -256.5 ps in jtag (test_mode to the far slices); hold -43.6 ps at SS (slice credit outputs into the crossbar) and -35.6 ps at FF (engine data inputs into the slices) in every mode; no driver of a wire without parasitics (func at SS, run again at commit fa819b5) | `make flat-timing` on slice run 4 with top run D |
| slew and capacitance | Liberty's | slice: 130 pins over 320 ps at SS, up to 362 ps; capacitance clean | slice ECO attempt 10 signoff |
| SLVT share | under 28% of cells | 0.75% slice, 0.95% top's own, 0.76% unit | `make slvt` on slice run 4 and top run D |
| slice utilization | 53% | 51.8% placed, 54.4% routed | `make check-floorplan`; slice run 4 signoff |
| skew | 80 ps in a slice, 100 ps across the unit | slice 93.3 ps at SS, 78.4 ps at FF; unit 344.9 ps at SS, 181.0 ps at FF, from the slices' SRAM clocks to the credit crossbar | `make skew` on slice run 4 with top run D |
| static IR drop at 1.25 times peak | 0.4% slice, 2.0% top at peak | slice 0.68% VDD, 0.63% VSS on the MBIST workload with 4 mW a macro (estimate: SRAM power); top 6.36% VDD, 5.17% VSS at 484.6 mW as routed in run D, each slice at its own run's 59.65 mW, and 2.54% VDD, 2.51% VSS with the present grid rebuilt on run D's database | slice ECO attempt 10 signoff; power and ir runs on top run D at commits 8d047fa and 2e000cb |
| scan chains | 8 per slice, 16 top chains within 5% | slice 8 chains of 730 and 731 flops; top 16 chains of 3,122 and 3,123 flops, 0.03% apart, 18 lockup latches; `make chain-balance` passes | `make chain-balance` on slice run 4 with top run D |
| scan shift through every chain | passes | 16 chains, 3,379 shifts | `make scan-sim` on slice run 4 with top run D |
| routing and DRC | clean | slice: 1 router violation (M3 spacing), DRC deck with no marker outside the 16 rules that stock blocks break (75 of 375 windows), LVS clean; top: run D 0 router violations on its estimated abstract, and against the routed slices in the GDS 15 shorts and 1,790 DRC markers at the slice edges | slice ECO attempt 10 and top run D signoff |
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

Open, each with its figure in `signoff/pending`:

- Slice timing and clocks after the ECO (attempt 10): setup -19.3 ps at
  SS on clock gate enables, hold -27.5 ps at FF and port register skew
  83.5 ps at SS. The hold and skew misses sit behind one clock leaf that
  the ECO's far-sink step delayed by 62 ps, because it took two leaf
  buffers for registers. flow/tsu_slice/eco.tcl now takes register, gate
  and macro clock pins only, which has not been routed yet; the stage takes
  about three hours and 26 GB.
- Slice slew: 130 pins over 320 ps at SS, up to 362 ps, on the write
  crossbar's select nets (545 up to 470 ps before the ECO). Clock slew is
  60.8 ps at TT against 60.
- Slice routing: one M3 spacing violation after the ECO's 30 router passes.
- Slice IR drop: 0.68% against 0.4%, at the ends of the channel rows
  beside the SRAMs, where a 0.018 um M2 rail is fed from one side through a
  single-cut via stack. The slice grid now has M5 stripes at 2.7 um per
  pair, none in the SRAM halos or within 0.5 um of an SRAM edge, and a pair
  at both ends of every stretch between them. The flow's own IR analysis
  reads it as 0.35% on the placed slice of run 5 (0.77% for run 4's grid),
  a relative figure only. No routed slice has this grid yet, so no signoff
  figure exists for it.
- Slice routing time: runs 5 to 7 left 1,250 to 2,634 violations after six
  router passes of about 2.5 to 3 hours, in the line index logic (runs 5
  and 6) and then at the tops of the SRAM channels (run 7), where the
  legalizer had packed the collars against the channel ends. Run 8 releases
  the fences before legalization, and its router left 978 violations after
  six passes in 1 h 48 min and 93 after fourteen in about 2 h 55 min, mostly
  in the token table logic and at the mouth of channel 2. It was stopped
  there; the router's cap of 20 passes, the ECO stage and the sign-off run
  on it are next.
- Top: engine inputs against the slices' input hold arcs (design review
  R26). Run D, routed with the balance by delay buffers, missed setup by
  186.7 ps at prod_credit_ready, and run L by 153.3 ps on the engine inputs
  after the credit return buffer moved beside its pins. The top's registers
  now hang on copies of the slice tree at each column of slices, and on
  views of the designed slice tree (estimate) top run N's global route
  meets every clk path at SS (engine inputs +0.05 ps, prod_credit_ready
  +126.6 ps) and hold at FF (+10.0 ps), with about 9,600 delay cells on the
  engine inputs. The reset bounds of one clk period to slices 3 and 7 are
  18.2 ps short (ring_rst_n). The slice's single Liberty view carries the
  test-mode path from its reset pins to every register, which takes 561 ps
  of the bound; a trunk of fixed buffers made it worse (run O). Not detail
  routed.
- A fresh reading of the clock structure and the crossbar strip, after
  both were built, found three serious faults and four minor ones (design
  review R47 to R53): the reset bounds beside the slice's test-mode arc,
  the OCV on the top's part of the clock path missing from the engine input
  budgets, and skew allowances that add to more than 100 ps. Their fixes
  are not made yet.
- Resets and `test_mode` over the unit: flat timing read -244.4 ps in shift
  and capture from rst_n and -256.5 ps in jtag from test_mode. The resets
  are now timed as tester inputs of the 10 ns clock in shift and held high
  by case analysis in capture, at both levels, which no flat timing run has
  read yet. Each slice now synchronizes `test_mode` into `clk` at its pin
  (design review R32, R44 to R46); no flat timing run has read it yet.
- Skew: 93.3 ps in the slice at SS against 80 ps, and 344.9 ps across the
  unit, from the slices' SRAM clocks to the credit crossbar, against 100 ps
  (slice run 4 with top run D, the last pair that was routed and
  extracted). The slice's designed tree reads 41.0 ps at SS and 35.2 ps at
  FF after the tree in run 8 (`make cts-report`), and top run N's slice
  pins arrive within 10 ps of each other after global route, with the
  copies sized to within 33 ps of the slices' insertion; the unit skew has
  not been measured on a routed pair since.
- Top IR drop: 6.36% on VDD and 5.17% on VSS against 2.0% in run D. The
  check feeds each slice's current into its M6 pins at the slice's middle,
  and those currents ran along the pins to M7 straps 10.8 um apart and then
  along M8 to the next VDD strap on M9. The grid now has M7 at 5.4 um with a
  strap of each net near every slice's middle and M8 and M9 at 6 um per
  pair, and its M6-to-M7 vias at the closest cut pitch that the deck
  allows, which reads 2.54% on VDD and 2.51% on VSS on run D's database
  (power and ir only). No routed top has this grid yet.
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
| `make slice-picture`, `make top-picture` | layout pictures for `runs/` |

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
