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
signed off at 798f9c6 on top-18 without the ECO stage (`SIGNOFF FAIL`, 24 checks pass, `--record`).
LVS, routing, IR drop, equivalence, the RTL comparison, bench, coverage, mutants and all 24 gate-level
runs pass. DRC finds nothing and failed only on its pending row, which the trunk's new rule made stale
and which is now removed. The top misses setup (-34.6 ps), hold at FF (-6.5 ps, 5 endpoints), slew (35
pins over 320 ps) and the clock slew at TT at one pin (61.4 ps against 60 ps). Flat timing meets insertion (501.2 ps) and the fetch address (+168.5 ps), and
misses setup (-39.6 ps), hold (-5.3 ps) and skew (106.4 ps against 100 ps). The timing ECO stage takes
setup and hold in the flow's timing (+10.1 ps and +5.9 ps before its route), but its route of the top
is not settled (`runs/l1i_top_route.rst`). Every miss stands in `signoff/pending` with its figure and
cause.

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
| fill throughput (`bench_fill_cycles_per_line`) | at most 2.0 | 2.000 | 798f9c6, top-18 sign-off, bench run `workload` | met |
| fetch latency without contention | at most 5 cycles | 5 | 798f9c6, top-18 sign-off, `tests/targets` | met |
| slice die area (goal) | at most 7,520 µm² | 7,516.2 µm² | 224a817, slice-23 sign-off | met |
| slice utilization | 53% on the final layout | 52.8% | 0959c99, slice-23, `tests/targets` | met |
| slice setup and hold, sign-off | 0 ps or more | +9.3 ps at SS, +10.1 ps at FF | 224a817, slice-23 | met |
| slice clock latency and skew inside the slice | at most 190 ps, 30 ps | 188.9 ps, 49.2 ps at SS | 224a817, slice-23 | skew open |
| slice sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 27 checks, with `--record` (IR 0.27%, DRC, LVS, 24 of 24 gate-level runs, coverage, mutants); release bars pass (28 checks, 5fe2852) | 224a817, slice-23 | met |
| slice view pins | at most 100 ps of slew at the top | no slice pin over 100 ps in the top's sign-off (31 in top-16) | 798f9c6, top-18 | met |
| top die area (goal) | at most 121,000 µm² | 120,696 µm² | 798f9c6, top-18 sign-off | met |
| top setup, sign-off | 0 ps or more | -34.6 ps at SS on 148 endpoints | 798f9c6, top-18 without the ECO stage | open |
| top hold, sign-off | 0 ps or more | -6.5 ps at FF on 5 endpoints (fill data into beat 0 staging) | 798f9c6, top-18 without the ECO stage | open |
| top slew, sign-off | 320 ps | 35 pins over 320 ps at SS (worst 387.3 ps) | 798f9c6, top-18 without the ECO stage | open |
| top clock slew at TT | 60 ps | 61.4 ps at one clock pin | 798f9c6, top-18 | open |
| top DRC | no class beyond a stock block's | pass (the trunk at three times the minimum width) | 798f9c6, top-18 | met |
| top LVS, routing, equivalence, RTL comparison, structure, crossings, constraints, power, grid, exceptions | pass | pass | 798f9c6, top-18 | met |
| top bench, coverage, mutants, gate-level runs | pass | bench 16 of 16, coverage, mutants and 24 of 24 gate-level runs pass | 798f9c6, top-18 | met |
| static IR drop | at most 3% in all: 2.5% top, 0.5% slice | top 0.91% and 0.91% in `tests/ir` (each slice's current where it draws it), sign-off's ir check passes; slice 0.27% | 798f9c6, top-18; 224a817, slice-23 | met |
| clock insertion from the corner pin, flat | at most 595 ps | 501.2 ps at SS, 347.8 ps at FF | 798f9c6, top-18, `tests/flat` | met |
| skew across the hierarchy, flat | at most 100 ps | 106.4 ps at SS, 67.2 ps at FF (fabric_clk 5.7 ps) | 798f9c6, top-18, `tests/flat` | open |
| flat timing across both levels | 0 ps or more | setup -39.6 ps at SS; hold -5.3 ps at FF | 798f9c6, top-18, `tests/flat` | open |
| fetch address and gather paths, flat | 0 ps or more | address +168.5 ps, gather +399.2 ps | 798f9c6, top-18, `tests/flat` | met |
| flat against hierarchical slack of every slice pin | within 5 ps | 6,483 of 8,148 over, worst 45.4 ps | 798f9c6, top-18, `tests/flat` | open |
| channels between slices | at most 12 µm | 9.99 µm | 798f9c6, top-18, `tests/targets` | met |
| SLVT share | at most 35% of cells | 6.0% slice, 5.6% top | 798f9c6, slice-23 and top-18, `tests/targets` | met |
| four-state reset simulation | no control output unknown | pass | a737000, `tests/xprop/run.sh` | met |
| scan shift through every chain | every chain shifts its length | slice 2 of 2, top 20 of 20 | 798f9c6, slice-23 and top-18, `tests/scan_shift/run.sh` | met |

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
twelve runs passing at every `PREFIX_BYTES` value, the hand-off views (`make handoff`, tested on the
databases of top-14), and the late change's specification, patches and sign-off configurations
(`eco/`, `signoff/l1i_slice_eco.toml`, `signoff/l1i_top_eco.toml`), whose bench, coverage and mutants
pass on the patched RTL. Of the closure's targets, the slice's die area, utilization and sign-off, the
top's die area, DRC, LVS, flat insertion, the fetch address, channels and the SLVT share are met
(slice-23 and top-18).

Open (each in `signoff/pending` with its figure and cause):
- Slice: its clock skew (49.2 ps against a 30 ps share).
- Top, without the timing ECO stage: setup -34.6 ps (slice outputs through the resolver's select),
  hold -6.5 ps at five fill data inputs, slew at 35 pins over 320 ps, and one clock pin at 61.4 ps at
  TT. The ECO stage's repair takes setup and hold in the flow's timing, but its detailed route on the
  top is not settled: the single rounds that it ran left every changed net unrouted (found by
  sign-off's LVS on top-18), the router's usual rounds stopped at DRT-1231 on an untouched pin, and a
  full reroute on the stage's guides (bbc679a, 7db0a70) was killed for memory in its third round, with
  another sign-off running beside it.
- Flat: setup -39.6 ps, hold -5.3 ps, skew 106.4 ps at SS (93.9 ps in top-15), and 6,483 boundary
  slacks that differ by more than 5 ps between flat and hierarchical timing.
- The fill port takes a line every 8.4 cycles when every line queues a re-predecode, about 6.5 cycles
  for each against the plan's two (bench run admission); the cost is not explained yet.
- The late change (two-byte prefix): the slice's stage (`make eco-change-l1i_slice`,
  `flow/eco_change.tcl` and `flow/eco_cones.py`) finds the changed cones by simulation and proof and
  puts them into a copy of the frozen route, but it has not yet given a routed slice (its last run was
  on slice-22, not slice-23), and `tests/signoff.sh` expects from that target the finished slice that
  `make eco-change-gds-l1i_slice` and `eco-change-abstract-l1i_slice` would give. The sign-off of the
  ECO levels, the views after the ECO, `doc/integration.rst` from the final runs and release 1.0 are
  not done.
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
| `make eco-LEVEL` | the timing ECO stage on the routed database (the final stage reads its result for the levels in `ECO_LEVELS`, `l1i_top` unless given; top-18's final was made with `ECO_LEVELS=` on the command line) |
| `make eco-change-l1i_slice`, `make eco-change-TARGET` | the late change put into the routed slice of `build/l1i_slice`, written as the route of `build/eco/l1i_slice`, and a flow target on that build (`eco/README.rst`) |
| `make handoff` | the hand-off views of both levels (below) |
| `make model` | builds and checks the two Murphi models (outside CI) |
| `make gds-l1i_slice`, `make abstract-l1i_slice`, `make gds-l1i_top` | the flow: synthesis, floorplan, power grid, scan, placement, clock tree, global route, hold repair in scan shift, detailed route, final views and GDS; each stage keeps a checkpoint in `build/LEVEL/` and runs again only when its inputs' content changes (`make STAGE-LEVEL` stops at a stage) |
| `make picture-LEVEL` | draws the final GDS as `build/LEVEL/final.png` |
| `make signoff` | rebuilds both levels to GDS, runs `signoff` on each and the project's own checks, then the same after the late ECO (`tests/signoff.sh`); hours, outside CI |
| `make eco-change-l1i_slice` | the late change put into a copy of the frozen slice's route, as `build/eco/l1i_slice/route.odb` (`make eco-change-STAGE-l1i_slice` runs the flow's later stages there); not yet run to a routed slice |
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
