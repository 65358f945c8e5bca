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

![Routed top l1i_top with its eight slices (M1 blue, M2 red, M3 green, M4 orange, M5 purple, M6 teal, M7 brown; the spine runs along the middle), run top-18](runs/l1i_top18_final.png)

The specification is in `doc/`: the design plan (`doc/plan.rst`), the interface specification
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the project's own checks
(`doc/verification_checks.rst`) and the integration notes (`doc/integration.rst`).

The design is **not signed off**, and release 1.0 is not declared. The latest runs are slice-23 and
top-18 (slice 122.634 x 61.29 µm, top 541.188 x 223.02 µm), built stage by stage, not by one `make
signoff`: slice-23 at 0959c99 from slice-22's scan database, top-18 from synthesis at a737000 and from
its floorplan at 224a817 with slice-23's views, its final stage at 798f9c6 without the timing ECO
stage.

The slice ends **`SIGNOFF PASS`** (slice-23, `--record` at 224a817, 27 checks) and passes the release
bars (`signoff run --release` at 5fe2852, 28 checks). The top, with the slice as a hardened block, was
signed off at 798f9c6 on top-18 without the ECO stage: LVS, DRC, routing, equivalence, the RTL
comparison, bench, coverage, mutants and all 24 gate-level runs pass, and it misses setup (-34.6 ps),
hold at FF (-6.5 ps, 5 endpoints), slew (35 pins over 320 ps) and the clock slew at TT at one pin
(61.4 ps against 60 ps). Flat timing meets insertion (501.2 ps) and the fetch address (+168.5 ps), and
misses setup (-39.6 ps), hold (-5.3 ps) and skew (106.4 ps against 100 ps). The timing ECO stage takes
setup and hold in the flow's timing (+10.1 ps and +5.9 ps before its route); its route of the top is
running again after the first one left its changed nets unrouted (`runs/l1i_top_route.rst`). Every miss
stands in `signoff/pending` with its figure and cause.

**RTL freeze** was declared at 3eb8466. The closure changed the RTL for reasons from its reports and
review rows: 37ad7c5 (the fixed `act_cross` bits, row C12), 3acd49a (the `fill_beat` select, row C5),
edc6f65 (a hang of the re-predecode queue found by reading it, row C10), 553c602 to 40fbaf0 (the
untracked flags, rows F6 and C9) and a737000 (the fill staging gates' enables, from staging registers
instead of the fill port, top-16). A late change is kept as patches in `eco/` that `make eco-rtl`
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
| late ECO: bench, coverage, mutants on the patched RTL | pass | slice bench 15 of 15, lines and branches 100%, mutants 26 of 30 and 17 of 20, top bench 16 of 16, mutants 27 of 30 and 18 of 20 | b04e3f7, `signoff run --only lock,design,bench,coverage,mutants` on `l1i_slice_eco` and `l1i_top_eco` | met |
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
- The late change (two-byte prefix): its patches pass bench, coverage and mutants under its own
  sign-off configurations, `signoff/l1i_slice_eco.toml` and `signoff/l1i_top_eco.toml` (Late
  changes, section Sign-off of the ECO). The physical ECO on the databases (`make
  eco-change-l1i_slice`), the whole sign-off after it, the views after it and release 1.0 are not
  done.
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
| `make handoff` | the hand-off views of both levels (below) |
| `make model` | builds and checks the two Murphi models (outside CI) |
| `make gds-l1i_slice`, `make abstract-l1i_slice`, `make gds-l1i_top` | the flow: synthesis, floorplan, power grid, scan, placement, clock tree, global route, hold repair in scan shift, detailed route, final views and GDS; each stage keeps a checkpoint in `build/LEVEL/` and runs again only when its inputs' content changes (`make STAGE-LEVEL` stops at a stage) |
| `make picture-LEVEL` | draws the final GDS as `build/LEVEL/final.png` |
| `make signoff` | rebuilds both levels to GDS, runs `signoff` on each and the project's own checks, then the same after the late ECO (`tests/signoff.sh`); hours, outside CI |
| `make eco-change-l1i_top` | the top after the late ECO: its signed-off database copied to `build/eco/l1i_top` and its GDS streamed again with the changed slice |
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
table and the timing and IR reports. `doc/integration.rst` describes them. The same views after the
late ECO land in `build/handoff/l1i_slice_eco/` and `build/handoff/l1i_top_eco/`, from the databases
in `build/eco/` (`make handoff HANDOFF_SETS="l1i_slice l1i_top"` writes the frozen sets alone).

`PREFIX_BYTES` (2 to 4) can be tried in synthesis without editing the RTL: `make synth-l1i_slice
PREFIX_BYTES=3`.
