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

The design is **not signed off**. RTL, testbench, protocol models and
constraints are complete, and the RTL is frozen (below). The slice runs to
GDS with 13 routing violations left after 20 passes of the router. The top
runs to GDS, with the routed slice's GDS merged in, on slice timing views
estimated from the slice's clock-tree database. No full `signoff run` has
been made at either level.

## Targets and results

Each figure names the run that gave it. Testbench figures come from `make
bench` (Verilator, RTL with the project's SRAM model) at commit 219fd3d,
whose RTL and bench are those of this landing. Layout figures come from the
runs recorded in `runs/` at commits 5979d6a and 1b15b8f (slice) and c5afcf6 (top), at SS
with 5% derates and 33 ps setup uncertainty. Figures that rest on the
typical-only SRAM Liberty or on estimated slice views are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| line writes per 100 cycles, per slice | at least 200 | 200 | bench run `workload` |
| line reads per 100 cycles, per slice | at least 200 | 200 | bench run `workload` |
| reservations per 100 cycles, per slice | at least 400 | 400 | bench run `burst` |
| wake latency | at most 5 cycles | 4 | bench run `latency` |
| read latency | at most 5 cycles | 4 | bench run `latency` |
| MBIST March C- on 64 macros, through the TAP | at most 3,000 clk cycles | 2,719 on RTL (upper bound: the TAP is polled every 6 TCK); done between 2,500 and 2,626 on the routed netlists | bench run `mbist`; `make mbist-sim` on slice run 4 with top run D |
| slice cells | planned 26,000, ceiling 52,000 | 44,211 at synthesis, 52,717 after global route | runs/slice_route.rst, run 4 |
| top's own cells | planned 14,000, ceiling 28,000 | 18,488 at synthesis, 30,071 routed (estimate) | `make slvt` on top run D |
| slice setup slack at SS | clean | -22.2 ps, TNS -126.4 ps routed, hold -5.0 ps at FF (flow's extraction, run 4) | runs/slice_route.rst |
| top setup slack at SS | clean | -246.9 ps after global route (estimate) | runs/top_flow.rst, run C |
| setup and hold in five modes at SS and FF, extracted | clean | not yet measured | needs the routed slice |
| SLVT share | under 28% of cells | 0.75% slice, 0.95% top's own, 0.76% unit | `make slvt` on slice run 4 and top run D |
| slice utilization | 53% | 51.8% placed, 54.4% routed | `make check-floorplan`; `make utilization` on slice run 4 |
| skew | 80 ps in a slice, 100 ps across the unit | not yet measured on a routed slice; about 250 to 340 ps across the unit at global route (estimate) | runs/top_flow.rst |
| static IR drop at 1.25 times peak | under 3% per rail (0.4% slice, 2.0% top) | not yet measured | needs the routed grids |
| scan chains | 8 per slice, 16 top chains within 5% | slice: 8 chains of 730 and 731 flops, 2 lockup latches; top: 16 chains of 3,122 and 3,123 flops, 26 lockup latches (run A); `make chain-balance` fails on run 4 and D (see signoff/pending) | `make check-floorplan`; runs/top_flow.rst |
| coverage of lines and branches | 90% | passes at both levels | `make coverage`, and in CI |
| mutants caught | 26 of 30 and 14 of 20 | passes at both levels | `make mutants` |
| protocol models | no error, under 5 minutes | both pass, 15 s and 115 s | `make model` |

## RTL freeze

The RTL is frozen at this landing. The slice outline follows from the cell
area measured after the clock tree (6,780 um2) and the SRAMs (11,240 um2) at
53% utilization, with the width set by the SRAM channels: the slice die is
242.136 x 142.29 um with a 240.0 x 140.1 um core, and the unit is 1,006.8 x
308.3 um. Later RTL changes need a reason from a report, a review or a
failing test.

## What is closed and what is open

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), design
  review table (`doc/design_review.rst`), integration notes and the protocol
  models with their findings (`doc/protocol_models.rst`).
- RTL of both levels, full size, with `SLOTS_PER_RING` at 8
  (runs/synthesis_slots_per_ring.rst), and the self-checking testbench with
  its reference model: all twelve runs pass at both levels, and so do
  coverage and mutants.
- Constraints for every mode at both levels. Slice scan stitching by
  placement, with the floorplan check tracing every chain in CI. Slice clock
  tree with SRAM clock pins on the register tree, and global routing with no
  overflow. The top's floorplan, grid, scan stitching, clock trunk and tree,
  and routing scripts.
- The own simulations and checks, each seen to fail on its bad input (`make
  check-cases`, `make sim-failing-cases`), run so far on stand-in netlists.

Open:

- Slice routing faults and timing. At a placement density of 0.60, six
  passes left 4,870 violations in the middle of the slice, where the write
  bus and the read data cross. At 0.45 with a taller crossbar strip the
  router reached 13 after 20 passes (runs/slice_route.rst, run 4): 12 M4
  spacing faults at the pin edge of one SRAM and one M3 short. The flow's
  final report reads setup WNS -22.2 ps at SS and hold -5.0 ps at FF, and
  the 52,717 cells after global route are over the 52,000 ceiling, mostly
  hold buffers. These wait for an ECO stage on the routed database.
- The slice's hand-off views, then the top on those views, its GDS, and full
  `signoff run` at both levels. Every such check stands in `signoff/pending`.
- Top timing: engine inputs against the slice's input hold arc (about 163 ps
  at FF, the slice's clock insertion), for which we plan to clock the slice's
  port registers from an early branch; resets to the far slices; the top's
  cells over their ceiling from hold buffers (runs/top_flow.rst).
- The own checks and simulations on the final netlists of both levels. Of
  them, scan-sim (16 chains, 3,379 shifts) and mbist-sim (clean, and one
  injected fault reported on its macro alone) passed on routed slice run 4
  with top run D, and so did reset-sim-gate (459 control bits known after
  reset, Icarus, TCK held still; the read data and 12 scan outputs stay
  unknown, as data). slvt and utilization passed too.
- `crd_out_ready` and `prod_credit_ready` enter the slice's logic without an
  input register, since they act as ready at the edge where they are sampled.

## Using the repository

The test command is `.ci/run`, which installs what it needs and runs
`make ci`: lock, design and testbench checks at both levels, line and
branch coverage, mutants, the
slice flow through global placement with its placed checks, `signoff run
--early` on both levels, and the floorplan check.

| Target | What it does |
|---|---|
| `make bench` | lock, design and the twelve testbench runs at both levels |
| `make mutants` | mutant runs at both levels |
| `make coverage` | line and branch coverage at both levels |
| `make model` | the two Murphi models (needs `rumur`; outside CI) |
| `make synth-slice`, `make place-slice` | slice synthesis, and the flow through placement |
| `make synth-top` | top synthesis with the slice as a black box |
| `make early` | `signoff run --early` on the placed slice and the top's netlist |
| `make check-floorplan` | placed slice and flow settings against the floorplan and scan rules, chains traced |
| `make route-slice`, `make slice-views` | slice clock tree, routing and GDS, then its LEF, Liberty (SS, TT, FF), netlist, SPEF and chains |
| `make place-top`, `make grt-top`, `make route-top`, `make top-views` | the top on the slice's views, to global route, to GDS, and its views |
| `make signoff` | both levels to GDS, `signoff run` at both levels, then the own checks and simulations |
| `make handoff` | the hand-off views of both levels in `build/handoff/` |
| `make checks`, `make check-cases` | the own checks on the final views, and on their failing inputs |
| `make scan-sim`, `make mbist-sim`, `make reset-sim`, `make reset-sim-gate` | the own simulations |

Tools the project needs, as installed on the build machine: the `signoff`
command (the project's sign-off, configured in `signoff/`), OpenROAD with
OpenROAD-flow-scripts and its ASAP7 platform, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and, for `make model`, Rumur. Build output
goes to `build/`, which starts empty.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `sim/` | simulation model of `fakeram_256x128` with fault injection |
| `tb/` | self-checking testbench and its transaction-level reference model |
| `model/` | Murphi models of the slot protocol and the wake pipeline |
| `sdc/` | constraints by level and mode |
| `flow/` | flow settings and Tcl for synthesis, floorplan, power grid, placement, scan, clock tree, routing and views |
| `scripts/` | the project's own checks and simulations |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | run table, run records and layout pictures |
