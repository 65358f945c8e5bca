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

![Routed top l1i_top with its eight slices (M1 blue, M2 red, M3 green, M4 orange, M5 purple, M6 teal, M7 brown; the spine runs along the middle), run top-20](runs/l1i_top20_final.png)

The specification is in `doc/`: the design plan (`doc/plan.rst`), the interface specification
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the project's own checks
(`doc/verification_checks.rst`) and the integration notes (`doc/integration.rst`).

The design is **not signed off**, and release 1.0 is **not declared**: the late change (the two-byte
prefix) has no routed slice yet, so the views after it do not exist. The latest runs are slice-23 and
top-20 (slice 122.634 x 61.29 µm, top 541.188 x 223.02 µm). Both were built in steps, not by one `make
signoff`: slice-23 at 0959c99 from slice-22's scan database; top-20 is top-18's route (synthesis at
a737000, floorplan to route at 224a817 with slice-23's views) taken through the timing ECO stage,
final stage and GDS at 19926cc. `flow/eco.tcl` has changed since then (a rip-up around markers that a
route leaves new, and a second pass that the final stage does not read yet). On top-20's route none of
those changes acts, since its rounds never went three rounds without a new low; but a stage's stamp
covers its whole script, so `make` at the landing commit runs the ECO stage on the top again
(`runs/l1i_top_route.rst`, sections Top-20 and Top-21).

The slice ends **`SIGNOFF PASS`** (slice-23, `--record` at 224a817, 27 checks) and passes the release
bars again at d6a4e85 (`signoff run --release`, `SIGNOFF PASS`, 29 checks). The top, with the slice as a
hardened block, ends **`SIGNOFF FAIL`** on top-20 (`--record` at 4a781c5, 24 checks pass). Its DRC,
routing and clock checks failed only because their pending rows, written for top-19, had nothing left
to cover: the DRC deck, the router's checks and the clock slew at TT now pass, and those rows are
removed (`signoff run --only drc,routing,clocks` on top-20 with the rows removed: `SIGNOFF PARTIAL`,
all three pass). Slack and slew stay open: setup -21.3 ps at SS on 51 endpoints (hold met, +2.3 ps at FF),
27 pins over their slew limit at SS (worst 402.8 ps against 320 ps, slice inputs up to 117.5 ps
against 100 ps). LVS, IR, equivalence, the RTL comparison, bench (16 of 16), coverage, mutants and all
24 gate-level runs pass. Flat timing across both levels meets insertion (524.2 ps), skew (99.7 ps at
SS, 69.5 ps at FF), hold (+34.1 ps at SS, +2.3 ps at FF) and the fetch address (+162.3 ps), and misses
setup (-23.0 ps at SS) and the agreement of flat and hierarchical slack at the slice pins (worst 29.8
ps). `tests/targets` passes 26 of 26. Every miss stands in `signoff/pending` with its figure and cause.
`signoff run --release` on top-20 (started at 3b7a528; the databases are those of 19926cc) ends **`SIGNOFF FAIL`** with 28
checks passing and slack and electrical failing, as above.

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
| fill throughput (`bench_fill_cycles_per_line`) | at most 2.0 | 2.000 | 4a781c5, top-20 sign-off, bench run `workload` | met |
| fetch latency without contention | at most 5 cycles | 5 | 4a781c5, top-20 sign-off, `tests/targets` | met |
| slice die area (goal) | at most 7,520 µm² | 7,516.2 µm² | 224a817, slice-23 sign-off | met |
| slice utilization | 53% on the final layout | 52.8% | 0959c99, slice-23, `tests/targets` | met |
| slice setup and hold, sign-off | 0 ps or more | +9.3 ps at SS, +10.1 ps at FF | 224a817, slice-23 | met |
| slice clock latency and skew inside the slice | at most 190 ps, 30 ps | 188.9 ps, 49.2 ps at SS | 224a817, slice-23 | skew open |
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 27 checks, with `--record` (IR 0.27%, DRC, LVS, 24 of 24 gate-level runs, coverage, mutants); release bars pass (29 checks at d6a4e85) | 224a817, slice-23 | met |
| slice view pins | at most 100 ps of slew at the top | slice inputs up to 117.5 ps at SS, 110.0 ps at TT, 107.3 ps at FF (none over in top-18, up to 246.6 ps in top-19) | 4a781c5, top-20 | open |
| top die area (goal) | at most 121,000 µm² | 120,696 µm² | 4a781c5, top-20 (outline of top-18) | met |
| top setup, sign-off | 0 ps or more | -21.3 ps at SS on 51 endpoints (-16.3 ps on 13 in top-19, -34.6 ps on 148 in top-18) | 4a781c5, top-20 | open |
| top hold, sign-off | 0 ps or more | +2.3 ps at FF (-6.5 ps in top-18) | 4a781c5, top-20 | met |
| top slew, sign-off | 320 ps, 100 ps at slice inputs | 27 pins over at SS (worst 402.8 ps at `_089671_/B2`, slice inputs up to 117.5 ps), 5 at TT, 2 at FF; top-19 had 41 at SS, top-18 35 | 4a781c5, top-20 | open |
| top clock slew at TT | 60 ps | pass (63.1 ps at one clock pin in top-19, now behind its own copy of the clock buffer) | 4a781c5, top-20 | met |
| top DRC | no class beyond a stock block's | pass (4 markers of M4.S.2 in top-19) | 4a781c5, top-20 | met |
| top LVS, equivalence, RTL comparison, structure, crossings, constraints, power, grid, exceptions, IR, routing | pass | pass (routing failed at 20 places in top-19) | 4a781c5, top-20 | met |
| top bench, coverage, mutants, gate-level runs | pass | bench 16 of 16, coverage, mutants and 24 of 24 gate-level runs pass | 4a781c5, top-20 | met |
| static IR drop | at most 3% in all: 2.5% top, 0.5% slice | top 0.91% and 0.91% in `tests/ir` (each slice's current where it draws it), sign-off's ir check passes; slice 0.27% | 4a781c5, top-20; 224a817, slice-23 | met |
| clock insertion from the corner pin, flat | at most 595 ps | 524.2 ps at SS, 370.0 ps at FF | 4a781c5, top-20, `tests/flat` | met |
| skew across the hierarchy, flat | at most 100 ps | 99.7 ps at SS, 69.5 ps at FF (fabric_clk 5.7 ps) | 4a781c5, top-20, `tests/flat` | met |
| flat timing across both levels | 0 ps or more | setup -23.0 ps at SS; hold +34.1 ps at SS, +2.3 ps at FF | 4a781c5, top-20, `tests/flat` | setup open |
| fetch address and gather paths, flat | 0 ps or more | address +162.3 ps, gather +391.5 ps | 4a781c5, top-20, `tests/flat` | met |
| flat against hierarchical slack of every slice pin | within 5 ps | 6,537 of 8,148 over, worst 29.8 ps | 4a781c5, top-20, `tests/flat` | open |
| channels between slices | at most 12 µm | 9.99 µm | 4a781c5, top-20, `tests/targets` | met |
| SLVT share | at most 35% of cells | 6.0% slice (slice-23), 5.6% top (top-20) | 4a781c5, `tests/targets` | met |
| four-state reset simulation | no control output unknown | pass | a737000, `tests/xprop/run.sh` | met |
| scan shift through every chain | every chain shifts its length | slice 2 of 2 (slice-23, d6a4e85), top 20 of 20 (top-20, 19926cc) | `tests/scan_shift/run.sh` | met |

The slice is far below its first estimate of 22,000 cells at every `PREFIX_BYTES` value (8,231 to
9,254 cells after synthesis, `runs/prefix_bytes.rst`), so the default of 4 comes nearest and nothing is
added to reach it. The planned sizes were corrected after the first synthesis (doc/plan.rst). Every
bench run passes at `PREFIX_BYTES` 2, 3 and 4, but the fill rate is 2.779 cycles per line at 3 and
4.171 at 2 in the run workload.

## What is closed and what is open

Closed: the specification and review table with its rows C1 to C12, the two Murphi models (`make
model`), the reference model, the RTL of both levels, constraints by mode, the flow from synthesis to
GDS at both levels with a stage that repairs hold in scan shift, the slice's views with a slew limit
on every data pin and its port buffers at the pins, the floorplan check, the project's own checks (scan
shift, the four-state check, flat timing with the comparison against the hierarchical slack, the
targets outside sign-off and the IR check with each slice's current where it draws it), the bench with
twelve runs passing at every `PREFIX_BYTES` value, the hand-off views (`make handoff`; the frozen
slice's set built on slice-23, the top's on top-20 with 48 files), the timing ECO stage on the top as committed (top-20: the changed nets routed with the kept nets
that the router could not keep and the clock trunk, the early clock gates delayed, a clock buffer
copied beside a far register), and the
late change's specification, patches and sign-off configurations (`eco/`,
`signoff/l1i_slice_eco.toml`, `signoff/l1i_top_eco.toml`), whose bench, coverage and mutants pass on
the patched RTL. The ECO stage now routes again the nets around markers that its route leaves new
(up to three times), and has a second pass (`make eco2-LEVEL`) that the final stage does not read yet.
Of the closure's targets, the slice's die area, utilization and sign-off (`--release`
too), the top's die area, hold, DRC, routing, clock slew, LVS, flat insertion, skew and hold, the fetch address, channels, the
SLVT share, scan shift and every row of `tests/targets` are met (slice-23 and top-20), and `make lint` passes.

Open (each in `signoff/pending` with its figure and cause):
- Slice: its clock skew (49.2 ps against a 30 ps share).
- Top (top-20): setup -21.3 ps at SS on 51 endpoints, and slew at 27 pins at SS (worst 402.8 ps on
  a net that the ECO stage's repair made and timed without its wire, slice pins up to 117.5 ps). A
  second pass of the stage on top-20 (top-21, `make eco2-l1i_top`) repaired setup to +5.35 ps and
  every slew limit in its own estimate, with a buffer beside each of the 20 slice pins over their
  limit, but its route ended with two shorts on M3 at the pins of two `AO222x2` cells that four routes
  did not clear, so it wrote no database and the final stage still reads the first pass.
- Flat: setup -23.0 ps at SS, and 6,537 of 8,148 boundary slacks that differ by more than 5 ps
  between flat and hierarchical timing (worst 29.8 ps). Skew is met by 0.3 ps (99.7 ps at SS).
- The fill port takes a line every 8.4 cycles when every line queues a re-predecode (bench run
  admission, 8.446 and 8.071 cycles in its two forms), about 6.5 cycles of fill port for each
  re-predecode where the plan expected two. Reading the re-predecode sequencer in
  `rtl/l1i_store_inv.sv` accounts for most of it: the fill port is held from its QUIET step, which
  waits for fill staging to empty, through the read grant, two cycles of read latency, capture and the
  load into pass control, at least five cycles. This was read, not traced cycle by cycle.
- The late change (two-byte prefix): the change stage puts it into a copy of slice-23's route
  (2,715 cells added, 1,289 removed, 4,830 nets to route), with a free site beside each new cell, but
  the ECO stage's route of it does not close. It held 46 to 75 new markers (shorts on M2 between kept
  wires and the change's nets at old cells' pins), and with the nets around each new marker routed
  again in three more routes, up to 9,322 of the slice's nets, it ended with 80 new markers
  (`runs/l1i_slice_eco.rst`, sections Slice-23-late, its second placement and its rip-up). Since
  routing most of the slice's nets again did not clear them, the cause is taken to be pin access in the
  change's placement, and a placement with more room is the next attempt. So there is no routed slice
  with the change, no sign-off of `l1i_slice_eco` or `l1i_top_eco`, no views after the change and no
  flat timing after it, and release 1.0 is not declared. The change already exceeds the ECO
  configuration's goals for cells added (1,800), cells removed (900) and nets rerouted (3,600).
- `make signoff` has not been run once on a clean checkout of the landing commit.
- The top's own clock skew is 60.6 ps at SS in top-20's sign-off record (76.5 ps in top-18), against
  the plan's share of 60 ps; flat skew across both levels is met.
- `doc/integration.rst` takes the top's outline, placement, pins and grid from the DEF of top-19 (the
  same as top-18's) and the clock arrival with the pin's driver from top-18's sign-off; the rest of
  the top's tables come from top-20.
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
| `make lint` | Verilator's lint of the top and every module below it, with the SRAM and clock-gate models; every warning fails apart from the few waived with their reasons in `flow/lint.vlt` |
| `make sim` | builds the bench with Verilator and runs its twelve runs at `PREFIX_BYTES` 4, 3 and 2 (`tb/run.sh`) |
| `make eco-rtl`, `make eco-sim`, `make eco-rtl-TARGET` | copies `rtl/`, `model/` and `tb/` to `build/eco` with the late change's patches from `eco/`, runs the patched bench, or runs a flow target on the copy |
| `make eco-LEVEL` | the timing ECO stage on the routed database (the final stage reads its result for the levels in `ECO_LEVELS`, `l1i_top` unless given): repair on the extracted parasitics, delay at the top's early clock gates and a buffer copy at a register over the clock slew, legalization of new and resized cells only, and a detailed route of the changed nets, the kept nets that the router cannot keep and the top's clock trunk, judged on the router's markers by round, with up to three rip-ups around markers that stay new (`flow/eco.tcl`, `flow/pin_contacts.tcl`) |
| `make eco2-LEVEL` | a second pass of the ECO stage on its own result, with a buffer beside each slice pin over its slew limit and a second slew repair after setup repair; not read by the final stage, since on top-20 its route ended with two shorts |
| `make eco-change-l1i_slice`, `make eco-change-TARGET` | the late change put into the routed slice of `build/l1i_slice`, written as the route of `build/eco/l1i_slice`, and a flow target on that build (`eco/README.rst`) |
| `make handoff` | the hand-off views of both levels (below) |
| `make model` | builds and checks the two Murphi models (outside CI) |
| `make gds-l1i_slice`, `make abstract-l1i_slice`, `make gds-l1i_top` | the flow: synthesis, floorplan, power grid, scan, placement, clock tree, global route, hold repair in scan shift, detailed route, final views and GDS; each stage keeps a checkpoint in `build/LEVEL/` and runs again only when its inputs' content changes (`make STAGE-LEVEL` stops at a stage) |
| `make picture-LEVEL` | draws the final GDS as `build/LEVEL/final.png` |
| `make signoff` | rebuilds both levels to GDS, runs `signoff` on each and the project's own checks, then the same after the late ECO (`tests/signoff.sh`); hours, outside CI |
| `make eco-change-l1i_slice` | the late change put into a copy of the frozen slice's route, as `build/eco/l1i_slice/route.odb` (`make eco-change-STAGE-l1i_slice` runs the flow's later stages there); on slice-23 the ECO stage's route still ends with new markers, so no routed slice with the change exists yet |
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
