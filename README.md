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

![Routed top l1i_top with its eight slices (M1 blue, M2 red, M3 green, M4 orange, M5 purple, M6 teal, M7 brown; the spine runs along the middle), run top-13](runs/l1i_top_final.png)

The specification is in `doc/`: the design plan (`doc/plan.rst`), the interface specification
(`doc/interface.rst`), the review table (`doc/design_review.rst`) and the project's own checks
(`doc/verification_checks.rst`).

The design is **not signed off**. `make signoff` rebuilt both levels from a clean checkout of dde6842
in one pass (runs slice-14 and top-13; its pending list is that of 217f456, which only removed rows)
and ran every check. The slice ends **`SIGNOFF PASS`** (27 checks). The top, with the slice as a
hardened block, ends `SIGNOFF FAIL` with 16 checks passing, DRC, LVS, routing, levels, bench, coverage
and mutants among them. Most of its new failures have one cause: at the tree stage, the tree builder
copied the fill window's clock gate and left the copy's clock pin unconnected, so 64 window registers
have no clock. That fails structure, equivalence, RTL comparison, gate-level runs, crossings and
constraints, stops the power and IR drop runs (the workload fails on the final netlist), and stops
chain 16 in the top's scan shift. From 3bdb73a the tree stage joins such a copy to its original's
clock net; that was run only through the tree stage, on a placement of top-13's scan database, where
the stage's setup TNS reads -6,822 ps against top-13's -558 ps, most likely because the window
registers are timed again, so top-13's timing figures probably leave out those registers' paths. The top also misses setup (-46.5 ps), hold (-7.8 ps),
slew (245 pins), clock slew at TT (13 pins), its size and its record row, and flat timing misses
insertion (668.8 ps) and skew (131.8 ps). Every miss stands in `signoff/pending` with its figure and
cause.

**RTL freeze** is declared at commit 3eb8466. Later RTL changes need a reason from a report, a review
or a failing test; coverage is part of the landing checks from this commit on.

## Targets and results

Figures come from the runs named in `runs/README.rst`; "commit" is the commit whose files made the run.
Slack is at SS (0.63 V, 100 C) with 5% OCV and 40 ps setup uncertainty unless a row says otherwise.

| target | specification | measured | commit, run | state |
| --- | --- | --- | --- | --- |
| fill throughput (`bench_fill_cycles_per_line`) | at most 2.0 | 2.000 | 3eb8466, signoff bench run `workload` | met |
| fetch latency without contention | 5 cycles | 5 (`bench_fetch_latency_cycles`) | slice-14 and top-13 sign-off, `tests/targets` | met |
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 27 checks: setup +10.2 ps at SS, hold +3.4 ps at FF, worst slew 308.4 ps, IR drop 0.27%, DRC, LVS, equivalence, 22 of 22 gate-level runs, 100% lines and branches, mutants 86.7% / 85.0% | dde6842, slice-14 | met |
| slice utilization | 53% on the final layout | 40.5% | dde6842, slice-14 | open after three attempts, in signoff/pending |
| slice insertion and skew inside the slice | at most 190 ps, 30 ps | signoff's clock latency 192.1 ps and skew 48.9 ps at SS | dde6842, slice-14 | open |
| top own cells, size limit | at most 45,000 | 60,914 logic cells in signoff (67,471 after synthesis) | dde6842, top-13 | open, in signoff/pending |
| top structure, equivalence, RTL comparison, gate-level runs, crossings, constraints | pass, every run | fail: 64 window registers behind a copied clock gate have no clock; 16 of 22 gate-level runs pass | dde6842, top-13 | open, fix in 3bdb73a not yet rebuilt |
| top setup, signoff | 0 ps or more | -46.5 ps at SS on 140 endpoints (fill address into pass control; scan ports in functional mode -36.5 ps) | dde6842, top-13 | open |
| top hold and removal, signoff | 0 ps or more | hold -7.8 ps at FF on 44 endpoints, removal -15.3 ps in shift | dde6842, top-13 | open |
| top slew, signoff | 320 ps | 245 pins over at SS, worst 457 ps | dde6842, top-13 | open |
| top clock slew, signoff | 60 ps | 160.2 ps at TT on 13 pins of pass control's request-gate tree | dde6842, top-13 | open |
| top DRC, LVS, routing, levels, bench, coverage, mutants | clean, every run | pass | dde6842, top-13 | met |
| static IR drop | at most 3% in all, 1.5% at the top | top not measured in sign-off (the workload fails on the final netlist); estimate on top-13 with the copied gate connected by hand 3.17% (VDD) and 3.27% (VSS) at the slice nodes, 1.60% and 2.13% at the top's own cells; slice 0.27% | top-13 (`signoff --only power,ir` on a scratch copy), slice-14 | open |
| clock insertion from the corner pin, flat | at most 595 ps | 668.8 ps at SS, 494.2 ps at FF | dde6842, top-13, `tests/flat` | open |
| skew across the hierarchy, flat | at most 100 ps | 131.8 ps at SS, 126.4 ps at FF (fabric_clk 3.9 ps) | dde6842, top-13, `tests/flat` | open |
| flat timing across both levels | 0 ps or more | setup -90.0 ps at SS (a scan input in functional mode), hold -7.8 ps at FF and -15.3 ps in shift | dde6842, top-13, `tests/flat` | open |
| fetch address and gather paths, flat | 0 ps or more | setup +109.4 ps and +422.2 ps, hold +102.3 ps and +113.9 ps at SS | dde6842, top-13, `tests/flat` | met |
| channels between slices | at most 12 um | 9.98 to 10.03 um | dde6842, top-13, `tests/targets` | met |
| SLVT share | at most 35% of cells | 6.4% slice (715 of 11,241), 5.5% top (4,339 of 78,237) | dde6842, slice-14, top-13, `tests/targets` | met |
| four-state reset simulation | no control output unknown | pass | dde6842, `tests/xprop/run.sh` | met |
| scan shift through every chain | every chain shifts its length | slice: 2 of 2 chains; top: 19 of 20 (chain 16 holds the unclocked window registers) | dde6842, slice-14, top-13, `tests/scan_shift/run.sh` | open |

