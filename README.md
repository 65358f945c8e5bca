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

**Current databases.** The slice is slice-24 and the top is top-28, laid out from the current RTL
(the top's RTL of 7379192; the slice's RTL is that of Release 1.0). Top-28 is the layout of
7379192's RTL through the swap stage, followed by the shift swap stage, which gives the two buffers
on `core_rst_n`'s path into the core reset synchronizer their slowest threshold variant
(`runs/l1i_top_route.rst`, section Top-28). Both end `SIGNOFF PASS` in the steps of `make signoff` at
b323976: the slice with 29 checks, the top with 30 (setup +5.36 ps at SS, hold +7.25 ps at FF,
removal in scan shift +5.08 ps at FF). The late change's database is full route 17, the changed slice
that `make signoff` builds at b323976; its sign-off is open on 5 M5 spacings at the slice's north pins
and on the ECO's goals (`runs/l1i_slice_eco.rst`, section Full route 17). The section What is closed
and what is open gives every step of that run.

**Release 1.0** is declared by the commit whose message begins "Release 1.0", from the best routed
databases, and the design is **not signed off**. Both frozen levels end `SIGNOFF PASS`, with their
release bars too, but flat timing across the hierarchy, two clock
skew shares and the late change's layout stay open, each after three or more attempts, with its
figure in `signoff/pending` and below. The runs are slice-23, top-22 and slice-23-late full route 7
with the top after it (slice 122.634 x 61.29 µm, top 541.188 x 223.02 µm). None was built by one
`make signoff`: slice-23 at 0959c99 from slice-22's scan database; top-22 is top-18's route
(synthesis at a737000, floorplan to route at 224a817 with slice-23's views) taken through the timing
ECO stage (19926cc, top-20), its second pass (70e9afa, top-21) and the swap stage, final stage and GDS
at 49326ed. The stamps of the top's ECO stage changed after those runs, by a rule that does not act on
those routes, one log line and a procedure that gathers repeated code, so `make` at the landing
commit runs the top's ECO passes again (`runs/l1i_top_route.rst`, sections Top-20 to Top-22).

| level | database | `signoff run --release` | commit |
| --- | --- | --- | --- |
| `l1i_slice` | slice-23 | `SIGNOFF PASS`, 29 checks | d6a4e85 |
| `l1i_top` | top-22 | `SIGNOFF PASS`, 30 checks | b14b9d8 |
| `l1i_slice_eco` | slice-23-late, full route 7 | `SIGNOFF FAIL`, 26 checks pass; routing and LVS (two clock-to-pin shorts, one spacing error), the ECO's goals and the figure record fail | 02c923a |
| `l1i_top_eco` | top-22 with full route 7's views | `SIGNOFF FAIL`, 29 checks pass; only levels (the slice's own run) and the figure record, which has no row for this level yet, fail | 57175ec |

The slice ends **`SIGNOFF PASS`** (slice-23, `--record` at 224a817, 27 checks) and passes its release
bars (29 checks at d6a4e85). The top, with the slice as a hardened block, ends **`SIGNOFF PASS`** on
top-22 (30 checks at b6e697b) and passes its release bars at b14b9d8: setup +3.5 ps at SS and hold
+7.1 ps at FF. The swap stage gave the capture clocks of the two clock gate enables that top-21 missed
slower threshold variants of their own delay buffers, which moves no wire. Flat timing across both
levels (`tests/flat` on top-22) meets insertion (525.6 ps), hold (+32.7 ps at SS, +7.1 ps at FF) and
the fetch address (+155.2 ps), and misses setup by 2.3 ps (the path that hierarchical timing with the
slice's view reads at +3.5 ps), skew (105.4 ps at SS against 100 ps) and the agreement of flat and
hierarchical slack at the slice pins (worst 38.6 ps).

The late change is routed and timed at both levels, and its layout misses in three places. Since
every signal net of the changed slice is routed again, the route marks the signed-off clock wires as
fixed, so that the router takes them as they are and routes around them (full route 6, b14b9d8). On
its own that left a short under a repair buffer, because the router reports no marker between a
fixed wire and a cell's pin. Clock wires over repaired cells are routed again (full route 7), and the
router's own checker now reads the kept wires against the new placement before the route (full
routes 8 to 10). Full route 7 ends its schedule without a router marker and is the late change's
database here. Its sign-off meets slack (setup +8.6 ps at SS, hold +10.0 ps at FF), electrical,
clocks, DRC, IR, frozen outline, pins and cell places, bench (with the line-end cases of the second
review), gate-level runs, coverage and mutants, and fails routing and LVS on two shorts between kept
clock wires and the M2 scan enable pins of new scan flops, and one spacing error. Full route 9, with
the checker's reading, held 117 markers for 18 rounds, ended with 5 between kept clock wires and
stopped on an empty rip-up (now fixed). Full route 10, which keeps the wires that the checker names
without fixing them, ended the same way with 8, two of them shorts between kept clock wires
(`runs/l1i_slice_eco.rst`). Slice-23 has no marker where full route 9's lie.

