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

The design is **not signed off**, and release 1.0 is **not declared**. The latest runs are slice-23,
top-22 and slice-23-late with the top after it (slice 122.634 x 61.29 µm, top 541.188 x 223.02 µm).
None was built by one `make signoff`: slice-23 at 0959c99 from slice-22's scan database; top-22 is
top-18's route (synthesis at a737000, floorplan to route at 224a817 with slice-23's views) taken
through the timing ECO stage (19926cc, top-20), its second pass (70e9afa, top-21) and the swap stage,
final stage and GDS at 49326ed. The stamps of the ECO stage changed after those runs, by a rule that
does not act on those routes, one log line and a procedure that gathers repeated code, so `make` at
the landing commit runs the top's ECO passes again (`runs/l1i_top_route.rst`, sections Top-20 to
Top-22).

The slice ends **`SIGNOFF PASS`** (slice-23, `--record` at 224a817, 27 checks) and passes the release
bars again at d6a4e85 (`signoff run --release`, `SIGNOFF PASS`, 29 checks). The top, with the slice as
a hardened block, now meets every timing item of its sign-off: setup +3.5 ps at SS and hold +7.1 ps at
FF on top-22 (`--record`), where top-21 missed setup by 7.9 ps on four endpoints. The swap stage gave
the capture clocks of the two failing clock gate enables slower threshold variants of their own delay
buffers, which moves no wire. It then read the port budgets again, and the two fill inputs that had
missed showed up and took faster hold cells (sign-off reads 61.6 ps of hold on them at FF). That run
ended `SIGNOFF FAIL` with 28 checks passing, only because the pending row of the top's slack had nothing left to
cover. With the row removed, a second whole run ends **`SIGNOFF PASS`** for `l1i_top` (30 checks,
at b6e697b on top-22's databases). Flat timing across both levels (`tests/flat` on top-22)
meets insertion (525.6 ps), hold (+32.7 ps at SS, +7.1 ps at FF) and the fetch address (+155.2 ps),
and misses setup by 2.3 ps (the same path as the top's worst, which hierarchical timing with the slice's
view reads 5.8 ps better), skew (105.4 ps at SS against 100 ps) and the agreement of flat and
hierarchical slack at the slice pins (worst 38.6 ps). Every miss stands in `signoff/pending` with its
figure and cause.

The late change is routed, and its timing against the kept top is met, but neither of its levels is
signed off. Full route 3 had routed every clock net of the changed slice again; the tree then reached
the registers 19.5 ps later on average, hold repair delayed 124 result outputs whose budgets count
from that mean, and the kept top missed setup by 92.2 ps. The route now keeps the signed-off clock
wires and routes every signal net again (full route 4), and the swap stage holds each slice output to
slice-23's arrival, within the kept top's hold slack at that output. A timing run of `l1i_top_eco`
(top-22 with the views of full route 4 after that swap stage) meets setup (+11.2 ps at SS) and hold
(+7.1 ps at FF), so its pending row is removed. It still fails slew at `dec_window[107]` of two slices
(140.6 ps against 100 ps), because the change stage had placed the new hold cell and buffer behind
that pin 27 µm away; the stage now puts them beside the pin. Full route 4 also left 11 router markers
among clock nets, two of them shorts that sign-off's LVS finds. The route now rips up and routes
again the nets named in such markers, and its rerun with the corrected change stage (full route 5)
was stopped by hand at landing, with 20 markers left in its first rip-up. The whole sign-off of `l1i_slice_eco` was last run on full route 3
(`SIGNOFF FAIL`: the clock slew at TT and the ECO's goals), and that of `l1i_top_eco` not since
it was killed for memory. The four-state check passes on the changed RTL; flat timing, IR, scan shift
and the targets after the change were not run (`runs/l1i_slice_eco.rst`).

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
| fill throughput (`bench_fill_cycles_per_line`) | at most 2.0 | 2.000 | b6e697b, top-22 sign-off, bench run `workload` | met |
| fetch latency without contention | at most 5 cycles | 5 | b6e697b, top-22 sign-off, `tests/targets` | met |
| slice die area (goal) | at most 7,520 µm² | 7,516.2 µm² | 224a817, slice-23 sign-off | met |
| slice utilization | 53% on the final layout | 52.8% | 0959c99, slice-23, `tests/targets` | met |
| slice setup and hold, sign-off | 0 ps or more | +9.3 ps at SS, +10.1 ps at FF | 224a817, slice-23 | met |
| slice clock latency and skew inside the slice | at most 190 ps, 30 ps | 188.9 ps, 49.2 ps at SS | 224a817, slice-23 | skew open |
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 27 checks, with `--record` (IR 0.27%, DRC, LVS, 24 of 24 gate-level runs, coverage, mutants); release bars pass (29 checks at d6a4e85) | 224a817, slice-23 | met |
| slice view pins | at most 100 ps of slew at the top | none over at SS, TT or FF (top-20 had slice inputs up to 117.5 ps at SS) | b6c2f66, top-21 sign-off | met |
| top die area (goal) | at most 121,000 µm² | 120,696 µm² | b6c2f66, top-21 (outline of top-18) | met |
| top setup, sign-off | 0 ps or more | +3.5 ps at SS (-7.9 ps on 4 endpoints in top-21, -21.3 ps on 51 in top-20, -34.6 ps on 148 in top-18) | 49326ed, top-22 | met |
| top hold, sign-off | 0 ps or more | +7.1 ps at FF (+8.9 ps in top-21, +2.3 ps in top-20, -6.5 ps in top-18) | 49326ed, top-22 | met |
| top slew, capacitance and fanout, sign-off | 320 ps, 100 ps at slice inputs | none over (27 pins over at SS in top-20, 41 in top-19, 35 in top-18) | 49326ed, top-22 | met |
| top clock slew at TT | 60 ps | pass (63.1 ps at one clock pin in top-19, now behind its own copy of the clock buffer) | 49326ed, top-22 | met |
| top DRC | no class beyond a stock block's | pass (4 markers of M4.S.2 in top-19) | 49326ed, top-22 | met |
| top LVS, equivalence, RTL comparison, structure, crossings, constraints, power, grid, exceptions, IR, routing | pass | pass (routing failed at 20 places in top-19) | 49326ed, top-22 | met |
| top bench, coverage, mutants, gate-level runs | pass | bench 16 of 16, coverage, mutants and gate-level runs pass | 49326ed, top-22 | met |
| top sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 checks (the run before it, with `--record`, failed only on the removed pending row of the top's slack) | b6e697b, top-22 | met |
| static IR drop | at most 3% in all: 2.5% top, 0.5% slice | top 0.91% on VDD and VSS in `tests/ir` (each slice's current where it draws it), sign-off's ir check passes; slice 0.27% | 49326ed, top-22; 224a817, slice-23 | met |
| clock insertion from the corner pin, flat | at most 595 ps | 525.6 ps at SS, 370.7 ps at FF | 49326ed, top-22, `tests/flat` | met |
| skew across the hierarchy, flat | at most 100 ps | 105.4 ps at SS, 74.4 ps at FF (fabric_clk 5.7 ps); 105.3 ps in top-21, 99.7 ps in top-20 | 49326ed, top-22, `tests/flat` | open |
| flat timing across both levels | 0 ps or more | setup -2.3 ps at SS (-19.9 ps in top-21, -23.0 ps in top-20); hold +32.7 ps at SS, +7.1 ps at FF | 49326ed, top-22, `tests/flat` | setup open |
| fetch address and gather paths, flat | 0 ps or more | address +155.2 ps, gather +411.2 ps | 49326ed, top-22, `tests/flat` | met |
| flat against hierarchical slack of every slice pin | within 5 ps | 6,601 of 8,148 over at SS, worst 38.6 ps | 49326ed, top-22, `tests/flat` | open |
| channels between slices | at most 12 µm | 9.99 µm | 49326ed, top-22, `tests/targets` | met |
| SLVT share | at most 35% of cells | 6.0% slice (slice-23), 5.7% top (top-22) | 49326ed, `tests/targets` | met |
| four-state reset simulation | no control output unknown | pass | a737000, `tests/xprop/run.sh` | met |
| scan shift through every chain | every chain shifts its length | slice 2 of 2 (slice-23, d6a4e85), top 20 of 20 (top-22, 49326ed) | `tests/scan_shift/run.sh` | met |
| late change: slice setup and hold, sign-off | 0 ps or more | +11.0 ps at SS, +10.1 ps at FF | b6c2f66, slice-23-late full route 3, `l1i_slice_eco` sign-off | met |
| late change: slice outline, pins, pin order, ports | kept | kept (frozen check, 4 of 4) | b6c2f66, `l1i_slice_eco` sign-off | met |
| late change: unchanged cells keep their places | 0 moved without a resize | -90 (`cells_moved - cells_resized`) | b6c2f66, `l1i_slice_eco` sign-off | met |
| late change: cells added, removed, nets routed again (goals) | at most 1,800, 900, 3,600 | 3,003, 1,304, 12,857 (the whole slice routed again) | b6c2f66, `l1i_slice_eco` sign-off | open |
| late change: slice clock slew at TT | 60 ps | 90.0 ps at `dec_source_q[5]`, 5 pins over | b6c2f66, `l1i_slice_eco` sign-off | open |
| late change: slice sign-off | `SIGNOFF PASS` | `SIGNOFF FAIL`, 27 checks pass (DRC, LVS, IR, routing, slack, electrical, bench, 24 gate-level runs, coverage, mutants); clocks and goals fail | b6c2f66, `l1i_slice_eco` with `--record` | open |
| late change: top timing with the changed slice | 0 ps or more, 100 ps of slew at slice inputs | setup +11.2 ps at SS, hold +7.1 ps at FF (-92.2 ps on 1,238 endpoints with full route 3); slew 140.6 ps at `u_slice7/dec_window[107]`, 3 pins over | b6e697b, top-22 with slice-23-late full route 4, `l1i_top_eco` timing checks alone | slew open |
| late change: top sign-off with the changed slice | `SIGNOFF PASS` | no whole run since the one killed for memory (16 checks had passed) | b6c2f66, `l1i_top_eco` | open |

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
slice's set built on slice-23, the top's on top-22 with 48 files), the timing ECO stage with its
second pass and the swap stage after it with its clock swaps (top-22), and the late change's
specification, patches, sign-off configurations and routed slice (`eco/`,
`signoff/l1i_slice_eco.toml`, `signoff/l1i_top_eco.toml`), whose bench, coverage and mutants pass on
the patched RTL. Of the closure's targets, the slice's sign-off (`--release` too) and the top's
sign-off (`SIGNOFF PASS` on top-22) are met, and so are the slice's die area and utilization, the
top's die area, flat insertion and hold, the fetch address, channels, the SLVT share, IR in
`tests/ir`, scan shift and every row of `tests/targets` but flat skew (slice-23 and top-22), and
`make lint` passes. The changed slice met setup, hold, slew, DRC, LVS, IR and its frozen outline, pins
and cell places on full route 3, and the kept top meets setup and hold with the views of full route 4.

Open (each in `signoff/pending` with its figure and cause):
- Slice: its clock skew (49.2 ps against a 30 ps share).
- Flat (top-22): setup -2.3 ps at SS into the gate enable of `u_r0_gate.u_icg_copy0` from
  `u_slice3/res_done[5]` (hierarchical timing reads +3.5 ps there), skew 105.4 ps at SS against 100
  ps (99.7 ps on top-20, before the second ECO pass routed the clock trunk again), and 6,601 of 8,148
  boundary slacks that differ by more than 5 ps between flat and hierarchical timing (worst 38.6 ps).
  Every route of the ECO stage moves timing on its own, because it routes again about 2,000 kept nets
  whose wire runs along a pin, every kept net over a changed cell and the clock trunk, whatever the
  pass changed. Limiting those reroutes to nets near the changes is the next attempt on skew; it has
  not been made.
- The top's own clock skew is 65.5 ps at SS in top-22's sign-off (66.7 ps in top-21, 60.6 ps in
  top-20), against the plan's share of 60 ps.
- The fill port takes a line every 8.4 cycles when every line queues a re-predecode (bench run
  admission, 8.446 and 8.071 cycles in its two forms), about 6.5 cycles of fill port for each
  re-predecode where the plan expected two. Reading the re-predecode sequencer in
  `rtl/l1i_store_inv.sv` accounts for most of it: the fill port is held from its QUIET step, which
  waits for fill staging to empty, through the read grant, two cycles of read latency, capture and the
  load into pass control, at least five cycles. This was read, not traced cycle by cycle.
- The late change: the incremental route of the change beside the kept wires never finished (three
  attempts, `runs/l1i_slice_eco.rst`), so every signal net of the changed slice is routed again,
  which misses the ECO's goals for cells added (3,003 against 1,800), removed (1,304 against 900) and
  nets routed again (12,857 against 3,600, full route 3). Full route 4 keeps the clock wires but left
  two clock-net shorts that sign-off's LVS finds, and the slew at `dec_window[107]` of the kept top's
  slices is 140.6 ps against 100 ps; the fixes for both are committed, and the route that carries them
  (full route 5) was stopped at landing with 20 markers left. The clock slew at TT of full route 3 (90.0 ps at five pins)
  was not measured again. No whole sign-off of either late-change level, flat timing, IR, scan shift,
  targets or hand-off views after the change were run on the routes of this landing, so release 1.0
  is not declared.
- `make signoff` has not been run once on a clean checkout of the landing commit.
- `doc/integration.rst` takes the top's outline, placement, pins and grid from the DEF of top-19 (the
  same as top-18's) and the clock arrival with the pin's driver from top-18's sign-off; the rest of
  the top's port slack table and IR figures come from top-20's hand-off set; top-22's set is built,
  and only its latency files were read into the notes.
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
| `make swap-LEVEL` | threshold swaps on the last ECO pass's route, which change no wire: faster cells on setup paths where hold keeps its margin, slower clock buffers with a single load on the clock paths of endpoints that still fail, a faster driver for a pin over its slew limit, slower cells on hold paths where setup keeps its margin, and, with `SWAP_PORT_REFERENCE` and `SWAP_PORT_CONTEXT`, outputs held to a reference level's arrivals (`flow/eco_swap.tcl`); the final stage reads it for the levels in `ECO_LEVELS` |
| `make eco-change-l1i_slice`, `make eco-change-TARGET` | the late change put into the routed slice of `build/l1i_slice` (`change.odb`), its logic repaired on a global route and every signal net routed again beside the kept clock wires as the route of `build/eco/l1i_slice`, and a flow target on that build, where the swap stage reads the route directly and holds the outputs to slice-23's arrivals within the kept top's hold slack (`eco/README.rst`) |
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
