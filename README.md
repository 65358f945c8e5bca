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

![Routed top l1i_top with its eight slices (M1 blue, M2 red, M3 green, M4 orange, M5 purple, M6 teal, M7 brown; the spine runs along the middle), run top-28](runs/l1i_top28_final.png)

The specification is in `doc/`: the design plan (`doc/plan.rst`), the interface specification
(`doc/interface.rst`), the review table (`doc/design_review.rst`), the project's own checks
(`doc/verification_checks.rst`) and the integration notes (`doc/integration.rst`).

**Status.** The design is not signed off. `make signoff` at 1506210, from a clean checkout with an
empty build, rebuilt the slice (slice-24), the top (top-28) and the late change's slice (full route 17),
each the same as its earlier build, and passed 17 of its 22 steps (section `make signoff` at
1506210). Slice-24 and top-28 end `SIGNOFF PASS`. The top meets setup by +5.36 ps at SS, hold by
+7.25 ps at FF and removal in scan shift by +5.08 ps at FF. Flat timing across both levels misses
setup by 2.8 ps on two input paths of the top. After the late change the changed slice and the kept
top are `SIGNOFF OPEN`, and flat timing and the changed slice's utilization miss. Every step that
fails or stays open does so only on rows of `signoff/pending`, each with its figure and cause.

Top-28 is the layout of the top's RTL of 7379192 through the swap stage, followed by the shift swap
stage, which gives the two buffers on `core_rst_n`'s path into the core reset synchronizer their
slowest threshold variant (`runs/l1i_top_route.rst`, section Top-28). The slice's RTL is that of
Release 1.0. Full route 17 is the late change put into slice-24's route with every signal net routed
again (`runs/l1i_slice_eco.rst`, section Full route 17).

**Release 1.0** (516fe28) was declared from the best routed databases of the RTL before 38637aa and
is not signed off. Its runs were slice-23, top-22 and the late change's full route 7, with these
verdicts:

| level | database | `signoff run --release` | commit |
| --- | --- | --- | --- |
| `l1i_slice` | slice-23 | `SIGNOFF PASS`, 29 checks | d6a4e85 |
| `l1i_top` | top-22 | `SIGNOFF PASS`, 30 checks | b14b9d8 |
| `l1i_slice_eco` | slice-23-late, full route 7 | `SIGNOFF FAIL`, 26 checks pass; routing and LVS (two clock-to-pin shorts, one spacing error), the ECO's goals and the figure record fail | 02c923a |
| `l1i_top_eco` | top-22 with full route 7's views | `SIGNOFF FAIL`, 29 checks pass; only levels (the slice's own run) and the figure record, which had no row for this level, fail | 57175ec |

**RTL freeze** was declared at 3eb8466. The RTL changes after it are listed under What is closed. A
late change is kept as patches in `eco/` that `make eco-rtl` applies to a copy, so the RTL in `rtl/`
holds no part of the late change.

## Targets and results

Every figure comes from `make signoff` at 1506210 (section `make signoff` at 1506210 below).
Slack is at SS (0.63 V, 100 C) with 5% OCV and 40 ps setup uncertainty unless a row says otherwise.