The kept top with full route 7's views in all eight instances (top-22-late) meets every timing item
of its sign-off (setup +8.7 ps at SS, hold +7.1 ps at FF, no slice pin over its slew
limit), LVS, DRC, routing, IR, its frozen netlist, placement and clock tree (25 of 25) and its goals
of no change. Flat timing after the change reads setup -4.0 ps at SS on a top path from
`fill_line_addr[17]` (-2.3 ps before it), skew 104.9 ps, insertion 526.7 ps and hold +32.7 ps at SS
and +7.1 ps at FF. The top's IR drop stays 0.91% on both rails, and the changed slice's utilization is
55.0% against 53%.

**RTL freeze** was declared at 3eb8466. The closure changed the RTL for reasons from its reports and
review rows: 37ad7c5 (the fixed `act_cross` bits, row C12), 3acd49a (the `fill_beat` select, row C5),
edc6f65 (a hang of the re-predecode queue found by reading it, row C10), 553c602 to 40fbaf0 (the
untracked flags, rows F6 and C9) and a737000 (the fill staging gates' enables, from staging registers
instead of the fill port, top-16). A late change is kept as patches in `eco/` that `make eco-rtl`
applies to a copy, so the RTL in `rtl/` holds no part of the late change.

## Targets and results

Figures come from the runs named in `runs/README.rst`; "commit" is the commit whose files made the run.
Slack is at SS (0.63 V, 100 C) with 5% OCV and 40 ps setup uncertainty unless a row says otherwise.

