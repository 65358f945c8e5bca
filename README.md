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

**After Release 1.0** the top's RTL was mended for four faults, and then for three that a review of the
new rules found (section What is closed and what is open). The top is laid out with the RTL of c4da46f as
top-25, without the two mends of 4cf6ffa:
`make gds-l1i_top` at c4da46f from an empty top build with slice-24's views, then a third timing ECO
pass, the swap stage, the final stage and the GDS at 7488393 (`runs/l1i_top_route.rst`, section
Top-25). Top-25 has no sign-off result: its run (`signoff run signoff/l1i_top.toml --record -j 12` at
7488393) had passed 16 checks, among them the bench (16 of 16), the gate-level runs (24 of 24),
mutants, coverage, equivalence, placement and power, and was still in timing, routing, IR, DRC, LVS
and levels when the machine that held the build was replaced, and the build went with it. The flow's
own figures of top-25 are in the table below. The rebuild of the top from an empty build at 95165f8
repeated top-25's figures through its first ECO pass and was not finished (`runs/l1i_top_route.rst`,
section Top-25 rebuilt on a new machine). Top-26 is the first top laid out from the RTL of 4cf6ffa,
which carries every mend: `make gds-l1i_top` from an empty build at c9e6cfb to the third ECO pass,
and the swap stage, final stage and GDS at fb53b4d (`runs/l1i_top_route.rst`, section Top-26). It
misses timing and is not signed off (section What is closed and what is open). 7379192 then enables
pass control's request and engine gates without waiting for the OR of the 64 stop bits, which set
top-26's worst path; the function is unchanged. Top-27, laid out from the RTL of 7379192, closes
functional timing, and `make signoff` at 068e6dd fails it on removal in scan shift at FF (-0.08 ps
from `core_rst_n` into the core reset synchronizer) and on its record. Top-28 is the same layout
through the swap stage, followed by the shift swap stage of 9beb970, which gives the two buffers on
that path their slowest threshold variant: its sign-off (`signoff run signoff/l1i_top.toml --record` at 9beb970) ends `SIGNOFF PASS` with 29 checks: setup +5.36 ps at SS, hold +7.25 ps at FF, removal in scan shift +5.08 ps at FF (`runs/l1i_top_route.rst`, sections Top-27
and Top-28). Release 1.0's top
databases, and every top, flat, IR and hand-off figure below that names top-18 to top-22 or
top-22-late, come from the RTL before 38637aa. The slice holds none of the changed logic. It was rebuilt from an empty build as slice-24, with the scan shift
stage's new libraries, and gives slice-23's figures and `SIGNOFF PASS` (28 checks, `--record` at
4671b0d, and again at 95165f8 and at c9e6cfb after rebuilds from an empty build on new machines,
which drew the same layout), and again on its rebuild from the files of 068e6dd (29 checks,
without `--record`, its record check passing). Of the late change's routes on slice-24, full route 16 (9beb970) is the first taken
through the swap, shift swap, final, GDS and view stages: its sign-off passes slack, DRC, frozen and
record and fails routing on 5 M5 spacings at the slice's north pins and its goals
(`runs/l1i_slice_eco.rst`, section Full route 16).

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
| fill throughput (`bench_fill_cycles_per_line`) | at most 2.0 | 2.000 | b6e697b, top-22 sign-off, bench run `workload` | met |
| fetch latency without contention | at most 5 cycles | 5 | b6e697b, top-22 sign-off, `tests/targets` | met |
| slice die area (goal) | at most 7,520 µm² | 7,516.2 µm² | 224a817, slice-23 sign-off | met |
| slice utilization | 53% on the final layout | 52.8% | 0959c99, slice-23, `tests/targets` | met |
| slice setup and hold, sign-off | 0 ps or more | +9.3 ps at SS, +10.1 ps at FF (slice-23 and slice-24 alike) | 224a817, slice-23; 4671b0d, slice-24 | met |
| slice clock latency and skew inside the slice | at most 190 ps, 30 ps | 188.9 ps, 49.2 ps at SS | 224a817, slice-23 | skew open |
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 27 checks, with `--record` (IR 0.27%, DRC, LVS, 24 of 24 gate-level runs, coverage, mutants); release bars pass (29 checks at d6a4e85). Slice-24 with the mended top RTL in its bench: `SIGNOFF PASS`, 28 checks, with `--record`, at 4671b0d and again on its rebuilds from an empty build at 95165f8 and c9e6cfb (the same layout, the same recorded figures) | 224a817, slice-23; 4671b0d, 95165f8 and c9e6cfb, slice-24 | met |
| slice view pins | at most 100 ps of slew at the top | none over at SS, TT or FF (top-20 had slice inputs up to 117.5 ps at SS) | b6c2f66, top-21 sign-off | met |
| top die area (goal) | at most 121,000 µm² | 120,696 µm² | b6c2f66, top-21 (outline of top-18) | met |
| top setup, sign-off | 0 ps or more | top-22: +3.5 ps at SS (-7.9 ps on 4 endpoints in top-21, -21.3 ps on 51 in top-20, -34.6 ps on 148 in top-18); top-25: +10.01 ps at SS in the final stage's report, sign-off not finished; top-26: -16.39 ps at SS in the final stage's report (the request stage's clock gate enable); top-28: +5.36 ps at SS | 49326ed, top-22; 7488393, top-25; fb53b4d, top-26; 9beb970, top-28 | met on top-22 and top-28, open on top-25 and top-26 |
| top hold, sign-off | 0 ps or more | top-22: +7.1 ps at FF (+8.9 ps in top-21, +2.3 ps in top-20, -6.5 ps in top-18); top-25: +8.93 ps after the third ECO pass's route, sign-off not finished; top-26: -7.44 ps in the final stage's report (a scan shift path into `cmd_prefix[128]`); top-27: removal in scan shift -0.08 ps at FF (`make signoff` at 068e6dd); top-28: +7.25 ps at FF, removal in scan shift +5.08 ps at FF | 49326ed, top-22; 7488393, top-25; fb53b4d, top-26; 068e6dd, top-27; 9beb970, top-28 | met on top-22 and top-28, open on top-25 and top-26 |
| top slew, capacitance and fanout, sign-off | 320 ps, 100 ps at slice inputs | top-22: none over (27 pins over at SS in top-20, 41 in top-19, 35 in top-18); top-25: `u_slice1/res_state[33]` at 100.05 ps in the swap stage's reading, sign-off not finished; top-26: `u_slice7/rd_marks[28]` at 107.37 ps and `u_slice1/res_state[108]` at 104.01 ps in the final stage's report; top-28: none over | 49326ed, top-22; 7488393, top-25; fb53b4d, top-26; 9beb970, top-28 | met on top-22 and top-28, open on top-25 and top-26 |
| top clock slew at TT | 60 ps | pass (63.1 ps at one clock pin in top-19, now behind its own copy of the clock buffer) | 49326ed, top-22 | met |
| top DRC | no class beyond a stock block's | pass (4 markers of M4.S.2 in top-19) | 49326ed, top-22 | met |
| top LVS, equivalence, RTL comparison, structure, crossings, constraints, power, grid, exceptions, IR, routing | pass | pass (routing failed at 20 places in top-19) | 49326ed, top-22 | met |
| top bench, coverage, mutants, gate-level runs | pass | bench 16 of 16, coverage, mutants and gate-level runs pass | 49326ed, top-22 | met |
| top sign-off | `SIGNOFF PASS` | top-22: `SIGNOFF PASS`, 30 checks (the run before it, with `--record`, failed only on the removed pending row of the top's slack); release bars pass (30 checks at b14b9d8). Top-25: 16 checks passed before the run ended with the machine. Top-26: slack and electrical fail, 19 checks pass (LVS and DRC among them), and routing, IR and levels were still running at this landing. Top-28: `SIGNOFF PASS`, 29 checks, with `--record` (slack, electrical, DRC, LVS, routing, IR, equivalence, levels, bench 16 of 16, gate-level runs 24 of 24, coverage and mutants among them) | b6e697b, top-22; 7488393, top-25; fb53b4d, top-26; 9beb970, top-28 | met on top-22 and top-28, open on top-25 and top-26 |
| static IR drop | at most 3% in all: 2.5% top, 0.5% slice | top 0.91% on VDD and VSS in `tests/ir` (each slice's current where it draws it), sign-off's ir check passes; slice 0.27% | 49326ed, top-22; 224a817, slice-23 | met |
| clock insertion from the corner pin, flat | at most 595 ps | top-25: 540.3 ps at SS, 392.7 ps at FF; top-22: 525.6 ps, 370.7 ps | 7488393, top-25; 49326ed, top-22; `tests/flat` | met |
| skew across the hierarchy, flat | at most 100 ps | top-25: 97.3 ps at SS, 82.8 ps at FF (fabric_clk 7.2 ps); top-22: 105.4 ps at SS, 74.4 ps at FF; 105.3 ps in top-21, 99.7 ps in top-20 | 7488393, top-25; 49326ed, top-22; `tests/flat` | met on top-25, open on top-22 |
| flat timing across both levels | 0 ps or more | top-25: setup +5.8 ps at SS, hold +28.0 ps at SS and +7.8 ps at FF; top-22: setup -2.3 ps at SS (-19.9 ps in top-21, -23.0 ps in top-20), hold +32.7 ps and +7.1 ps | 7488393, top-25; 49326ed, top-22; `tests/flat` | met on top-25, setup open on top-22 |
| fetch address and gather paths, flat | 0 ps or more | top-25: address +95.5 ps, gather +377.9 ps; top-22: +155.2 ps, +411.2 ps | 7488393, top-25; 49326ed, top-22; `tests/flat` | met |
| flat against hierarchical slack of every slice pin | within 5 ps | top-25: 6,876 of 8,148 over at SS, worst 46.1 ps; top-22: 6,601, worst 38.6 ps | 7488393, top-25; 49326ed, top-22; `tests/flat` | open |
| channels between slices | at most 12 µm | 9.99 µm | 49326ed, top-22, `tests/targets` | met |
| SLVT share | at most 35% of cells | 6.0% slice (slice-23), 6.0% top (top-25; 5.7% in top-22) | 7488393 and 49326ed, `tests/targets` | met |
| four-state reset simulation | no control output unknown | pass | a737000, `tests/xprop/run.sh` | met |
| scan shift through every chain | every chain shifts its length | slice 2 of 2 (slice-23, d6a4e85; slice-24, 1,160 and 1,159 flops, 4671b0d), top 20 of 20 (top-22, 49326ed; top-26, fb53b4d) | `tests/scan_shift/run.sh` | met |
| late change: slice setup and hold, sign-off | 0 ps or more | +8.6 ps at SS, +10.0 ps at FF | 02c923a, slice-23-late full route 7, `l1i_slice_eco` sign-off | met |
| late change: slice outline, pins, pin order, ports | kept | kept (frozen check, 4 of 4) | 02c923a, full route 7 | met |
| late change: unchanged cells keep their places | 0 moved without a resize | -320 (`cells_moved - cells_resized`; -314 on full route 7) | 9beb970, full route 16; 02c923a, full route 7 | met |
| late change: cells added, removed, nets routed again (goals) | at most 1,800, 900, 3,600 | 2,883, 1,290, 13,096 (the whole slice routed again; 13,069 nets on full route 7) | 9beb970, full route 16; 02c923a, full route 7 | open |
| late change: slice clock slew at TT | 60 ps | none over | 02c923a, full route 7 | met |
| late change: slice DRC, LVS and routing | no class beyond a stock block's; pass | full route 16: DRC passes, LVS finds no short (its one failing item is a pending row of full route 7 under which nothing fails, removed since); routing finds 5 M5 spacings between VSS straps and the wires of north-edge pins. Full route 7: LVS and routing found 2 shorts between kept clock wires and new scan enable pins, and routing 1 M2 corner spacing | 9beb970, full route 16; 02c923a, full route 7 | open |
| late change: slice IR, bench, gate-level runs, coverage, mutants | pass | pass (bench 15 of 15 with the line-end cases, 24 of 24 gate-level runs) | 02c923a, full route 7 | met |
| late change: slice sign-off | `SIGNOFF PASS` | full route 16: `SIGNOFF FAIL`, 27 checks pass (slack: setup +8.3 ps, hold +8.1 ps); routing fails on the 5 M5 spacings, LVS and routing on pending rows of full route 7 under which nothing fails (removed since), goals open. Full route 7: 26 checks pass; routing, LVS, goals and record fail | 9beb970, full route 16; 02c923a, `l1i_slice_eco --release` | open |
| late change: top sign-off with the changed slice | `SIGNOFF PASS` | top-28 with full route 16's views: `SIGNOFF OPEN`, 29 checks pass (setup +5.36 ps at SS, hold +7.25 ps at FF, removal in scan shift +5.08 ps at FF, LVS, DRC, routing, IR, frozen 25 of 25, goals 8 of 8), levels (the slice's run) and record (no row) open; 9beb970. Top-22-late: `SIGNOFF FAIL`, 29 checks pass (setup +8.7 ps at SS, hold +7.1 ps at FF, electrical, LVS, DRC, routing, IR, frozen 25 of 25, goals 8 of 8); levels fails on the slice's own run, and record has no row | 9beb970, top-28 with full route 16; 57175ec, top-22-late | open |
| late change: flat timing, insertion and skew | as frozen | setup -4.0 ps at SS (a top path from `fill_line_addr[17]`), hold +32.7 ps at SS and +7.1 ps at FF, insertion 526.7 ps, skew 104.9 ps, fetch address +165.8 ps; 6,755 boundary slacks more than 5 ps from hierarchical timing | 27dc186, top-22-late, `tests/flat` | setup and skew open |
| late change: static IR drop at the top | at most 2.5% | 0.91% on VDD and VSS (`tests/ir`); sign-off's ir check passes | 27dc186, top-22-late, `tests/ir` | met |
| late change: slice utilization | 53% ± 1 on the final layout | 55.0% | 27dc186, full route 7, `tests/targets` on `build/eco` | open |
| late change: scan shift and four-state check | every chain shifts; no control output unknown | slice 2 of 2 chains (1,163 and 1,169 flops, each out after exactly its length, on full route 7, on slice-24-late's change database at 4671b0d and on full route 15's routed database at 7f28c26), top 20 of 20 (full route 7); four-state pass | a3396f5, full route 7; 4671b0d, slice-24-late; 7f28c26, full route 15; `tests/scan_shift`, `tests/xprop` on the patched RTL | met |

The slice is far below its first estimate of 22,000 cells at every `PREFIX_BYTES` value (8,231 to
9,254 cells after synthesis, `runs/prefix_bytes.rst`), so the default of 4 comes nearest and nothing is
added to reach it. The planned sizes were corrected after the first synthesis (doc/plan.rst). Every
bench run passes at `PREFIX_BYTES` 2, 3 and 4, but the fill rate is 2.779 cycles per line at 3 and
4.171 at 2 in the run workload.

## What is closed and what is open

After Release 1.0 these are closed at the RTL, the specification and the bench. All but the last are
laid out in top-25, from the RTL of c4da46f, and all of them in top-26, from the RTL of 4cf6ffa:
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
  from the mean clock arrival with parasitics. On top-26 it gives the swap stage's figures, where
  top-25's final stage had read 10.5 ps of hold less (`runs/l1i_top_route.rst`, section Top-26).
- Pass control's request and engine clock gates are enabled by supersets that leave out the OR of
  the slices' 64 stop bits, and a replay's requests are put in at the output (7379192), with
  assertions that the enables are supersets and that the registers hold what a held pass needs. The
  54 runs of `tb/run.sh` pass on a copy that builds the bench at -O0, and an assertion stops run
  `random` seed 1 when the replay term is taken out. Sign-off's lock, design, bench (16 of 16),
  coverage and mutants pass on this RTL (`signoff run signoff/l1i_top.toml --only
  lock,design,bench,mutants,coverage` at 1edb714), with the same six survivors as at 4cf6ffa, and
  the landing checks pass 7 of 7 at 1edb714 (`.ci/run` in a clean clone with an empty home, 3
  threads). On
  top-27's route the request gate's enables read +8.1 ps or more; after top-26's third ECO pass the
  gate and its copy had read -46.52 and -41.44 ps.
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

- The top laid out from the mended RTL is signed off: top-28 (the RTL of 7379192, `make gds-l1i_top`
  at 9beb970) ends `SIGNOFF PASS` with 29 checks (`signoff run signoff/l1i_top.toml --record` at
  9beb970), setup +5.36 ps at SS, hold +7.25 ps at FF. The shift swap stage after the swap stage
  times scan shift from its own extraction and took the core reset synchronizer's removal in shift
  from -0.08 ps at FF (top-27, `make signoff` at 068e6dd) to +5.08 ps with two threshold swaps on
  `core_rst_n`'s path; its check step stops the stage on top-27's database (-1.37 ps in its reading).
  The top's record in `runs/signoff.csv` is top-28's.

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

Open (each in `signoff/pending` with its figure and cause):
- Slice: its clock skew (49.2 ps against a 30 ps share).
- Flat timing: on top-25 it meets setup (+5.8 ps at SS), hold, insertion and skew (97.3 ps at SS),
  and 6,876 of 8,148 slice-pin slacks differ by more than 5 ps between flat and hierarchical timing
  (worst 46.1 ps at `u_slice1/res_pos[0]`). On top-22, Release 1.0's top, flat setup is -2.3 ps at SS
  into the gate enable of `u_r0_gate.u_icg_copy0` from `u_slice3/res_done[5]` and skew 105.4 ps at SS.
  Every route of the ECO stage moves timing on its own, because it routes again about 2,000 kept nets
  whose wire runs along a pin, every kept net over a changed cell and the clock trunk, whatever the
  pass changed.
- The top's own clock skew is 65.5 ps at SS in top-22's sign-off (66.7 ps in top-21, 60.6 ps in
  top-20), against the plan's share of 60 ps.
- The fill port takes a line every 8.4 cycles when every line queues a re-predecode (bench run
  admission, 8.446 and 8.071 cycles in its two forms), about 6.5 cycles of fill port for each
  re-predecode against the one line slot that it takes. Reading the re-predecode sequencer in
  `rtl/l1i_store_inv.sv` accounts for most of it: the fill port is held from its QUIET step, which
  waits for fill staging to empty, through the read grant, two cycles of read latency, capture and the
  load into pass control, at least five cycles. This was read, not traced cycle by cycle.
- The late change: the incremental route of the change beside the kept wires never finished (three
  attempts, `runs/l1i_slice_eco.rst`), so every signal net of the changed slice is routed again,
  which misses the ECO's goals for cells added (2,883 against 1,800), removed (1,290 against 900) and
  nets routed again (13,096 against 3,600 on full route 16, 13,069 on full route 7). Full route 7, the database of the release,
  has two shorts between kept clock wires and the M2 scan enable pins of new scan flops and one M2
  corner spacing, which sign-off's LVS and routing checks find and the router could not report. The
  stage now reads the kept wires with the router's checker before the route, but both routes with that
  reading (full routes 9 and 10) ended with markers between kept clock wires (none of full route 9's
  is in slice-23), and stopped on a rip-up with no net (fixed since). On slice-24 the route now holds
  the kept clock nets as special wiring, which the router cannot move (full route 14, 7488393). Its
  schedule ended at 116 markers, exactly as full route 12's with FIXED wires did: 111 between held
  clock wiring and the rails next to clock buffer pins, on shapes that are the same in slice-24, and 5
  at M5 pins of the slice's pin edge that a rip-up of their nets left in place. It was stopped in its
  second rip-up, whose counts the router's repeated markers had doubled, and left no database. Full
  route 16 (9beb970) holds the 231 kept clock nets unchanged and went through the swap, shift swap,
  final, GDS and view stages; its sign-off passes 27 checks, slack (setup +8.3 ps, hold +8.1 ps),
  DRC, frozen and record among them, and fails routing on 5 M5 spacings between VSS straps and the
  wires of the north-edge pins `scan_out[1]` and `dec_state[23]`, `[59]`, `[95]` and `[131]`, which
  slice-24's own route does not have: the change's route reaches those pins from the M4 track below
  them, beside the strap's end, and no rip-up or later route of those nets moved it
  (`runs/l1i_slice_eco.rst`, section Full route 16). After the change on full route 7 with the kept top-22, flat setup is -4.0 ps at SS on a top path from
  `fill_line_addr[17]`, whose port budget counts from a mean clock latency that the changed slice
  moved, skew is 104.9 ps, and the slice's utilization is 55.0% against 53% ± 1, because the change
  adds its cells inside the kept outline. The kept top with full route 16's views (`signoff run signoff/l1i_top_eco.toml` at 9beb970, without `--record`) ends `SIGNOFF OPEN` with 29 checks passing, slack among them (setup +5.36 ps at SS, hold +7.25 ps at FF, removal in scan shift +5.08 ps at FF, as top-28's), and only its levels check (the slice's run) and its record (no row yet) open.
- `make signoff` has not been run whole at the landing commit. Its layout and sign-off steps were run
  one by one at 9beb970: the slice passes, the top passes (with `--record`), the changed slice fails
  routing on its 5 M5 spacings and its goals, and the kept top is open on levels and record, each on
  its pending row. Flat timing, `tests/ir`, `tests/targets`, scan shift and the four-state check of
  that script were not run.
- `doc/integration.rst` takes the top's outline, placement, pins and grid from the DEF of top-19 (the
  same as top-18's), the clock arrival with the pin's driver from top-18's sign-off and the cell count
  from top-20's; its port slack table, latency files and IR figures come from top-22's hand-off set.
- Top-28 (the RTL of 7379192, laid out at 9beb970) is signed off, but flat timing, `tests/ir`,
  `tests/targets`, scan shift and the hand-off views have not run on it or on top-27; top-27's 20
  chains shift at 068e6dd, and top-28 differs from it by two threshold swaps. The hand-off views and
  `doc/integration.rst` still come from top-22 (`runs/l1i_top_route.rst`, sections Top-27 and Top-28).
- `tb/run.sh` as committed builds the bench at Verilator's default -Os, and on this machine its first
  build was still compiling one generated 37 MB C++ file after 3 hours 41 minutes. The same runs built
  at -O0 take minutes.
- Top-26, the top laid out from the RTL of 4cf6ffa, is not signed off. After three ECO passes and
  the swap stage its final database reads -16.39 ps of setup at SS on the enable of pass control's
  request stage clock gate, a path from the slices' resolve outputs through the OR of the 64 stop
  bits that is SLVT throughout, -7.44 ps of hold on a scan shift path into `cmd_prefix[128]`, whose
  clock the swap stage slowed, and two slice inputs over their slew limit (107.37 and 104.01 ps). Each
  ECO pass's route took setup further than its repair mended (-61.26 ps after the detailed route,
  -46.52 ps after the third pass). Its scan shift passes all 20 chains. Its sign-off run at fb53b4d
  confirms these figures: slack fails with setup -16.39 ps at SS (3 of 29,128 endpoints) and hold
  -7.44 ps at SS on the shift path, and at FF -2.91 ps from `inv_data[22]` into `store_data[22]`, and
  electrical fails on the same two slice inputs. Nineteen checks had passed, LVS, DRC, the bench (16
  of 16) and the gate-level runs (24 of 24) among them, and routing, IR and levels were still running
  at this landing. Flat timing, `tests/ir` and `tests/targets` have not run on it, so no signed-off
  top has been through the repaired scan shift hold stage. The top laid out with the RTL of c4da46f
  (top-25) is not signed off either. Top-25's sign-off run ended with the
  machine that held it, after 16 passing checks, and the swap stage left one slice input,
  `u_slice1/res_state[33]`, at 100.05 ps of slew against the slice view's 100 ps (the flow's reading at
  SS). Every top, flat, IR and
  hand-off figure in this README that names top-18 to top-22 comes from the RTL before 38637aa, and
  the hand-off views and `doc/integration.rst` have not been written again from top-25 or top-26.
  The last finished top layout before top-26 is top-25 (RTL of c4da46f, GDS at 7488393), and the last
  signed-off one is top-22 (Release 1.0); neither carries every mend.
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