The slice is far below its planned 22,000 cells at every `PREFIX_BYTES` value (8,231 to 9,254 cells
after synthesis, `runs/prefix_bytes.rst`), so the default of 4 comes nearest and nothing is added to
reach the estimate.

## What is closed and what is open

Closed: the specification and review table, the two Murphi models (`make model`), the reference
model, the RTL of both levels (frozen at 3eb8466), constraints by mode, the flow from synthesis to GDS
at both levels (`make gds-LEVEL`), the slice's views for the top (LEF, Liberty at SS, TT and FF, each
written in a session of its own), the floorplan check, the project's own checks (scan shift through
every chain, a four-state reset simulation, flat timing and the targets outside sign-off), the bench
with all eleven runs passing on the RTL and on both netlists, the slice's sign-off (`SIGNOFF PASS`,
slice-14), and one pass of `make signoff` from a clean checkout through every level and check
(dde6842). That pass ends in the failures listed below, so the design is not signed off.

Open (each in `signoff/pending` with its figure and cause):
- Slice: utilization (40.5% against 53%, after three attempts at the 53% outline, none of which
  routed), and its clock latency and skew against the plan's shares (192.1 ps and 48.9 ps against
  190 ps and 30 ps; signoff's own clock checks pass).
- Top, from the copied clock gate: structure, equivalence, RTL comparison (which also finds one
  resolver register's next state unequal), 6 of 22 gate-level runs, crossings, constraints, power, IR drop and
  chain 16 of the scan shift. The fix (3bdb73a) was run through the tree stage only.
- Top, otherwise: size (67,471 cells against 45,000); setup (-46.5 ps), with the scan ports in
  functional mode among the worst paths because the functional constraints give them a 625 ps budget;
  hold (-7.8 ps) and removal in shift (-15.3 ps); slew on 245 pins, nets to the slices over dense M6
  buses whose coupling the estimate that repair uses leaves out; clock slew at TT on the request
  gate's subtree; flat insertion (668.8 ps) and skew (131.8 ps); no recorded row in
  `runs/signoff.csv`.
- The ECO stage (`make eco-l1i_top`) stops at RSZ-0074 on the routed database, so the final stage
  reads the detailed route directly (`runs/l1i_top_route.rst`, top-12).
- Mutant survivors that no test at the ports can reach, as analysed from the bench: a REX.W bit of a
  start state that a prefix always replaces, bit 25 of an event counter, the slot bits of a parity
  error capture with no way to inject an error, two values that only an assertion inside the design
  observes, and, in the slice's length decoders, the escape and SIB phases of a carried start state,
  which the top only ever carries into byte 0. Sign-off's quota is met at both levels.
- The bench does not check the ready outputs at the very first core edge: from a random start state
  in which the reset synchronizer already holds its output low, the simulated asynchronous clears see
  no falling edge, so a random 1 stays until the first clock edge. Every later edge in reset is
  checked.
- Design review items F6 and F7, and `PREFIX_BYTES` values 2 and 3 in simulation.

## Using the repository

Tools: Yosys with `read_slang`, OpenROAD, Verilator, the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`, default `/opt/orfs/flow`), and the sign-off command `signoff`, which the project needs:
only `SIGNOFF PASS` from it is signed off. `make model` needs the Debian package `rumur`.

| command | what it does |
| --- | --- |
| `make sim` | builds the bench with Verilator and runs all eleven runs (`tb/run.sh`) |
| `make model` | builds and checks the two Murphi models (outside CI) |
| `make gds-l1i_slice`, `make abstract-l1i_slice`, `make gds-l1i_top` | the flow: synthesis, floorplan, power grid, scan, placement, clock tree, global and detailed route, final views and GDS; each stage keeps a checkpoint in `build/LEVEL/` and runs again only when its inputs' content changes (`make STAGE-LEVEL` stops at a stage) |
| `make picture-LEVEL` | draws the final GDS as `build/LEVEL/final.png` |
| `make signoff` | rebuilds both levels to GDS, runs `signoff` on each and the project's own checks (`tests/signoff.sh`); hours, outside CI |
| `make check-l1i_slice` | holds the placed slice to its floorplan and scan targets |
| `make ci` | the landing checks, also run by `.ci/run` |

The test command is `make ci` (`tests/ci.sh`, about 20 minutes on 8 cores): `signoff run --only
lock,design,bench,mutants,coverage` on the top, the slice flow through placement and its floorplan check, and `signoff run --early` on the placed
slice and the synthesized top. It ends with a line `N passed, N failed`.

`PREFIX_BYTES` (2 to 4) can be tried in synthesis without editing the RTL: `make synth-l1i_slice
PREFIX_BYTES=3`.