| target | specification | measured | commit, run | state |
| --- | --- | --- | --- | --- |
| fill throughput (`bench_fill_cycles_per_line`) | at most 2.0 | 2.000 | 1506210, top-28 sign-off, bench run `workload` | met |
| fetch latency without contention | at most 5 cycles | 5 | 1506210, top-28 sign-off, `tests/targets` | met |
| slice die area (goal) | at most 7,520 µm² | 7,516.2 µm² | 1506210, slice-24 sign-off | met |
| slice utilization | 53% on the final layout | 52.8% | 1506210, slice-24, `tests/targets` | met |
| slice setup and hold, sign-off | 0 ps or more | +9.3 ps at SS, +10.1 ps at FF | 1506210, slice-24 | met |
| slice clock latency and skew inside the slice | at most 190 ps, 30 ps | 188.9 ps, 49.2 ps at SS | 1506210, slice-24 | skew open |
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 28 checks (IR 0.27%, DRC, LVS, 24 of 24 gate-level runs, coverage, mutants, record; the lock check did not apply in the run's folder); the release bars passed on slice-23 (29 checks at d6a4e85) and have not run on slice-24 | 1506210, slice-24 | met |
| slice view pins | at most 100 ps of slew at the top | none over at SS, TT or FF | 1506210, top-28 sign-off | met |
| top die area (goal) | at most 121,000 µm² | 120,696 µm² | 1506210, top-28 sign-off | met |
| top setup, sign-off | 0 ps or more | +5.36 ps at SS | 1506210, top-28 | met |
| top hold, sign-off | 0 ps or more | +7.25 ps at FF; removal in scan shift +5.08 ps at FF | 1506210, top-28 | met |
| top slew, capacitance and fanout, sign-off | 320 ps, 100 ps at slice inputs | none over | 1506210, top-28 | met |
| top clock slew at TT | 60 ps | none over (clocks check, 16 of 16) | 1506210, top-28 | met |
| top DRC | no class beyond a stock block's | pass | 1506210, top-28 | met |
| top LVS, equivalence, RTL comparison, structure, crossings, constraints, power, grid, exceptions, IR, routing | pass | pass | 1506210, top-28 | met |
| top bench, coverage, mutants, gate-level runs | pass | bench 16 of 16, coverage, mutants, gate-level runs 24 of 24 | 1506210, top-28 | met |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks, record among them (recorded with `--record` at 9beb970) | 1506210, top-28 | met |
| static IR drop | at most 3% in all: 2.5% top, 0.5% slice | top 0.91% on VDD and VSS in `tests/ir` (each slice's current where it draws it), sign-off's ir check passes; slice 0.27% | 1506210, top-28 and slice-24 | met |
| clock insertion from the corner pin, flat | at most 595 ps | 522.5 ps at SS, 384.9 ps at FF | 1506210, top-28, `tests/flat` | met |
| skew across the hierarchy, flat | at most 100 ps | 76.6 ps at SS, 68.8 ps at FF (`fabric_clk` 4.9 ps) | 1506210, top-28, `tests/flat` | met |
| flat timing across both levels | 0 ps or more | setup -2.8 ps at SS (two input paths, TNS -5.1 ps), hold +31.2 ps at SS and +6.1 ps at FF | 1506210, top-28, `tests/flat` | setup open |
| fetch address and gather paths, flat | 0 ps or more | address +18.6 ps, gather +366.4 ps at SS | 1506210, top-28, `tests/flat` | met |
| flat against hierarchical slack of every slice pin | within 5 ps | 7,284 of 8,146 over at SS, worst 32.9 ps | 1506210, top-28, `tests/flat` | open |
| channels between slices | at most 12 µm | 9.99 µm | 1506210, top-28, `tests/targets` | met |
| SLVT share | at most 35% of cells | 6.0% slice, 5.4% top | 1506210, slice-24 and top-28, `tests/targets` | met |
| four-state reset simulation | no control output unknown | pass | 1506210, `tests/xprop/run.sh` | met |
| scan shift through every chain | every chain shifts its length | slice 2 of 2, top 20 of 20 | 1506210, slice-24 and top-28, `tests/scan_shift/run.sh` | met |
| late change: slice setup and hold, sign-off | 0 ps or more | +6.8 ps at SS, +8.6 ps at FF | 1506210, full route 17, `l1i_slice_eco` sign-off | met |
| late change: slice outline, pins, pin order, ports | kept | kept (frozen check, 4 of 4) | 1506210, full route 17 | met |
| late change: unchanged cells keep their places | 0 moved without a resize | -321 (`cells_moved - cells_resized`: 7 moved, 328 resized), within the record | 1506210, full route 17 | met |
| late change: cells added, removed, nets routed again (goals) | at most 1,800, 900, 3,600 | 2,883, 1,290, 13,074 (the whole slice routed again) | 1506210, full route 17 | open |
| late change: slice clock slew at TT | 60 ps | none over | 1506210, full route 17 | met |
| late change: slice DRC, LVS and routing | no class beyond a stock block's; pass | DRC and LVS pass; routing finds 5 M5 spacings between VSS straps and the wires of north-edge pins | 1506210, full route 17 | open |
| late change: slice IR, bench, gate-level runs, coverage, mutants | pass | pass (bench 15 of 15 with the line-end cases, 24 of 24 gate-level runs) | 1506210, full route 17 | met |
| late change: slice sign-off | `SIGNOFF PASS` | `SIGNOFF OPEN`, 28 checks pass, record among them; routing (the 5 M5 spacings) and goals open | 1506210, full route 17 | open |
| late change: top sign-off with the changed slice | `SIGNOFF PASS` | `SIGNOFF OPEN`, 29 checks pass (setup +5.36 ps at SS, hold +7.25 ps at FF, removal in scan shift +5.08 ps at FF, LVS, DRC, routing, IR, frozen, goals); levels (the slice's run) and record (no row) open | 1506210, top-28 with full route 17's views | open |
| late change: flat timing, insertion and skew | as frozen | setup -3.0 ps at SS (the two input paths of the frozen design), hold +31.2 ps at SS and +6.5 ps at FF, insertion 523.5 ps, skew 76.7 ps at SS; 7,281 slice-pin slacks more than 5 ps from hierarchical timing | 1506210, `tests/flat` | setup open |
| late change: static IR drop at the top | at most 2.5% | 0.91% on VDD and VSS (`tests/ir`); sign-off's ir check passes | 1506210, `tests/ir` | met |
| late change: slice utilization | 53% ± 1 on the final layout | 55.0% | 1506210, full route 17, `tests/targets` on `build/eco` | open |
| late change: scan shift and four-state check | every chain shifts; no control output unknown | slice 2 of 2 chains, top 20 of 20; four-state pass | 1506210, full route 17, `tests/scan_shift`, `tests/xprop` on the patched RTL | met |

The slice is far below its first estimate of 22,000 cells at every `PREFIX_BYTES` value (8,231 to
9,254 cells after synthesis, `runs/prefix_bytes.rst`), so the default of 4 comes nearest and nothing is
added to reach it. The planned sizes were corrected after the first synthesis (doc/plan.rst). Every
bench run passes at `PREFIX_BYTES` 2, 3 and 4, but the fill rate is 2.779 cycles per line at 3 and
4.171 at 2 in the run workload.

### `make signoff` at 1506210

`THREADS=12 SIDE_THREADS=3 SIGNOFF_JOBS=6 make signoff` ran in a clean clone of 1506210 with an empty
build, from start to end in 4 hours 40 minutes (`runs/make_signoff.rst`). Its final DEF and netlist
of each level are byte for byte those of the earlier builds of slice-24, top-28 and full route 17. The
changed slice's change and full route ran at 3 threads here and at 8 and 12 before.

| step | result |
| --- | --- |
| layout-slice, layout-top | slice-24 and top-28 to GDS (top final stage setup +6.12 ps, hold +8.87 ps, the same two shift swaps) |
| signoff-slice | `SIGNOFF PASS`, 28 checks; the lock check did not apply, because the clone's folder had no copy of the locked limits beside it until 17:12, and `signoff lock` passes in the clone after that |
| signoff-top | `SIGNOFF PASS`, 30 checks |
| flat-timing | fails on setup (-2.8 ps at SS) and on the comparison with hierarchical timing, row `flat_timing` |
| ir-top | passes, 0.91% on VDD and VSS |
| scan-shift-slice, scan-shift-top | pass, 2 of 2 and 20 of 20 chains |
| four-state | passes |
| targets | passes, 26 of 26 |
| eco-copies, eco-route-slice, eco-slice, eco-top | full route 17 (final setup +6.33 ps, hold +8.14 ps) and the kept top with its GDS |
| signoff-slice-eco | `SIGNOFF OPEN`, 28 checks pass, record among them (-321 against the recorded -321); routing (the 5 M5 spacings) and goals open |
| signoff-top-eco | `SIGNOFF OPEN`, 29 checks pass; levels (the slice's run is open) and record (no row) open |
| flat-timing-eco | fails on setup (-3.0 ps at SS, the same two input paths) and on the comparison with hierarchical timing, row `late_change_eco` |
| ir-top-eco | passes, 0.91% |
| scan-shift-slice-eco, scan-shift-top-eco | pass, 2 of 2 and 20 of 20 chains |
| four-state-eco | passes |
| targets-eco | 25 of 26: the changed slice's utilization, 55.0% against 53% ± 1, row `late_change_eco` |

The run ends `17 passed, 5 failed`. Every step that fails or stays open does so only on items that
`signoff/pending` lists. The commits after 1506210 change only documents and run records.

## What is closed and what is open

Open (each in `signoff/pending` with its figure and cause, or named here as a weakness):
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
  against 900) and nets routed again (13,074 against 3,600). Its sign-off passes 28 checks, slack
  (setup +6.8 ps, hold +8.6 ps), DRC, LVS, frozen and record among them, and fails routing on 5 M5
  spacings between VSS straps and the wires of the north-edge pins `scan_out[1]` and `dec_state[23]`,
  `[59]`, `[95]` and `[131]`, which slice-24's own route does not have: the change's route reaches
  those pins from the M4 track below them, beside the strap's end, and no rip-up or later route of
  those nets moved it (`runs/l1i_slice_eco.rst`, sections Full route 16 and 17).
- The kept top with full route 17's views (top-28's database unchanged, its GDS with the changed
  slice's) passes 29 checks of its sign-off and is open on levels, since the slice's run is open, and
  on its record, which has no row. After the change, flat timing misses setup by 3.0 ps at SS on the
  same two input paths as before it and 7,281 slice-pin slacks differ by more than 5 ps from
  hierarchical timing, and the changed slice's utilization is 55.0% against 53% ± 1, because the
  change adds its cells inside the kept outline.
- The hand-off views and `doc/integration.rst` come from Release 1.0's top-22 and have not been
  written from top-28.
- `tb/run.sh` as committed builds the bench at Verilator's default -Os, and on this machine its first
  build was still compiling one generated 37 MB C++ file after 3 hours 41 minutes. The same runs built
  at -O0 take minutes.
- Found by reading the RTL and not mended: no push is held for the slot of a queued re-predecode
  between its read and its load, so a carry change in that window can queue the slot a second time,
  against the queue rule of the interface specification. The cost is one extra re-predecode.
- `ahb_hreadyout` and `ahb_hresp` reset on `fabric_clk` and are unknown until its first edge in reset.
- Six mutants survive in the top's sign-off: `dec_state_q[70]` and `dec_valid_q` of a slice, bit 25 of
  an event counter, a bit of the snapshot's parity capture, pass control's `cmd_next_valid` and the
  queue head's wait term in `rtl/l1i_store_inv.sv`. Survivors that no test at the ports can reach, as
  analysed from the bench in earlier draws: a REX.W bit of a
  start state that a prefix always replaces, bit 25 of an event counter, the slot bits of a parity
  error capture with no way to inject an error, two values that only an assertion inside the design
  observes, the escape and SIB phases of a carried start state in the slice, and the term of a queue
  head's wait for a fill or store of its slot in flight (`rtl/l1i_store_inv.sv`, line 167) stuck at
  0. Fills and stores drop the slot's entries and no entry is pushed while one is in flight, so that
  term is never true, which the assertion beside it checks in every bench run.
- The flow's repeatability rests on each stage creating and removing objects in a fixed order, and
  nothing in the flow checks that. The one order taken from cell handles, in the change stage, was
  found through a figure that moved between runs. The evidence is the runs that gave identical
  databases: the slice at 8 and 12 threads, top-28 twice at 12, and the changed slice's route at 3, 8
  and 12.
- `flow/shift_swap.tcl` extracts the same wiring again in each of its three sessions and keeps its
  own report procedure beside the swap stage's. This costs time, not results.

Closed:
- The specification and the review table (`doc/design_review.rst`, rows DR1 to S7), the two Murphi
  models (`make model`), the reference model and the RTL of both levels. The RTL was frozen at
  3eb8466. Each later change to it mends a fault that a report, a review row or a bench run showed:
  37ad7c5 (row C12), 3acd49a (C5), edc6f65 (C10), 553c602 to 40fbaf0 (F6, C9, DR4), a737000 (the fill
  staging gates' enables, top-16), b121523 to d6d5f25 (a store held against a line waiting for queue
  space, slot fields kept with predecode disabled, the carry of the line resolved just before, a queue
  head waiting for its own slot), 38637aa and 9476a8e (row L1, rows S1 to S7), c4da46f and 7379192
  (the resolver's and pass control's clock gate enables, with assertions that the enables are
  supersets and that a held pass keeps what it needs) and 4cf6ffa (lines written with predecode
  disabled, row S3).
- The bench. The 54 runs of `tb/run.sh` (18 at each `PREFIX_BYTES` value, 4, 3 and 2) pass on the
  RTL of 7379192, built at -O0 on a copy of the script (the open list says why), and `make eco-sim`
  passed 48 of 48 on the patched copies of 9476a8e's RTL.
- Constraints by mode, and the flow from synthesis to GDS at both levels: scan insertion and
  stitching, the designed clock trunk and tree, hold repair in scan shift with the clock gates open, the
  timing ECO stage with its second and third passes, the swap stage and the shift swap stage, the
  slice's views written one corner a session with a slew limit on every data pin, port buffers at the
  slice pins and the floorplan check.
- The project's own checks: scan shift through every chain, the four-state check, flat timing with its
  comparison against hierarchical slack, the IR check with each slice's current where it draws it, and
  the targets that sign-off does not measure.
- Slice-24 and top-28 end `SIGNOFF PASS` in `make signoff` at 1506210 (28 checks, the lock check not
  applying in the run's folder, and 30 checks), and top-28 meets the top's setup, hold, removal in
  scan shift, die area and record.
- `make signoff` runs whole from a clean checkout in 4 hours 40 minutes, in two streams, and gives
  the same slice, top and changed slice as the earlier builds (`runs/make_signoff.rst`).
- The landing checks (`.ci/run` in a clean clone with an empty home, 8 threads) pass 7 of 7 at
  2833f92, in 16 minutes.
- The late change's specification, patches, sign-off configurations and routed slice (`eco/`,
  `signoff/l1i_slice_eco.toml`, `signoff/l1i_top_eco.toml`). Its bench, coverage and mutants pass on
  the patched RTL. The change stage removes the old cones' cells in name order, so the changed slice
  is the same from run to run (`runs/l1i_slice_eco.rst`, section Full route 17), and its record check
  passes.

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