| target | specification | measured | commit, run | state |
| --- | --- | --- | --- | --- |
| fill throughput (`bench_fill_cycles_per_line`) | at most 2.0 | 2.000 | b323976, top-28 sign-off, bench run `workload` | met |
| fetch latency without contention | at most 5 cycles | 5 | b323976, top-28 sign-off, `tests/targets` | met |
| slice die area (goal) | at most 7,520 µm² | 7,516.2 µm² | b323976, slice-24 sign-off | met |
| slice utilization | 53% on the final layout | 52.8% | 9b5c946, slice-24, `tests/targets` | met |
| slice setup and hold, sign-off | 0 ps or more | +9.3 ps at SS, +10.1 ps at FF | b323976, slice-24 | met |
| slice clock latency and skew inside the slice | at most 190 ps, 30 ps | 188.9 ps, 49.2 ps at SS | b323976, slice-24 | skew open |
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 checks (IR 0.27%, DRC, LVS, 24 of 24 gate-level runs, coverage, mutants, record); the release bars passed on slice-23 (29 checks at d6a4e85) and have not run on slice-24 | b323976, slice-24 | met |
| slice view pins | at most 100 ps of slew at the top | none over at SS, TT or FF | b323976, top-28 sign-off | met |
| top die area (goal) | at most 121,000 µm² | 120,696 µm² | b323976, top-28 sign-off | met |
| top setup, sign-off | 0 ps or more | +5.36 ps at SS | b323976, top-28 | met |
| top hold, sign-off | 0 ps or more | +7.25 ps at FF; removal in scan shift +5.08 ps at FF | b323976, top-28 | met |
| top slew, capacitance and fanout, sign-off | 320 ps, 100 ps at slice inputs | none over | b323976, top-28 | met |
| top clock slew at TT | 60 ps | none over (clocks check, 16 of 16) | b323976, top-28 | met |
| top DRC | no class beyond a stock block's | pass | b323976, top-28 | met |
| top LVS, equivalence, RTL comparison, structure, crossings, constraints, power, grid, exceptions, IR, routing | pass | pass | b323976, top-28 | met |
| top bench, coverage, mutants, gate-level runs | pass | bench 16 of 16, coverage, mutants, gate-level runs 24 of 24 | b323976, top-28 | met |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks, record among them (recorded with `--record` at 9beb970) | b323976, top-28 | met |
| static IR drop | at most 3% in all: 2.5% top, 0.5% slice | top 0.91% on VDD and VSS in `tests/ir` (each slice's current where it draws it), sign-off's ir check passes; slice 0.27% | 9b5c946, top-28 and slice-24 | met |
| clock insertion from the corner pin, flat | at most 595 ps | 522.5 ps at SS, 384.9 ps at FF | 9b5c946, top-28, `tests/flat` | met |
| skew across the hierarchy, flat | at most 100 ps | 76.6 ps at SS, 68.8 ps at FF (`fabric_clk` 4.9 ps) | 9b5c946, top-28, `tests/flat` | met |
| flat timing across both levels | 0 ps or more | setup -2.8 ps at SS (two input paths, TNS -5.1 ps), hold +31.2 ps at SS and +6.1 ps at FF | 9b5c946, top-28, `tests/flat` | setup open |
| fetch address and gather paths, flat | 0 ps or more | address +18.6 ps, gather +366.4 ps at SS | 9b5c946, top-28, `tests/flat` | met |
| flat against hierarchical slack of every slice pin | within 5 ps | 7,284 of 8,146 over at SS, worst 32.9 ps | 9b5c946, top-28, `tests/flat` | open |
| channels between slices | at most 12 µm | 9.99 µm | 9b5c946, top-28, `tests/targets` | met |
| SLVT share | at most 35% of cells | 6.0% slice, 5.4% top | 9b5c946, slice-24 and top-28, `tests/targets` | met |
| four-state reset simulation | no control output unknown | pass | 9b5c946, `tests/xprop/run.sh` | met |
| scan shift through every chain | every chain shifts its length | slice 2 of 2, top 20 of 20 | 9b5c946, slice-24 and top-28, `tests/scan_shift/run.sh` | met |
| late change: slice setup and hold, sign-off | 0 ps or more | +6.8 ps at SS, +8.6 ps at FF | b323976, full route 17, `l1i_slice_eco` sign-off | met |
| late change: slice outline, pins, pin order, ports | kept | kept (frozen check, 4 of 4) | b323976, full route 17 | met |
| late change: unchanged cells keep their places | 0 moved without a resize | -321 (`cells_moved - cells_resized`: 7 moved, 328 resized), within the record | b323976 and 9b5c946, full route 17 | met |
| late change: cells added, removed, nets routed again (goals) | at most 1,800, 900, 3,600 | 2,883, 1,290, 13,074 (the whole slice routed again) | b323976, full route 17 | open |
| late change: slice clock slew at TT | 60 ps | none over | b323976, full route 17 | met |
| late change: slice DRC, LVS and routing | no class beyond a stock block's; pass | DRC and LVS pass; routing finds 5 M5 spacings between VSS straps and the wires of north-edge pins | b323976, full route 17 | open |
| late change: slice IR, bench, gate-level runs, coverage, mutants | pass | pass (bench 15 of 15 with the line-end cases, 24 of 24 gate-level runs) | b323976, full route 17 | met |
| late change: slice sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`, 28 checks pass, record among them; routing (the 5 M5 spacings) and goals open | 9b5c946, full route 17 | open |
| late change: top sign-off with the changed slice | `SIGNOFF PASS` | `SIGNOFF OPEN`, 29 checks pass (setup +5.36 ps at SS, hold +7.25 ps at FF, removal in scan shift +5.08 ps at FF, LVS, DRC, routing, IR, frozen, goals); levels (the slice's run) and record (no row) open | 9b5c946, top-28 with full route 17's views | open |
| late change: flat timing, insertion and skew | as frozen | setup -3.0 ps at SS (the two input paths of the frozen design), hold +31.2 ps at SS and +6.5 ps at FF, insertion 523.5 ps, skew 76.7 ps at SS; 7,281 slice-pin slacks more than 5 ps from hierarchical timing | 46d3b0a, `tests/flat` | setup open |
| late change: static IR drop at the top | at most 2.5% | 0.91% on VDD and VSS (`tests/ir`); sign-off's ir check passes | 46d3b0a, `tests/ir` | met |
| late change: slice utilization | 53% ± 1 on the final layout | 55.0% | 46d3b0a, full route 17, `tests/targets` on `build/eco` | open |
| late change: scan shift and four-state check | every chain shifts; no control output unknown | slice 2 of 2 chains, top 20 of 20; four-state pass | 46d3b0a, full route 17, `tests/scan_shift`, `tests/xprop` on the patched RTL | met |

The slice is far below its first estimate of 22,000 cells at every `PREFIX_BYTES` value (8,231 to
9,254 cells after synthesis, `runs/prefix_bytes.rst`), so the default of 4 comes nearest and nothing is
added to reach it. The planned sizes were corrected after the first synthesis (doc/plan.rst). Every
bench run passes at `PREFIX_BYTES` 2, 3 and 4, but the fill rate is 2.779 cycles per line at 3 and
4.171 at 2 in the run workload.

## What is closed and what is open

After Release 1.0 these are closed at the RTL, the specification and the bench, and all of them are
laid out in top-28, from the RTL of 7379192:
- Four faults of the top, each mended at its cause with a bench run that fails before the mend and
  passes after it: a hang between a store in the sequencer and a line held for re-predecode queue
  space (run `store_queue_full`), slot fields kept by a fill with predecode disabled
  (`predecode_off_fill`), stores that searched the table before taking the carry of the line resolved
  just before them (`store_successor`), and the stale marks of the line before a store into its last
  instruction, design review row L1 (`carried_store`). Random refills with stores found a second hang,
  a queue head waiting for an earlier re-predecode of its own slot, mended in the same RTL. A review of
  the new rules found rows S1 to S7 of `doc/design_review.rst`: stale carries passed on as trusted,
  continuation carries left unpaired and an unbounded store wait are mended with cases added to the
  same runs, and three are wording. The new runs are also called from run `carry`, since sign-off takes
  at most twelve runs. `tb/run.sh` passes 48 of 48 at `PREFIX_BYTES` 4, 3 and 2 and `make eco-sim` 48
  of 48 (7579b24's bench and model with 9476a8e's RTL, Verilator at `-O0`). The landing checks
  (`make ci` in a clean clone with an empty home, 6 threads) pass 7 of 7 at f5baab0 and again at b54bbe8, the top's bench
  16 of 16 with coverage and mutants among them. The top grows from
  71,510 to 74,993 cells after synthesis, most of it for the source slots and the untracked flags'
  extra set ports.
- The specification states when the ready outputs rise after a core reset, a store's hold on the fill
  port, the form of the 8.1 cycles, and thirteen rules that a reader could not settle before.
- The hold repair in scan shift reads the SEQ libraries without the clock gates' enable condition, as
  sign-off does, and leaves the SRAM inputs out of its repair (slice-24, `runs/l1i_slice_route.rst`).
- The final stage reads the constraints again after its extraction, so that the input delays count
  from the mean clock arrival with parasitics (`runs/l1i_top_route.rst`, section Top-26).
- Pass control's request and engine clock gates are enabled by supersets that leave out the OR of
  the slices' 64 stop bits, and a replay's requests are put in at the output (7379192), with
  assertions that the enables are supersets and that the registers hold what a held pass needs. The
  54 runs of `tb/run.sh` pass on a copy that builds the bench at -O0, and an assertion stops run
  `random` seed 1 when the replay term is taken out. Sign-off's lock, design, bench (16 of 16),
  coverage and mutants pass on this RTL (`signoff run signoff/l1i_top.toml --only
  lock,design,bench,mutants,coverage` at 1edb714), with the same six survivors as at 4cf6ffa, and
  the landing checks pass 7 of 7 at 1edb714 (`.ci/run` in a clean clone with an empty home, 3
  threads). On top-28's route the request gate's enables read +8.1 ps or more.
- The changed slice's pending rows name their items, and its chains are 1,163 and 1,169 flops, each
  of which shifts in exactly its length on full route 15's database (7f28c26).
- Two faults of lines written with predecode disabled, mended at 4cf6ffa in the top's RTL, the
  specification (section Special cases, Predecode disabled) and the model: such a line took no passes
  for a continuation carry and passed a false carry out to its successor, and its carry out never
  reached the table, so a store with predecode disabled left the resident next line's marks valid
  (design review row S3). Such a line now takes its carry as any line does, and marks the entry for
  its address plus one stale and that entry's slot untracked. Bench runs `predecode_off_store` and
  `predecode_off_carry` fail on the RTL before the mend (45 of 54 runs of `tb/run.sh` pass there) and
  pass after it (54 of 54 at `PREFIX_BYTES` 4, 2 and 3). Sign-off's lock, design, bench (16 of 16),
  coverage and mutants pass on this RTL (`signoff run signoff/l1i_top.toml --only
  lock,design,bench,mutants,coverage` at 4cf6ffa). Six mutants survive there: `dec_state_q[70]` and
  `dec_valid_q` of a slice, bit 25 of an event counter, a bit of the snapshot's parity capture, pass
  control's `cmd_next_valid` and the queue head's wait term in `rtl/l1i_store_inv.sv`.

- The top laid out from the mended RTL, top-28, is signed off (subsection below). The shift swap
  stage times scan shift from its own extraction after the swap stage, and two threshold swaps on
  `core_rst_n`'s path give the core reset synchronizer's removal in shift +5.08 ps at FF.
- The changed slice repeats from run to run: the change stage removes the old cones' cells in name
  order (b323976), and the changed slice that `make signoff` builds, full route 17, is the one whose
  figures `runs/signoff.csv` holds (`runs/l1i_slice_eco.rst`, section Full route 17).

Closed before Release 1.0: the specification and review table with its rows C1 to C12, the two Murphi models (`make
model`), the reference model, the RTL of both levels, constraints by mode, the flow from synthesis to
GDS at both levels with a stage that repairs hold in scan shift, the slice's views with a slew limit
on every data pin and its port buffers at the pins, the floorplan check, the project's own checks (scan
shift, the four-state check, flat timing with the comparison against the hierarchical slack, the
targets outside sign-off and the IR check with each slice's current where it draws it), the bench with
twelve runs passing at every `PREFIX_BYTES` value (eighteen since the mends above), the hand-off views (`make handoff`; the frozen
slice's set built on slice-23, the top's on top-22 with 48 files, and the sets after the late change
on full route 7 and top-22-late with 22 and 48 files), the timing ECO stage with its
second pass and the swap stage after it with its clock swaps (top-22), and the late change's
specification, patches, sign-off configurations and routed slice (`eco/`,
`signoff/l1i_slice_eco.toml`, `signoff/l1i_top_eco.toml`), whose bench, coverage and mutants pass on
the patched RTL. Of the closure's targets, the slice's sign-off and the top's sign-off (`SIGNOFF
PASS` on slice-23 and top-22, with the release bars of both) are met, and so are the slice's die area and utilization, the
top's die area, flat insertion and hold, the fetch address, channels, the SLVT share, IR in
`tests/ir`, scan shift and every row of `tests/targets` but flat skew (slice-23 and top-22), and
`make lint` passes. The changed slice of full route 7 meets setup, hold, slew, clock slew, DRC, IR,
its frozen outline, pins and cell places, the bench with the line-end cases of the second review of
its specification (rows L2 to L5, all met), the gate-level runs, coverage, mutants, scan shift and the
four-state check. The kept top with the changed slice meets every timing item, LVS, DRC and routing of its
sign-off, and its IR drop after the change is 0.91%.

### `make signoff` at b323976

The steps of `tests/signoff.sh` ran at b323976, and from the own checks of the frozen design on at
9b5c946, which adds only the changed slice's recorded figures to `runs/signoff.csv`. They were started
by hand in two streams, each step once its inputs were built, instead of in one sequence, and the
sign-off runs took 4 to 6 jobs. The layouts were not rebuilt from an empty build: make found slice-24
and top-28, made from empty builds with the files of 9beb970 (the slice at 8 threads, the top at 12),
current, and ran again only the top's shift swap, final and GDS stages, whose script gained a comment
at b323976. They gave the same two swaps and the same final figures. A whole run from an empty build
at one commit, in which the top's layout alone takes four hours at 12 threads, has not been made.

| step | result | commit |
| --- | --- | --- |
| layout-slice | nothing to rebuild | b323976 |
| layout-top | shift swap, final and GDS stages again: the same 2 swaps, final setup +6.12 ps, hold +8.87 ps | b323976 |
| signoff-slice | `SIGNOFF PASS`, 29 checks | b323976 |
| signoff-top | `SIGNOFF PASS`, 30 checks | b323976 |
| flat-timing | fails on setup (-2.8 ps at SS) and on the comparison with hierarchical timing, row `flat_timing` | 9b5c946 |
| ir-top | passes, 0.91% on VDD and VSS | 9b5c946 |
| scan-shift-slice, scan-shift-top | pass, 2 of 2 and 20 of 20 chains | 9b5c946 |
| four-state | passes | 9b5c946 |
| targets | passes, 26 of 26 | 9b5c946 |
| eco-copies, eco-slice, eco-top | full route 17 (final setup +6.33 ps, hold +8.14 ps) and the kept top with its GDS | b323976 |
| signoff-slice-eco | with `--record` at b323976, the run whose folder the top's levels check reads: `SIGNOFF OPEN`, 27 checks pass; as `make signoff` runs it, on its own folder: `SIGNOFF OPEN`, 28 checks pass, record among them (-321 against the recorded -321); routing (the 5 M5 spacings) and goals open | b323976, 9b5c946 |
| signoff-top-eco | `SIGNOFF OPEN`, 29 checks pass; levels (the slice's run is open) and record (no row) open | 9b5c946 |
| flat-timing-eco | fails on setup (-3.0 ps at SS, the same two input paths) and on the comparison with hierarchical timing, row `late_change_eco` | 46d3b0a |
| ir-top-eco | passes, 0.91% | 46d3b0a |
| scan-shift-slice-eco, scan-shift-top-eco | pass, 2 of 2 and 20 of 20 chains | 46d3b0a |
| four-state-eco | passes | 46d3b0a |
| targets-eco | 25 of 26: the changed slice's utilization, 55.0% against 53% ± 1, row `late_change_eco` | 46d3b0a |

Every step that fails or stays open does so only on items that `signoff/pending` lists. The changed
slice's record check, which failed at 068e6dd (-337 against the -314 of full route 7), passes on full
route 17. The own checks of the late change ran at 46d3b0a, which adds only run records and pending
rows. Each step's commit is the commit checked out when it started.

Open (each in `signoff/pending` with its figure and cause):
- Slice: its clock skew (49.2 ps against a 30 ps share).
- Flat timing: on top-28 with slice-24 it misses setup by 2.8 ps at SS on two input paths of the
  top (from `fill_data[133]` and `inv_slot[8]`), where the top's sign-off reads +5.36 ps on the first.
  An input's delay counts from the register at the mean clock arrival, and flat timing takes that
  mean over the slices' registers too (486.8 ps against 478.6 ps at SS), so each `core_clk` input
  path reads about 8 ps less. Hold, insertion and skew meet their targets. 7,284 of 8,146 slice-pin
  slacks differ by more than 5 ps between flat and hierarchical timing at SS (worst 32.9 ps at
  `u_slice7/rst_n`).
- The top's own clock skew is 65.1 ps at SS in top-28's sign-off, against the plan's share of 60 ps.
- The fill port takes a line every 8.4 cycles when every line queues a re-predecode (bench run
  admission, 8.446 and 8.071 cycles in its two forms), about 6.5 cycles of fill port for each
  re-predecode against the one line slot that it takes. Reading the re-predecode sequencer in
  `rtl/l1i_store_inv.sv` accounts for most of it: the fill port is held from its QUIET step, which
  waits for fill staging to empty, through the read grant, two cycles of read latency, capture and the
  load into pass control, at least five cycles. This was read, not traced cycle by cycle.
- The late change (full route 17) routes every signal net of the changed slice again beside the 231
  kept clock nets, which it holds unchanged, because three incremental routes of the change ended with
  new markers. It misses the ECO's goals for cells added (2,883 against 1,800), removed (1,290
  against 900) and nets routed again (13,074 against 3,600). Its sign-off as `make signoff` runs it
  passes 28 checks, slack (setup +6.8 ps, hold +8.6 ps), DRC, LVS, frozen and record among them, and
  fails routing on 5 M5
  spacings between VSS straps and the wires of the north-edge pins `scan_out[1]` and
  `dec_state[23]`, `[59]`, `[95]` and `[131]`, which slice-24's own route does not have: the change's
  route reaches those pins from the M4 track below them, beside the strap's end, and no rip-up or
  later route of those nets moved it (`runs/l1i_slice_eco.rst`, sections Full route 16 and 17).
- The kept top with full route 17's views (top-28's database unchanged, its GDS with the changed
  slice's) passes 29 checks of its sign-off and is open on levels, since the slice's run is open, and
  on its record, which has no row. After the change, flat timing misses setup by 3.0 ps at SS on the
  same two input paths as before it and 7,281 slice-pin slacks differ by more than 5 ps from
  hierarchical timing, and the changed slice's utilization is 55.0% against 53% ± 1, because the
  change adds its cells inside the kept outline.
- `make signoff` has not been run from an empty build at one commit (subsection above).
- The hand-off views and `doc/integration.rst` come from Release 1.0's top-22 and have not been
  written from top-28.
- `tb/run.sh` as committed builds the bench at Verilator's default -Os, and on this machine its first
  build was still compiling one generated 37 MB C++ file after 3 hours 41 minutes. The same runs built
  at -O0 take minutes.
- Found by reading the RTL and not mended: no push is held for the slot of a queued re-predecode
  between its read and its load, so a carry change in that window can queue the slot a second time,
  against the queue rule of the interface specification. The cost is one extra re-predecode.
- `ahb_hreadyout` and `ahb_hresp` reset on `fabric_clk` and are unknown until its first edge in reset.
- Mutant survivors that no test at the ports can reach, as analysed from the bench (earlier record):
  a REX.W bit of a start state that a prefix always replaces, bit 25 of an event counter, the slot
  bits of a parity error capture with no way to inject an error, two values that only an assertion
  inside the design observes, and the escape and SIB phases of a carried start state in the slice.
  The draw on the mended RTL (the CI run at f5baab0) adds one: the term of a queue head's wait for a
  fill or store of its slot in flight (`rtl/l1i_store_inv.sv`, line 167) stuck at 0. Fills and stores
  drop the slot's entries and no entry is pushed while one is in flight, so the term is never true,
  which the assertion beside it checks in every bench run. It has no test that can kill it.

## Using the repository

Tools: Yosys with `read_slang`, OpenROAD, Verilator, the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`, default `/opt/orfs/flow`), and the sign-off command `signoff`, which the project needs:
only `SIGNOFF PASS` from it is signed off. `make model` needs the Debian package `rumur`.

