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

![Routed top l1i_top with its eight slices (M1 blue, M2 red, M3 green, M4 orange, M5 purple, M6 teal, M7 brown; the spine runs along the middle), run top-21](runs/l1i_top21_final.png)

The specification is in `doc/`: the design plan (`doc/plan.rst`), the interface specification
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the project's own checks
(`doc/verification_checks.rst`) and the integration notes (`doc/integration.rst`).

The design is **not signed off**, and release 1.0 is **not declared**: the top misses setup by 7.9 ps
and the late change's databases do not pass their sign-off. The latest runs are slice-23, top-21 and
slice-23-late with the top after it (slice 122.634 x 61.29 µm, top 541.188 x 223.02 µm). None was
built by one `make signoff`: slice-23 at 0959c99 from slice-22's scan database; top-21 is top-18's
route (synthesis at a737000, floorplan to route at 224a817 with slice-23's views) taken through the
timing ECO stage (19926cc, top-20), its second pass (70e9afa) and the swap stage, final stage and GDS
(b6c2f66). The stamps of the ECO stage, the swap stage and the late change's full route changed
after those runs, by a rule that does not act on those routes, one log line and two procedures that
gather repeated code (the swap stage, rerun on the changed slice's route after that change, made the
same 35 swaps), so `make` at the landing commit runs those stages again (`runs/l1i_top_route.rst`,
sections Top-20 and Top-21).

The slice ends **`SIGNOFF PASS`** (slice-23, `--record` at 224a817, 27 checks) and passes the release
bars again at d6a4e85 (`signoff run --release`, `SIGNOFF PASS`, 29 checks). The top, with the slice as a
hardened block, ends **`SIGNOFF FAIL`** on top-21 (`--record`, started at b6c2f66), with 27 checks passing, slack open and electrical failing.
Setup misses by 7.9 ps at SS on 4 endpoints (-19.7 ps in all), all on the gate enable of one copy of
the resolver's clock gate behind an OR tree whose cells are all SLVT already. Hold is met at FF, and
for the first time every slew, capacitance and fanout limit holds, slice pins included; the electrical
check failed only on its pending row, which had nothing left to cover and is removed. Flat timing
across both levels (`tests/flat` on top-21's extraction) meets insertion (525.6 ps), hold (+34.1 ps at
SS, +8.9 ps at FF) and the fetch address (+155.3 ps), and misses setup (-19.9 ps at SS), the agreement
of flat and hierarchical slack at the slice pins (worst 38.6 ps) and now skew: 105.3 ps at SS against
100 ps, where top-20 had 99.7 ps. The second pass's route routed the clock trunk and 55 clock nets
again, and the top's own skew rose from 60.6 to 66.7 ps. `tests/targets` passes 26 of 26 on top-20 and was not run on top-21.
Every miss stands in `signoff/pending` with its figure and cause.

The late change is routed: the change stage puts it into a copy of slice-23's route, the whole slice is
routed again after two rounds of repair on its global route, and the swap stage finishes it (setup
+11.0 ps, hold +10.1 ps at sign-off). `l1i_slice_eco` ends **`SIGNOFF FAIL`** with 27 checks passing:
the clock slew at TT reaches 90.0 ps at five clock pins against 60 ps, and the ECO's own goals fail,
since the change adds 3,003 cells and removes 1,304 and the full route routes 12,857 nets again
(goals 1,800, 900 and 3,600). The top's database with the changed slice's views, `l1i_top_eco`, has no
verdict: its whole run was killed by the kernel for memory (three sign-off runs, `tests/flat` and a CI
dry run were going at once) after 16 checks had passed, among them the frozen check (25 of 25), bench,
gate-level runs, coverage and mutants. A run of its timing and LVS alone (`--only
slack,electrical,corners,clocks,levels,goals,lvs`, stopped by hand before its clocks, levels and goals
checks ended) reads setup -92.2 ps at
SS on 1,238 endpoints (worst `u_slice3/res_done[1]` into the same clock gate enable), four slice input
pins over 100 ps of slew (`u_slice7/dec_window[107]` at 138.6 ps, the window bit that the change now
reads), hold met and LVS passing. The changed slice meets its own port budgets, so the top's slack
rested on the frozen slice being faster than its budget. Flat timing after the change was not run.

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
| slice view pins | at most 100 ps of slew at the top | none over at SS, TT or FF (top-20 had slice inputs up to 117.5 ps at SS) | b6c2f66, top-21 sign-off | met |
| top die area (goal) | at most 121,000 µm² | 120,696 µm² | b6c2f66, top-21 (outline of top-18) | met |
| top setup, sign-off | 0 ps or more | -7.9 ps at SS on 4 endpoints, -19.7 ps in all (-21.3 ps on 51 in top-20, -16.3 ps on 13 in top-19, -34.6 ps on 148 in top-18) | b6c2f66, top-21 | open |
| top hold, sign-off | 0 ps or more | +8.9 ps at FF (+2.3 ps in top-20, -6.5 ps in top-18) | b6c2f66, top-21 | met |
| top slew, capacitance and fanout, sign-off | 320 ps, 100 ps at slice inputs | none over (27 pins over at SS in top-20, 41 in top-19, 35 in top-18) | b6c2f66, top-21 | met |
| top clock slew at TT | 60 ps | pass (63.1 ps at one clock pin in top-19, now behind its own copy of the clock buffer) | b6c2f66, top-21 | met |
| top DRC | no class beyond a stock block's | pass (4 markers of M4.S.2 in top-19) | b6c2f66, top-21 | met |
| top LVS, equivalence, RTL comparison, structure, crossings, constraints, power, grid, exceptions, IR, routing | pass | pass (routing failed at 20 places in top-19) | b6c2f66, top-21 | met |
| top bench, coverage, mutants, gate-level runs | pass | bench 16 of 16, coverage, mutants and 24 of 24 gate-level runs pass | b6c2f66, top-21 | met |
| static IR drop | at most 3% in all: 2.5% top, 0.5% slice | top 0.91% and 0.91% in `tests/ir` (each slice's current where it draws it, top-20; not run on top-21), sign-off's ir check passes on top-21; slice 0.27% | 4a781c5, top-20; b6c2f66, top-21; 224a817, slice-23 | met |
| clock insertion from the corner pin, flat | at most 595 ps | 525.6 ps at SS, 370.7 ps at FF | b6c2f66, top-21, `tests/flat` | met |
| skew across the hierarchy, flat | at most 100 ps | 105.3 ps at SS, 74.3 ps at FF (fabric_clk 5.7 ps); 99.7 ps at SS in top-20 | b6c2f66, top-21, `tests/flat` | open |
| flat timing across both levels | 0 ps or more | setup -19.9 ps at SS (-23.0 ps in top-20); hold +34.1 ps at SS, +8.9 ps at FF | b6c2f66, top-21, `tests/flat` | setup open |
| fetch address and gather paths, flat | 0 ps or more | address +155.3 ps, gather +411.1 ps | b6c2f66, top-21, `tests/flat` | met |
| flat against hierarchical slack of every slice pin | within 5 ps | 6,600 of 8,148 over at SS, worst 38.6 ps | b6c2f66, top-21, `tests/flat` | open |
| channels between slices | at most 12 µm | 9.99 µm | 4a781c5, top-20, `tests/targets` | met |
| SLVT share | at most 35% of cells | 6.0% slice (slice-23), 5.6% top (top-20) | 4a781c5, `tests/targets` | met |
| four-state reset simulation | no control output unknown | pass | a737000, `tests/xprop/run.sh` | met |
| scan shift through every chain | every chain shifts its length | slice 2 of 2 (slice-23, d6a4e85), top 20 of 20 (top-20, 19926cc) | `tests/scan_shift/run.sh` | met |
| late change: slice setup and hold, sign-off | 0 ps or more | +11.0 ps at SS, +10.1 ps at FF | b6c2f66, slice-23-late full route 3, `l1i_slice_eco` sign-off | met |
| late change: slice outline, pins, pin order, ports | kept | kept (frozen check, 4 of 4) | b6c2f66, `l1i_slice_eco` sign-off | met |
| late change: unchanged cells keep their places | 0 moved without a resize | -90 (`cells_moved - cells_resized`) | b6c2f66, `l1i_slice_eco` sign-off | met |
| late change: cells added, removed, nets routed again (goals) | at most 1,800, 900, 3,600 | 3,003, 1,304, 12,857 (the whole slice routed again) | b6c2f66, `l1i_slice_eco` sign-off | open |
| late change: slice clock slew at TT | 60 ps | 90.0 ps at `dec_source_q[5]`, 5 pins over | b6c2f66, `l1i_slice_eco` sign-off | open |
| late change: slice sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL`, 27 checks pass (DRC, LVS, IR, routing, slack, electrical, bench, 24 gate-level runs, coverage, mutants); clocks and goals fail | b6c2f66, `l1i_slice_eco` with `--record` | open |
| late change: top sign-off with the changed slice | `SIGNOFF PASS` | no verdict (whole run killed for memory after 16 checks passed); timing alone: setup -92.2 ps at SS on 1,238 endpoints, 4 slice inputs over 100 ps of slew (138.6 ps), hold and LVS pass | b6c2f66, `l1i_top_eco`, `--only` run | open |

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
slice's set built on slice-23, the top's on top-20 with 48 files), the timing ECO stage with its
second pass and the swap stage after it (top-21), and the late change's specification, patches,
sign-off configurations and routed slice (`eco/`, `signoff/l1i_slice_eco.toml`,
`signoff/l1i_top_eco.toml`), whose bench, coverage and mutants pass on the patched RTL. Of the
closure's targets, the slice's die area, utilization and sign-off (`--release` too), the top's die
area, hold, slew, capacitance and fanout (slice pins included), DRC, routing, clock slew, LVS, IR,
flat insertion and hold, the fetch address, channels, the SLVT share, scan shift and every row of
`tests/targets` are met (slice-23, top-21, and top-20 for `tests/targets`, `tests/ir` and scan shift),
and `make lint` passes. The changed slice meets setup, hold, slew, DRC, LVS, IR and its frozen outline,
pins and cell places.

Open (each in `signoff/pending` with its figure and cause):
- Slice: its clock skew (49.2 ps against a 30 ps share).
- Top (top-21): setup -7.9 ps at SS on 4 endpoints, the gate enable of `u_r0_gate.u_icg_copy0` from
  `u_slice3/res_done[5]` through an OR tree whose 24 cells are all SLVT. Every route of the ECO stage
  moves timing on its own (the second pass's route took +5.35 ps to -22.92 ps), because it routes
  again about 2,000 kept nets whose wire runs along a pin, every kept net over a changed cell and the
  clock trunk, whatever the pass changed; the threshold swaps that change no wire recovered 15 ps.
  Sizing the last gate needs a route. Limiting the kept nets that a pass routes again to those near its
  changes is the next attempt; it has not been made.
- Flat (top-21): setup -19.9 ps at SS, skew 105.3 ps at SS against 100 ps (99.7 ps on top-20, before
  the second pass routed the clock trunk again), and 6,600 of 8,148 boundary slacks that differ by
  more than 5 ps between flat and hierarchical timing (worst 38.6 ps).
- The top's own clock skew is 66.7 ps at SS in top-21's sign-off (60.6 ps in top-20), against the
  plan's share of 60 ps.
- The fill port takes a line every 8.4 cycles when every line queues a re-predecode (bench run
  admission, 8.446 and 8.071 cycles in its two forms), about 6.5 cycles of fill port for each
  re-predecode where the plan expected two. Reading the re-predecode sequencer in
  `rtl/l1i_store_inv.sv` accounts for most of it: the fill port is held from its QUIET step, which
  waits for fill staging to empty, through the read grant, two cycles of read latency, capture and the
  load into pass control, at least five cycles. This was read, not traced cycle by cycle.
- The late change: the incremental route of the change beside the kept wires never finished (three
  attempts, `runs/l1i_slice_eco.rst`), so the changed slice is routed again in full, which misses the
  ECO's goals for cells added (3,003 against 1,800), removed (1,304 against 900) and nets routed again
  (12,857 against 3,600), and its clock slew at TT reaches 90.0 ps at five pins against 60 ps. The
  timing ECO stage's incremental route did not close on the fully routed slice either (17 new markers),
  so the swap stage alone finishes it. `l1i_top_eco` (top-21 with the changed slice's views) misses setup by 92.2 ps at SS on 1,238 endpoints and slew at four slice inputs (worst 138.6 ps at `u_slice7/dec_window[107]`, the bit that the change now reads), in a run of its timing and LVS alone; its whole sign-off was killed for memory and not run again. Flat timing, IR, scan shift,
  the four-state check and the targets after the change were not run, and neither were the hand-off
  views after it, so release 1.0 is not declared.
- `make signoff` has not been run once on a clean checkout of the landing commit.
- `doc/integration.rst` takes the top's outline, placement, pins and grid from the DEF of top-19 (the
  same as top-18's) and the clock arrival with the pin's driver from top-18's sign-off; the rest of
  the top's tables come from top-20, whose hand-off set was not rebuilt for top-21.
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
| `make eco-LEVEL` | the timing ECO stage on the routed database (the final stage reads its result through the swap stage for the levels in `ECO_LEVELS`, `l1i_top` unless given): repair on the extracted parasitics, delay at the top's early clock gates and a buffer copy at a register over the clock slew, legalization of new and resized cells only, and a detailed route of the changed nets, the kept nets that the router cannot keep and the top's clock trunk, judged on the router's markers by round, with up to three rip-ups around markers that stay new (`flow/eco.tcl`, `flow/pin_contacts.tcl`) |
| `make eco2-LEVEL` | a second pass of the ECO stage on its own result, with a buffer beside each slice pin over its slew limit and a second slew repair after setup repair, for the levels in `ECO2_LEVELS` (`l1i_top`) |
| `make swap-LEVEL` | threshold swaps on the last ECO pass's route, which change no wire: a faster driver for a pin over its slew limit, slower cells on hold paths where setup keeps its margin, faster cells on setup paths where hold keeps its margin (`flow/eco_swap.tcl`); the final stage reads it for the levels in `ECO_LEVELS` |
| `make eco-change-l1i_slice`, `make eco-change-TARGET` | the late change put into the routed slice of `build/l1i_slice` (`change.odb`), its logic repaired on a global route and the whole slice routed again as the route of `build/eco/l1i_slice`, and a flow target on that build, where the swap stage reads the route directly (`eco/README.rst`) |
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
