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

![Top level after placement, run top-4](runs/l1i_top_place.png)

The specification is in `doc/`: the design plan (`doc/plan.rst`), the interface specification
(`doc/interface.rst`) and the review table (`doc/design_review.rst`).

## Targets and results

Figures come from the runs named in `runs/README.rst`; "commit" is the commit whose files made the run.
Placed timing is at SS (0.63 V, 100 C) with 5% OCV, 40 ps setup uncertainty, estimated parasitics and
ideal clocks; no level has been routed yet.

| target | specification | measured | commit, run | state |
| --- | --- | --- | --- | --- |
| fill throughput (`bench_fill_cycles_per_line`) | at most 2.0 | 2.000 | c872252, bench run `workload` | met |
| fetch latency without contention | 5 cycles | 5 | c872252, bench run `fetch` | met |
| slice placed worst setup slack at SS | within 5% of 1.25 ns (-62 ps) | -4.3 ps | 69985bb, run slice-3 | met |
| top placed worst setup slack at SS | within 5% of 1.25 ns (-62 ps) | -9.3 ps (TNS -121 ps); -16.7 ps (TNS -81 ps) with supplies of repair buffers connected | 14512e1, run top-3; fbfd4c0, run top-4 | met |
| slice cells (planned about 22,000) | estimate | 9,188 placed (PREFIX_BYTES 4) | 69985bb, run slice-3 | see below |
| top own cells, size limit | at most 45,000 after synthesis | 67,671 | 14512e1, synthesis of run top-3 | open, in signoff/pending |
| slice utilization | 53% on the final layout | 49.8% after placement | 69985bb, run slice-3 | not final |
| SLVT share | at most 35% of cells | 3.3% slice, 3.3% top | slice-3, top-3 | met at placement |
| mutants caught (all / control) | at least 85% / 70% | 73.3% / 85% (22 of 30, 17 of 20) | 45a6efc, `signoff --only mutants` in `make ci` | all: open, in signoff/pending; control: met |
| clock insertion, skew, IR drop, flat timing, DRC, LVS | see the plan | not run | | open |

The slice is far below its planned 22,000 cells at every `PREFIX_BYTES` value (8,231 to 9,254 cells
after synthesis, `runs/prefix_bytes.rst`), so the default of 4 comes nearest and nothing is added to
reach the estimate. Its outline was corrected to 139.32 x 53.46 um core for the 53% target.

## What is closed and what is open

Closed: the specification and review table, the two Murphi models (`make model`), the reference
model, the RTL of both levels, the self-checking bench with nine runs that pass, constraints by mode
for both levels, the flow through placement for both levels, the floorplan check, the fill
throughput goal, and placed timing at SS within 5% of the period at both levels (-4.3 ps slice,
-9.3 ps top).

Open:
- Top size: 67,671 cells against the limit of 45,000 after three reductions (177,728, 92,970,
  64,129; registering the long paths then added 4,034). The carry table's 46-bit tags, the
  resolver's entry maps and the pass-control pool hold most of it. Listed in `signoff/pending`.
- Mutants: 22 of 30 caught over all modules at 45a6efc (26 needed; 17 of 20 in control logic
  passes). Two survivors cannot be reached from the ports (bit 25 of a counter and the parity-error
  capture, since a parity error needs a corrupted SRAM row), two look unobservable, and four need
  sharper tests (the fetch hold on the first re-predecode queue entry, the store discard by fill age,
  a crossing-record bit and a resolver stall). Listed in `signoff/pending`.
- `PREFIX_BYTES` values 2 and 3 are synthesized but not simulated; the bench runs with 4.
- Clock trees, routing, GDS, the full sign-off at both levels and flat timing are not run yet.
- Design review items F6 (a replaced carry-table entry loses the link to a resident line) and F7 (a
  flush leaves marks computed with flushed carries valid) are open in `doc/design_review.rst`.

## Using the repository

Tools: Yosys with `read_slang`, OpenROAD, Verilator, the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`, default `/opt/orfs/flow`), and the sign-off command `signoff`, which the project needs:
only `SIGNOFF PASS` from it is signed off. `make model` needs the Debian package `rumur`.

| command | what it does |
| --- | --- |
| `make sim` | builds the bench with Verilator and runs all nine runs (`tb/run.sh`) |
| `make model` | builds and checks the two Murphi models (outside CI) |
| `make place-l1i_slice`, `make abstract-l1i_slice`, `make place-l1i_top` | the flow: synthesis, floorplan, power grid, scan, placement; each stage keeps a checkpoint in `build/LEVEL/` and runs again only when its inputs' content changes |
| `make check-l1i_slice` | holds the placed slice to its floorplan and scan targets |
| `make ci` | the landing checks, also run by `.ci/run` |

The test command is `make ci` (`tests/ci.sh`, about 20 minutes on 8 cores): `signoff run --only lock,design,bench,mutants` on the
top, the slice flow through placement and its floorplan check, and `signoff run --early` on the placed
slice and the synthesized top. It ends with a line `N passed, N failed`.

`PREFIX_BYTES` (2 to 4) can be tried in synthesis without editing the RTL: `make synth-l1i_slice
PREFIX_BYTES=3`.