| command | what it does |
| --- | --- |
| `make lint` | Verilator's lint of the top and every module below it, with the SRAM and clock-gate models; every warning fails apart from the few waived with their reasons in `flow/lint.vlt` |
| `make sim` | builds the bench with Verilator and runs its sixteen runs at `PREFIX_BYTES` 4, 3 and 2 (`tb/run.sh`) |
| `make eco-rtl`, `make eco-sim`, `make eco-rtl-TARGET` | copies `rtl/`, `model/` and `tb/` to `build/eco` with the late change's patches from `eco/`, runs the patched bench, or runs a flow target on the copy |
| `make eco-LEVEL` | the timing ECO stage on the routed database (the final stage reads its result through the swap stage for the levels in `ECO_LEVELS`, `l1i_top` unless given): repair on the extracted parasitics, delay at the top's early clock gates and a buffer copy at a register over the clock slew, legalization of new and resized cells only, and a detailed route of the changed nets, the kept nets that the router cannot keep and the top's clock trunk, judged on the router's markers by round, with up to three rip-ups around markers that stay new (`flow/eco.tcl`, `flow/pin_contacts.tcl`) |
| `make eco2-LEVEL` | a second pass of the ECO stage on its own result, with a buffer beside each slice pin over its slew limit and a second slew repair after setup repair, for the levels in `ECO2_LEVELS` (`l1i_top`) |
| `make eco3-LEVEL` | a third pass on the second pass's result, for the levels in `ECO3_LEVELS` (`l1i_top`); the swap stage then reads it |
| `make swap-LEVEL` | threshold swaps on the last ECO pass's route, which change no wire: faster cells on setup paths where hold keeps its margin, slower clock buffers with a single load on the clock paths of endpoints that still fail, a faster driver for a pin over its slew limit, slower cells on hold paths where setup keeps its margin, and, with `SWAP_PORT_REFERENCE` and `SWAP_PORT_CONTEXT`, outputs held to a reference level's arrivals (`flow/eco_swap.tcl`) |
| `make shift_swap-LEVEL` | threshold swaps on the swap stage's result for scan shift hold and removal, timed in shift mode from the stage's own extraction at SS and FF: slower cells on a shift hold or removal path under the hold margin, then, in a session of its own for the functional mode, the old variant back where a swapped cell's setup falls under the setup margin; the stage fails if the worst functional setup falls under the margin or a shift hold or removal path misses (`flow/shift_swap.tcl`); the final stage reads it for the levels in `ECO_LEVELS` |
| `make eco-change-l1i_slice`, `make eco-change-TARGET` | the late change put into the routed slice of `build/l1i_slice` (`change.odb`), its logic repaired on a global route and every signal net routed again beside the kept clock wires, held as special wiring during the detailed route, as the route of `build/eco/l1i_slice`, and a flow target on that build, where the swap stage reads the route directly and holds the outputs to slice-23's arrivals within the kept top's hold slack (`eco/README.rst`) |
| `make handoff` | the hand-off views of both levels (below) |
| `make model` | builds and checks the two Murphi models (outside CI) |
| `make gds-l1i_slice`, `make abstract-l1i_slice`, `make gds-l1i_top` | the flow: synthesis, floorplan, power grid, scan, placement, clock tree, global route, hold repair in scan shift, detailed route, final views and GDS; each stage keeps a checkpoint in `build/LEVEL/` and runs again only when its inputs' content changes (`make STAGE-LEVEL` stops at a stage) |
| `make picture-LEVEL` | draws the final GDS as `build/LEVEL/final.png` |
| `make signoff` | rebuilds both levels to GDS, runs `signoff` on each and the project's own checks, then the same after the late ECO, the ECO in a second stream beside the top's layout and sign-off (`tests/signoff.sh`; THREADS for the layouts, SIDE_THREADS for the second stream during the top's layout, SIGNOFF_JOBS); hours, outside CI |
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
