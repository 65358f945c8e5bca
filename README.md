# Randers-L1I

Randers-L1I is the instruction cache fill and predecode unit of an x86-class server core. It holds
32 KB of instruction bytes as 512 lines of 64 bytes and four predecode marks per byte (instruction
start, two class bits, branch), so that the fetch unit finds instruction boundaries without decoding
lengths. Lines arrive from the L2 as two 256-bit beats, are length-decoded speculatively at every byte
position, resolved against the carry from the previous line and written with their marks; the fetch
port returns 32 bytes and their 128 mark bits five cycles after a request. Stores from the load-store
unit patch resident lines and trigger a re-predecode. An AHB-Lite slave on a separate 400 MHz clock
holds control, status and event counters.

It is built in ASAP7 at 800 MHz as eight copies of one hardened slice, `l1i_slice` (two 256x64 data
SRAMs, two 256x34 mark SRAMs and the length decoders for eight byte positions), and a top level,
`l1i_top`, with fill staging, pass control, the boundary resolver, a 16-entry carry table, store
invalidation, the fetch arbiter and the registers: 32 SRAM macros in all.

![Routed top l1i_top with its eight slices (M1 blue, M2 red, M3 green, M4 orange, M5 purple, M6 teal, M7 brown; the spine runs along the middle), run top-15](runs/l1i_top_final.png)

The specification is in `doc/`: the design plan (`doc/plan.rst`), the interface specification
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the project's own checks
(`doc/verification_checks.rst`) and the integration notes (`doc/integration.rst`).

The design is **not signed off**. The latest runs are slice-22 and top-15, on the new outlines (slice
122.634 x 61.29 µm, top 541.188 x 223.02 µm). They were built stage by stage from 35b3516 (slice) and
2ff8238 (top), not by one `make signoff`. Later commits change the slice's views (a slew limit on their
outputs, 805eb81) and the trunk's routing rule (8298e0b), so a rebuild of the final commit gives a
different top; with those changes, run top-16 reached global route only.

