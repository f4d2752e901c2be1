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

![placed slice](runs/tsu_slice_placed.png)

The design is **not signed off**. The RTL, testbench, protocol models,
constraints and the slice flow through placement are in place. Clock tree,
routing, GDS and the full sign-off runs are the next stage of work.

## Targets and results

Figures come from runs of commit 219fd3d, whose RTL, bench and flow files are
those of this landing: the testbench figures from `make bench` (Verilator, RTL with
the project's SRAM model), cell counts and placed timing from `make
place-slice` (OpenROAD-flow-scripts, ASAP7, SS corner, 5% derates, 33 ps
setup uncertainty, ideal clocks). Figures that rest on the typical-only SRAM
Liberty are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| line writes per 100 cycles, per slice | at least 200 | 200 | bench run `workload` |
| line reads per 100 cycles, per slice | at least 200 | 200 | bench run `workload` |
| reservations per 100 cycles, per slice | at least 400 | 400 | bench run `burst` |
| wake latency | at most 5 cycles | 4 | bench run `latency` |
| read latency | at most 5 cycles | 4 | bench run `latency` |
| MBIST March C- on 64 macros, through the TAP | at most 3,000 clk cycles | 2,719 (upper bound: the TAP is polled every 6 TCK) | bench run `mbist` |
| slice cells at first synthesis | planned 26,000, ceiling 52,000 | 44,211 at `SLOTS_PER_RING` = 8 | `make synth-slice`, runs/synthesis_slots_per_ring.rst |
| top's own cells at first synthesis | planned 14,000, ceiling 28,000 | 18,488 | `make synth-top` |
| slice placed setup slack at SS | within 5% of the period (-55 ps) | +5.2 ps, TNS 0 | `make place-slice` |
| SLVT share | under 28% of cells | 0.3% on the placed slice | `make place-slice` |
| slice utilization | 53% | 51.6% in a 196.0 x 171.7 um core (outline not yet fixed) | `make place-slice` |
| coverage of lines and branches | 90% | passes at both levels | `make coverage`, and in CI |
| mutants caught | 26 of 30 and 14 of 20 | passes at both levels | `make mutants` |
| protocol models | no error, under 5 minutes | both pass, 15 s and 115 s | `make model` |
| setup and hold in five modes at SS and FF | clean | not yet measured | needs the routed database |
| skew | 80 ps in a slice, 100 ps across the unit | not yet measured | needs the clock tree |
| static IR drop at 1.25 times peak | under 3% per rail (0.4% slice, 2.0% top) | not yet measured | needs the routed grid |
| scan chains | 16 top chains within 5% | not yet stitched | scan flops are swapped in after floorplan |

## What is closed and what is open

Closed:

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`), design
  review table (`doc/design_review.rst`), integration notes and the protocol
  models with their findings (`doc/protocol_models.rst`).
- RTL of both levels, full size: eight slices with all their units and eight
  SRAMs each, and the top with the credit crossbar, TAP, MBIST sequencer and
  register ring. `SLOTS_PER_RING` is 8 (see runs/synthesis_slots_per_ring.rst).
- The self-checking testbench with its reference model: all twelve runs pass
  at both levels, and so do coverage and mutants.
- Constraints for every mode at both levels, synthesis of both levels, and
  the slice through detailed placement on its designed floorplan.

Open, in the order they will be worked:

- Clock tree, routing, GDS and the views of the slice, then the top's
  floorplan, grid, clock and routing. Until then every layout, timing and
  deck check of a full `signoff run` stands in `signoff/pending`.
- Scan stitching, lockup latches and the scan shift simulation; the four-state
  reset simulation and flat timing across both levels.
- RTL freeze, which fixes the slice outline. The core is now 196.0 x 171.7 um,
  sized for 53% with the expected scan, hold-buffer and clock-tree area.
- The slice's size is 44,211 cells against the planned 26,000, and the top's
  own logic 18,488 against 14,000; the specification was corrected to the
  measured sizes.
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
| `make check-floorplan` | placed slice and flow settings against the floorplan and scan rules |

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
| `flow/` | flow settings and Tcl for synthesis, floorplan, power grid and placement |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | run table, run records and layout pictures |