The slice ends **`SIGNOFF PASS`** (slice-22, sign-off with `--record` at 3633f86, 27 checks). The top,
with the slice as a hardened block, ends `SIGNOFF OPEN` (top-15, sign-off with `--record` at 3633f86:
25 checks pass, and bench, coverage, mutants and all 24 gate-level runs among them). It misses setup
(-36.7 ps), hold at FF (-2.1 ps, one endpoint), slew (18 pins over 320 ps, 4 slice pins over 100 ps)
and DRC (8 markers of the trunk's width, whose rule is fixed in 8298e0b and not rebuilt). Flat timing
meets insertion (518.5 ps) and skew (93.9 ps) and misses setup (-51.5 ps through an unbuffered slice
output, -14.3 ps on the fetch address into slice 0). Every miss stands in `signoff/pending` with its
figure and cause.

**RTL freeze** was declared at 3eb8466. The closure changed the RTL for reasons from its reports and
review rows: 37ad7c5 (the fixed `act_cross` bits, row C12), 3acd49a (the `fill_beat` select, row C5),
edc6f65 (a hang of the re-predecode queue found by reading it, row C10) and 553c602 to 40fbaf0 (the
untracked flags, rows F6 and C9). A late change is kept as patches in `eco/` that `make eco-rtl`
applies to a copy, so the RTL in `rtl/` stays the one the databases are built from.

## Targets and results

Figures come from the runs named in `runs/README.rst`; "commit" is the commit whose files made the run.
Slack is at SS (0.63 V, 100 C) with 5% OCV and 40 ps setup uncertainty unless a row says otherwise.

| target | specification | measured | commit, run | state |
| --- | --- | --- | --- | --- |
| fill throughput (`bench_fill_cycles_per_line`) | at most 2.0 | 2.000 | 8298e0b, sign-off bench run `workload` on top-15's build | met |
| fetch latency without contention | at most 5 cycles | 5 | 2ff8238, top-15 sign-off, `tests/targets` | met |
| slice die area (goal) | at most 7,520 µm² | 7,516.2 µm² | 2ff8238, slice-22 sign-off | met |
| slice utilization | 53% on the final layout | 52.7% | 35b3516, slice-22, `tests/targets` | met |
| slice setup and hold, sign-off | 0 ps or more | +8.7 ps at SS, +11.0 ps at FF | 35b3516, slice-22 | met |
| slice clock latency and skew inside the slice | at most 190 ps, 30 ps | 185.9 ps, 50.0 ps at SS | 35b3516, slice-22 | skew open |
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 27 checks, with `--record` (setup +8.7 ps, hold +11.0 ps, IR 0.27%, DRC, LVS, 24 of 24 gate-level runs, coverage, mutants) | 3633f86, slice-22 | met |
| top die area (goal) | at most 121,000 µm² | 120,695 µm² | 2ff8238, top-15 sign-off | met |
| top own cells, size limit | at most 183,000 (1.5 x 122,000) | 71,488 after synthesis | 2ff8238, top-15 | met |
| top setup, sign-off | 0 ps or more | -36.7 ps at SS on 200 endpoints | 2ff8238, top-15 | open |
| top hold and removal, sign-off | 0 ps or more | hold -2.1 ps at FF on one endpoint; removal in shift met | 2ff8238, top-15 | open |
| top slew, sign-off | 320 ps, 100 ps at slice inputs | 18 pins over 320 ps (worst 355.2 ps), 4 slice pins over 100 ps at TT and FF (119.6 ps) | 2ff8238, top-15 | open |
| top clock slew at TT | 60 ps | met at every clock pin | 2ff8238, top-15 | met |
| top DRC | no class beyond a stock block's | 8 markers of M6.W.3 and M7.W.3 at the trunk | 2ff8238, top-15 | open, rule fixed in 8298e0b |
| top LVS, routing, equivalence, RTL comparison, structure, crossings, constraints, power, grid | pass | pass | 2ff8238, top-15 | met |
| top bench, coverage, mutants, gate-level runs | pass | bench 16 of 16, coverage, mutants and 24 of 24 gate-level runs pass (`signoff run --only bench,coverage,mutants,gatesim` on top-15's build) | 8298e0b, top-15 | met |
| static IR drop | at most 3% in all: 2.5% top, 0.5% slice | top 0.91% and 0.91% in `tests/ir` (each slice's current where it draws it), sign-off's check passes; slice 0.27% | 2ff8238, top-15 and slice-22 | met |
| clock insertion from the corner pin, flat | at most 595 ps | 518.5 ps at SS, 374.1 ps at FF | 2ff8238, top-15, `tests/flat` | met |
| skew across the hierarchy, flat | at most 100 ps | 93.9 ps at SS, 77.5 ps at FF (fabric_clk 6.4 ps) | 2ff8238, top-15, `tests/flat` | met |
| flat timing across both levels | 0 ps or more | setup -51.5 ps at SS; hold +0.8 ps at FF in both modes | 2ff8238, top-15, `tests/flat` | open |
| fetch address and gather paths, flat | 0 ps or more | address -14.3 ps into slice 0, gather +401.9 ps | 2ff8238, top-15, `tests/flat` | open |
| flat against hierarchical slack of every slice pin | within 5 ps | 6,782 of 8,146 over, worst 44.4 ps | 2ff8238, top-15, `tests/flat` | open |
| channels between slices | at most 12 µm | 9.99 µm | 2ff8238, top-15, `tests/targets` | met |
| SLVT share | at most 35% of cells | 6.1% slice, 5.8% top | 35b3516 and 2ff8238, slice-22 and top-15, `tests/targets` | met |
| four-state reset simulation | no control output unknown | pass | 2ff8238, `tests/xprop/run.sh` | met |
| scan shift through every chain | every chain shifts its length | slice 2 of 2, top 20 of 20 | 35b3516 and 2ff8238, slice-22 and top-15, `tests/scan_shift/run.sh` | met |

The slice is far below its first estimate of 22,000 cells at every `PREFIX_BYTES` value (8,231 to
9,254 cells after synthesis, `runs/prefix_bytes.rst`), so the default of 4 comes nearest and nothing is
added to reach it. The planned sizes were corrected after the first synthesis (doc/plan.rst). Every
bench run passes at `PREFIX_BYTES` 2, 3 and 4, but the fill rate is 2.779 cycles per line at 3 and
4.171 at 2 in the run workload.

## What is closed and what is open

Closed: the specification and review table with its rows C1 to C12, the two Murphi models (`make
model`), the reference model, the RTL of both levels, constraints by mode, the flow from synthesis to
GDS at both levels with a stage that repairs hold in scan shift, the slice's views with a slew limit
on every input, the floorplan check, the project's own checks (scan shift, the four-state check, flat
timing with the comparison against the hierarchical slack, the targets outside sign-off and the IR
check with each slice's current where it draws it), the bench with twelve runs passing at every
`PREFIX_BYTES` value, the hand-off views (`make handoff`, tested on the databases of top-14), the
timing ECO stage on the slice, and the late change's specification and patches (`eco/`). Of the
closure's targets, the slice's die area and utilization, the top's die area and size, flat insertion
and skew, IR drop, the clock slew at TT and removal in shift are met (slice-22 and top-15).

Open (each in `signoff/pending` with its figure and cause):
- Slice: its clock skew (50.0 ps against a 30 ps share).
- Top: setup -36.7 ps (fill data into beat 1 staging, and slice outputs driving long top wires),
  hold -2.1 ps at one store data input, slew at 18 pins and 4 slice inputs, and the trunk's DRC
  markers, whose rule is fixed but not rebuilt.
- Flat: setup -51.5 ps through `u_slice2/res_done[6]`, which drives 35.7 fF of top wire, because the
  slice's view set no limit on its outputs (the views limit their outputs' slew since 805eb81; top-16
  with it reached global route only, at -11.0 ps and hold +11.9 ps); the fetch address -14.3 ps into slice 0; and
  6,782 boundary slacks that differ by more than 5 ps between flat and hierarchical timing.
- The timing ECO stage works on the slice (slice-14-eco) but has not run its detailed route on the
  top, so the top's last misses were not taken by it.
- The fill port takes a line every 8.4 cycles when every line queues a re-predecode, about 6.5 cycles
  for each against the plan's two (bench run admission); the cost is not explained yet.
- The late change (two-byte prefix): its specification, RTL, model and bench patches pass the patched
  bench (12 of 12, before the bench patch was made again against the closure's bench). The change
  stage on the routed slice (`make eco-change-l1i_slice`) puts it in and is proven equal to the patched
  netlist, but the ECO stage that routes it stops at DRT-1231 (run slice-22-late,
  `runs/l1i_slice_eco.rst`), so the routed slice with the change, its sign-off configurations, the
  views after it and release 1.0 are not done. The ECO stage's earlier routing schedule left every
  rerouted net without wires, which slice-14-eco did not check.
- Design review row L1 of the late change (a store at byte 0 of the successor leaves the line before
  it with a stale class) has no fix yet.
- `ahb_hreadyout` and `ahb_hresp` reset on `fabric_clk` and are unknown until its first edge in reset.
- Mutant survivors that no test at the ports can reach, as analysed from the bench (earlier record):
  a REX.W bit of a start state that a prefix always replaces, bit 25 of an event counter, the slot
  bits of a parity error capture with no way to inject an error, two values that only an assertion
  inside the design observes, and the escape and SIB phases of a carried start state in the slice.

## Using the repository

Tools: Yosys with `read_slang`, OpenROAD, Verilator, the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`, default `/opt/orfs/flow`), and the sign-off command `signoff`, which the project needs:
only `SIGNOFF PASS` from it is signed off. `make model` needs the Debian package `rumur`.

| command | what it does |
| --- | --- |
| `make sim` | builds the bench with Verilator and runs its twelve runs at `PREFIX_BYTES` 4, 3 and 2 (`tb/run.sh`) |
| `make eco-rtl`, `make eco-sim`, `make eco-rtl-TARGET` | copies `rtl/`, `model/` and `tb/` to `build/eco` with the late change's patches from `eco/`, runs the patched bench, or runs a flow target on the copy |
| `make eco-LEVEL` | the timing ECO stage on the routed database (the final stage reads its result for the levels in `ECO_LEVELS`) |
| `make eco-change-l1i_slice`, `make eco-change-TARGET` | the late change put into the routed slice of `build/l1i_slice`, written as the route of `build/eco/l1i_slice`, and a flow target on that build (`eco/README.rst`) |
| `make handoff` | the hand-off views of both levels (below) |
| `make model` | builds and checks the two Murphi models (outside CI) |
| `make gds-l1i_slice`, `make abstract-l1i_slice`, `make gds-l1i_top` | the flow: synthesis, floorplan, power grid, scan, placement, clock tree, global route, hold repair in scan shift, detailed route, final views and GDS; each stage keeps a checkpoint in `build/LEVEL/` and runs again only when its inputs' content changes (`make STAGE-LEVEL` stops at a stage) |
| `make picture-LEVEL` | draws the final GDS as `build/LEVEL/final.png` |
| `make signoff` | rebuilds both levels to GDS, runs `signoff` on each and the project's own checks (`tests/signoff.sh`); hours, outside CI |
| `make check-l1i_slice` | holds the placed slice to its floorplan and scan targets |
| `make ci` | the landing checks, also run by `.ci/run` |

The test command is `make ci` (`tests/ci.sh`, about 20 minutes on 8 cores): `signoff run --only
lock,design,bench,mutants,coverage` on the top, the slice flow through placement and its floorplan check, and `signoff run --early` on the placed
slice and the synthesized top. It ends with a line `N passed, N failed`.

The hand-off views for chip integration are built by `make handoff` from the routed databases of
both levels, sign-off's extraction and IR reports, and the reports of `tests/flat` and `tests/ir`. It
runs no flow stage and stops on any input that is missing or empty. The views land in
`build/handoff/l1i_top/` and `build/handoff/l1i_slice/`: GDS, abstract LEF, Liberty at SS, TT and FF,
netlists with and without power pins, SPEF, the constraints as written and as read, the port budget
table and the timing and IR reports. `doc/integration.rst` describes them. A second set of databases,
such as those after a late ECO, is added by name (`make handoff HANDOFF_SETS="l1i_top l1i_top_eco"`
reads `build/l1i_top_eco/` and writes `build/handoff/l1i_top_eco/`).

`PREFIX_BYTES` (2 to 4) can be tried in synthesis without editing the RTL: `make synth-l1i_slice
PREFIX_BYTES=3`.
