=======================
Randers-L1I design plan
=======================

Randers-L1I is the fill and predecode unit of the instruction cache of a variable-length x86-class core.
It holds 32 KB of instruction bytes as 512 lines of 64 bytes and keeps four predecode marks for every
byte (start, two class bits and branch), so that the fetch unit can find instruction boundaries without
decoding lengths itself. It is built in ASAP7 for 800 MHz as eight copies of one hardened slice,
``l1i_slice`` (instances ``u_slice0`` to ``u_slice7``), and a top level, ``l1i_top``, that holds the
shared logic. Slice *k* owns bytes 8k to 8k+7 of every line. The ports, registers and every rule that a
testbench checks are in the Randers-L1I interface specification. This plan explains how the design works
and derives its sizes and margins.

Design
======

Filling a line
--------------

The L2 sends a line as two 256-bit beats with the slot chosen by the tag side. Fill staging in the top
collects both beats and gives every slice a 16-byte window, its own eight bytes and the next eight. For
slice 7 the next eight are bytes 0 to 7 of the next line, which we have only when that line follows
directly on the fill port (the paired successor). Every line waits one cycle in staging to see whether
that beat follows, and without it slice 7 decodes without next bytes.

The window register takes bytes 0 to 7 of whatever is on the fill port in that cycle. The beat flag
arrives 690 ps into the cycle, too late to choose between the port and zero in front of 64 registers
across the spine (run top-14 missed setup by 55.4 ps on that select). The pairing flag is registered
in the same edge, and slice 7's next bytes are zeroed behind the window register unless it is set, so
slice 7 never sees the bytes of an idle or unpaired bus.

Each slice length-decodes its eight positions speculatively, as if an instruction began at each one, and
returns a length, class and branch flag per position. A position can stop unfinished, because its
prefix run is longer than ``PREFIX_BYTES`` or because its deciding bytes run past its window. Then it
returns the next byte and the decoder state, and the top sends that state in a further pass to the
slice that holds the byte. Since one pass decides at most nine bytes and a window holds sixteen, a
position inside the line stops only after exactly ``PREFIX_BYTES`` prefixes. The requests of the next
pass are thus the stopped positions shifted by ``PREFIX_BYTES``, and two origins never meet on one byte.
Most lines need one pass.

The boundary resolver in the top walks the 64 lengths from each of the 16 possible entry offsets and
gives, for each, the start bits of the line and the carry into the next line. All 16 outcomes exist
before the carry into the line is known, so the one-cycle carry loop is only a compare and a 16-way
select. The carry comes from the line resolved just before when the new line is its sequential
successor, and otherwise from a 16-entry carry table searched by line address. The start, class and
branch marks go back to the slices, which write data and marks of one bank in all eight slices at the
same edge.

Fetching
--------

A fetch names a slot and a 32-byte half. The fetch arbiter at the east end of the spine sends the read
to the four slices of that half, which hold the read data in a register at their port edge. The top
gathers 384 bits, selects the half and drives the response five cycles after the request. The arbiter
holds a request whose bank is busy with a line write or whose slot has a line write pending, so a fetch
never returns a line that is being replaced.

Stores and re-predecodes
------------------------

A store invalidation from the load-store unit names a slot, a chunk of 8 bytes and a byte mask. The unit
reads the line back, clears its mark-valid bits, merges the bytes and sends the line through the same
predecode pipeline as a fill. A change of a known carry into a resident line queues the same kind of
re-predecode from the carry table, unless a line write to that slot has yet to resolve and will pick up
the new carry anyway. Both take one line slot of the pipeline.

The table holds 16 entries, so a resident line can lose its entry, and a later change of the carry into
it would go unnoticed. We then keep the line untracked with one flag per slot, and fetches see its mark
rows as cleared until the slot is written again. Writing a mark-valid clear into the SRAMs instead
would cost a line write for nearly every fill of a sequential stream, where each fill replaces the
entry of a line filled about fifteen lines earlier. At one line every two cycles with the banks
alternating, a clear in the cycle between two fills would follow or precede a write to its own bank by
one cycle, which the two-cycle spacing of a bank's writes forbids, so each clear would delay a fill.

Registers
---------

An AHB-Lite slave on ``fabric_clk`` (400 MHz, asynchronous) holds control bits, a status word and
snapshots of six event counters. Control bits cross to ``core_clk`` as levels, and the carry table flush
and the counter snapshot cross as request and acknowledge handshakes.

Pipelines
=========

The fill and predecode pipeline for a line that needs one pass is below. Beat 0 is accepted in cycle 0.

.. list-table:: Fill and predecode pipeline
   :header-rows: 1
   :widths: 12 52 36

   * - cycle
     - stage
     - placed in
   * - 0, 1
     - beats accepted into fill staging
     - spine, centre north
   * - 2
     - wait for the successor's beat 0
     - spine, centre north
   * - 3
     - windows driven to the eight slices (``dec_valid`` at the pins)
     - spine to slice input registers
   * - 4, 5
     - length decoders
     - slice
   * - 6
     - results driven to the top (``res_valid`` at the pins)
     - slice output registers to the spine centre
   * - 7, 8
     - per-slice maps and their composition over the eight slices
     - spine, centre
   * - 9
     - carry select, carry table update
     - spine, centre
   * - 10
     - start, class and branch driven to the slices (``wr_valid`` at the pins)
     - spine to slice write registers
   * - 11
     - data and mark write, landing at edge 12
     - slice SRAMs

A line that stops unfinished takes further passes before cycle 7. A pass request leaves a top register,
spends three cycles in the slice (input register, decode stage, output register) and its result is
registered in the top one cycle later, and the top needs one more cycle to form the next requests. Each
extra pass therefore adds five cycles to that line, and at most seven extra passes can follow pass 1
(``MAX_PASSES`` = 8). Class and branch go back to the slices with the start bits because a continuation
pass finishes a position in another slice than its origin.

Lines are resolved and written in acceptance order. A single-pass line uses its slices' decoders in one
cycle of two and the resolver loop in one cycle, so the unit sustains one line every two cycles, and
about six lines are in flight between acceptance and write. Extra passes take the decode cycles that
fills leave free, so the fill port goes on accepting while a line takes them, and the lines behind it
wait in their in-flight entries until it has been resolved. Each slice keeps a line in an in-flight
entry from cycle 3 until its write, about five entries at full rate out of eight. The three spare
entries cover about six cycles of delay at the resolver, one extra pass, before the fill port stops. On
realistic code, where a line with an extra pass is rare, the rate stays at one line every two cycles. A
store or queued re-predecode takes one line slot of the pipeline, but holds the fill port for longer. A
store holds ``fill_ready`` low for 7 to 8 cycles on an idle unit, and longer between fills, until the
lines in flight and the queued re-predecodes leave it room (interface specification, section Store
invalidation port). When every line queues a re-predecode, the bench run admission measures a line every
8.4 cycles, about 6.5 cycles of fill port for each re-predecode. The sequencer in the store invalidation
unit, which runs stores and re-predecodes through the same steps, accounts for most of it. The fill port
is held from the step that leaves IDLE, which waits for fill staging to empty, through the read grant,
two cycles of read latency, a capture cycle and the load into pass control, at least five cycles before
the port opens again. This comes from reading the RTL, not from a trace of the run.

Every line can queue one re-predecode at its carry table update in cycle 9. Reserving a queue entry
at the fill port for every line ahead of its update would need five entries at one line every two
cycles, since four lines are ahead of their update when a beat 0 is accepted, and with four entries it
would hold the port to one line every two and a half cycles. Instead, the carry select stage holds a
line whose update could queue an entry while the queue is full, and the fill port stops only while it
is full. The queue's four entries then keep the full rate whenever the queue has room (bench run
workload, 2.000 cycles per line). The held line waits for the head to start its read, and the head
never waits for a line behind it, because a fill drops the queued re-predecodes of its slot while it
waits in fill staging.

.. list-table:: Fetch read
   :header-rows: 1
   :widths: 12 52 36

   * - cycle
     - stage
     - placed in
   * - 0
     - request presented and accepted
     - east edge
   * - 1
     - request register, bank arbitration, address to the four slices
     - spine east end to the SRAM address pins
   * - 2
     - SRAM read, latched at edge 3 in the slice read register
     - slice
   * - 3
     - read data gathered, top register at edge 4
     - slice port edge to the spine east end
   * - 4
     - half select, parity, output register at edge 5
     - spine east end
   * - 5
     - response at the port
     - east edge

Floorplan
=========

Slice outline
-------------

The first estimate was about 22,000 cells for the slice, about 2,700 µm² with scan. Its four SRAMs take
2,155 µm² by their LEF footprints:

* ``fakeram_256x64``: 2 × 16.72 µm × 42.0 µm = 1,404.5 µm²
* ``fakeram7_256x34``: 2 × 8.93 µm × 42.0 µm = 750.1 µm²

The utilization on the final layout (cells, taps and macros over the core) must be 53%. Taps, hold
buffers on the SRAM inputs and the clock tree add about three points after placement (estimate), so the
first outline was sized for 50% before them:

* core area = (2,700 + 2,155) µm² / 0.50 = 9,710 µm²
* outline at 2:1 with the wide side horizontal: 139.32 µm × 69.66 µm = 9,705 µm², which is 2,580 sites of
  0.054 µm by 258 rows of 0.27 µm
* utilization before the additions = 4,855 / 9,705 = 50.0%

The slice synthesizes to far fewer cells than estimated, 9,254 after synthesis at ``PREFIX_BYTES`` = 4.
Placed, it has 9,188 cells and 1,297 taps, and its cells take 1,554 µm² against the estimated 2,700 µm².
The outline was therefore corrected after the first synthesis (design review, row DR10). An outline of
139.32 µm × 53.46 µm with the SRAMs in a row in the east half did not route, and the slice went back to
258 rows at 40.5% (run record Slice outline, clock tree and routing). The outline now follows from the
area that the final layout of slice-14 used, 40.5% of 9,705 µm², which is 3,930 µm² of cells, taps and
SRAMs:

* core area = 3,930 µm² / 0.53 = 7,415 µm²
* rows = 60.75 µm / 0.27 µm = 225, so the core is 7,415 / 60.75 = 122.0 µm wide, rounded down to
  2,259 sites of 0.054 µm = 121.986 µm
* core = 121.986 µm × 60.75 µm = 7,410.6 µm²
* die = (121.986 + 2 × 0.324) µm × (60.75 + 2 × 0.27) µm = 122.634 µm × 61.29 µm = 7,516.2 µm², within
  the sign-off goal of 7,520 µm²

The placed slice takes 50.6% of this core, and with the tree, hold cells and repair the final layout
takes 52.7% (run slice-20).

The SRAMs are 42.0 µm high, so they fill the lower 69% of the core, and M2 and M4, the only horizontal
routing layers of the slice, are blocked over them. Every wire that runs east or west past an SRAM must
therefore rise into the band above the SRAMs, 60.75 − 42.0 = 18.75 µm high, which has about 550
horizontal tracks on M2 and M4 after derating. An SRAM with logic on both sides is a wall that their
wires can cross only in that band, where the logic under the port edge already needs most of the
tracks. The arrangements tried at this outline differ in how much logic and how many SRAM signals lie
beyond such a wall (overflow after five rounds of global routing on the same netlist):

.. list-table::
   :header-rows: 1
   :widths: 12 60 14

   * - run
     - SRAMs west to east (gaps in µm)
     - overflow
   * - slice-15
     - data 0, 15, mark 0, 40.6, mark 1, 15, data 1
     - 3,774
   * - slice-16
     - data 0, 34.8, mark 0 and mark 1 back to back, 34.7, data 1
     - 8,540
   * - slice-17
     - mark 0, 8, data 0, 54.6, data 1, 8, mark 1
     - 1,450
   * - slice-20
     - data 0, 57.5, data 1, mark 0, 12, mark 1
     - 0

In the layout of slice-20 data SRAM 0 stands at the west edge, so nothing lies beyond it, and the two
data SRAMs face each other across the middle gap, which holds the decode logic. The two mark SRAMs face
each other across a channel at the east end, under the read ports, so the read marks of both banks
reach their registers without crossing an SRAM, and only the mark write data, the two bank addresses
and the enables (about 50 signals) cross data SRAM 1. The SRAM pins are on the west edge of the master
on M4, so data 0 and mark 0 are placed MY:

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - SRAM, west to east
     - orientation
     - x (µm)
     - pins face
   * - data 0 (``fakeram_256x64``)
     - MY
     - 0.344 to 17.064
     - middle gap
   * - data 1 (``fakeram_256x64``)
     - R0
     - 74.592 to 91.312
     - middle gap
   * - mark 0 (``fakeram7_256x34``)
     - MY
     - 92.422 to 101.352
     - east channel
   * - mark 1 (``fakeram7_256x34``)
     - R0
     - 113.376 to 122.306
     - east channel

The east channel is 12.0 µm wide and carries the 158 signals of the two mark SRAMs (each has an
address, enable, write, 34 bits in and 34 out), against about 430 vertical tracks on M3 and M5 after
derating. Data 1 and mark 0 stand back to back 1.11 µm apart. The middle gap is the rest of the width,
121.986 − 2 × 16.72 − 2 × 8.93 − 12.0 − 1.08 = 57.6 µm (57.53 µm on the track grid). Every SRAM stands
with its origin on the M4 track grid and its pin edge on the M5 grid, since the router could not reach
some of its 24 nm pins off the tracks. Slices route on M1 to M5.

Slice pins
----------

The slice ports of the interface specification (section Slice ports, ``STATE_W`` = 19) come to 767 pins:

.. list-table::
   :header-rows: 1
   :widths: 50 15

   * - group
     - pins
   * - clock, reset, scan
     - 8
   * - decode command (``dec_*``)
     - 296
   * - decode result (``res_*``)
     - 308
   * - write command (``wr_*``)
     - 47
   * - read (``rd_*``)
     - 108
   * - total
     - 767

M5 is vertical with a pitch of 0.048 µm in the ASAP7 technology LEF (``asap7_tech_1x_201209``). The pins
sit on the north edge, on M5 between the power straps. With one pin on every second track, 767 pins
need 767 × 0.096 µm = 73.6 µm, which is 60% of the 121.986 µm port edge, so the straps and a free track
between pins fit as well. The read data pins sit at the east end, over the mark SRAMs, and the clock
pin at the middle of the edge. The ten fetch address pins (``rd_valid``, ``rd_bank``, ``rd_row``) sit
over the middle gap halfway between the pin edges of data 0 and mark 1, the two SRAMs farthest apart,
about 48 µm from each, because the address must reach all four SRAMs within the 200 ps that the slice
keeps of its cycle. At that distance the path from the pin to data SRAM 0 takes 119.8 ps at global
route and misses setup by 27.0 ps (run record Slice outline, clock tree and routing, runs slice-15 to
slice-20), where slice-14, with about 25 µm to the farthest SRAM, met it.

Top outline
-----------

Four slices form the north row and four the south row, with 10 µm channels between neighbours and at both
ends. The south row is placed R0 with its ports on its north edge, and the north row MX, so that both
rows face a central spine that holds all top logic and carries the horizontal buses. The slices run as a
snake, 0 to 3 from west to east in the north row and 4 to 7 from east to west in the south row, so each
fetch half is one row.

The first estimate, with the first slice outline, was:

* width = 10 + 4 × 139.32 + 3 × 10 + 10 = 607.28 µm
* height = 69.66 + 100.68 + 69.66 = 240.0 µm, with a spine of 100.68 µm
* aspect ratio = 607.28 / 240.0 = 2.53

With the corrected slice outline of 139.968 µm × 54.0 µm and a spine of 100 µm, rounded to whole sites
and rows, the top core is 609.88 µm × 207.9 µm (126,793 µm², run top-2). The spine is then 99.9 µm high
and the aspect ratio 2.93.

The estimate for the top's own logic was 15,000 cells (about 1,840 µm² at the slice's cell mix), 3% of
the spine. The logic is far larger. The first netlist had 177,720 cells (run top-1, in the run record
Top trial placement of the first RTL). After the fixed-shift pass scheme and the size cuts, the
versions since synthesize to 64,129 to 67,671 cells against the specification's limit of 45,000
(64,129 in run top-2, in the run record Top placement after rework). Most of it is the 16-entry carry
table with its 46-bit tags, the resolver's entry maps and the pass-control pool. Even so, the
10,301 µm² placed in run top-2 fill about 17% of the spine, so the spine height is still set by its
wires.

Just west of the centre, the decode, result and write buses of slices 0, 1, 6 and 7 (651 wires each) and
their read buses (108 each) cross one vertical cut, 3,036 wires in all. The centre buses have M2 (six
tracks per row, about 2,240) and M4 (0.048 µm pitch, 2,097 tracks), so they use about 60%. The read
buses need 864 track widths on M6 (1,573 tracks) with the wide rule, about 55%. These track counts are
estimates for the first spine of 100.68 µm, and the first global route decides whether the spine keeps
its height.

Fill staging sits at the centre of the north side of the spine with the fill pins above slices 1 and 2.
The store invalidation logic sits at the centre of the south side with its pins below slices 5 and 6.
The resolver and carry table take the centre, the fetch arbiter and merge the east end, and the AHB-Lite
block the west end. The top routes on M1 to M7 and crosses slices only on M6 and M7.

Top pins
--------

.. list-table::
   :header-rows: 1
   :widths: 12 40 10 38

   * - edge
     - ports
     - pins
     - placement
   * - north
     - fill
     - 316
     - M7 above slices 1 and 2, 40.4 µm at two tracks (0.128 µm) per pin
   * - south
     - store invalidation
     - 134
     - M7 below slices 5 and 6, 17.2 µm
   * - east
     - fetch request and response
     - 402
     - M4 and M6 within the spine, 38.6 µm at 0.096 µm per pin
   * - west
     - AHB-Lite (86), scan (42), ``fabric_clk``, ``fabric_rst_n``, ``core_rst_n``, and ``core_clk`` at
       the south end
     - 132
     - M4 within the spine, ``core_clk`` at the southwest corner
   * - total
     -
     - 984
     -

Clocking
========

``core_clk`` enters at the southwest corner. The top builds its own trunk on M6 and M7 from the corner to
the middle of the spine, then an H-tree along the spine's centre line to a tap at each column of slices,
and local trees below the taps. Every slice clock pin is thus as far from the corner as the farthest
one: up the west end to the centre line, east to the column, and across half the spine to the pin. In
top-14 that is 118 µm, 301 µm, 225 µm and 50 µm, about 700 µm of route in all, and with the smaller
slice outline of about 122.6 µm by 61.3 µm it comes to about 625 µm. Clock buffers are LVT or SLVT at
both levels because RVT repeaters miss the insertion cap over that distance (design review, row DR8).

.. list-table:: Clock budgets
   :header-rows: 1
   :widths: 40 20 20 20

   * - quantity
     - top
     - slice
     - kept
   * - insertion, corner pin to register (at most 595 ps)
     - 380 ps to the slice pin
     - 190 ps
     - 25 ps
   * - skew across both levels (at most 100 ps)
     - 60 ps
     - 30 ps
     - 10 ps

The top balances the slice pins with the slice latency taken from its abstract, and the 10 ps kept cover
the error of that latency against the flat design. Gated branches are balanced with free ones at both
levels, and skew and insertion are measured on the flat routed design. ``fabric_clk`` drives only the
AHB-Lite block and its synchronizers at the west end.

In the slice we build the first level ourselves. A BUFx16f beside the clock pin drives the 14 clock
gates and one plain buffer that stands in for a gate in front of the free registers and the SRAMs, so
that every branch passes the same two stages. The tree builder then makes a subtree below each gate and
below that buffer, and each SRAM clock pin gets a buffer of its own in its pin channel. Last, the flow
measures the mean latency of every group and puts a chain of small buffers in front of each group that
is early, in three rounds. Left to itself the builder had balanced the gates against the free registers
with a chain of six delay buffers and hung the SRAMs on leaves up to 57 µm away, for latencies from
210 to 303 ps (run record Slice outline, clock tree and routing).

At the top, the flow reads the columns and the spine's centre line from the clock pins of the placed
slices, so the same script serves any slice outline. A BUFx16f SLVT stands at the corner pin, and the
trunk runs from it up the west end and east along the centre line to the middle of the columns, in equal
segments of at most 120 µm with a BUFx16f at each joint (four buffers over 419 µm in top-14). At each
split point of the H-tree there is one buffer for each side, so that every net carries a single run: 150
µm to the middle of each pair of columns, then 75 µm to each column's tap. The trunk and the H-tree
carry a non-default rule of double width and double spacing on M6 and M7, although the global-route
stage still clears every such rule at the top, so for now they route at single width. A tap drives one
buffer for each of its two slice clock pins, which runs the last 50 µm to the pin, one buffer for the
column's registers and one for its clock gates. The builder makes the local trees below the last two and
below every gate. Each split buffer sees the inputs at the end of its run through the whole wire
resistance, so we keep those inputs few: with the slice drivers and the columns' buffers at the split
point before the taps instead, the slice pins were reached 45 ps later.

Each gated group is kept as a cluster near its gate. A gate whose registers spread over more than
150 µm, or that drives more than 400 registers, gets a copy for each column that holds at least 16 of
its registers, and a column's part of more than 400 is halved along its longer side. Every copy has
the original's enable and test enable, stands at the middle of its part and hangs on its column's
gate buffer. With one gate for the whole group, pass control's request gate (241 registers over 400 µm)
was the latest group by about 130 ps and set every other group's delay (top-12), and its subtree
carried the clock pins over the TT slew limit (top-14). Now the resolver's three stage gates, its
command gate, pass control's request, engine and pool gates and the fill window and beat-0 gates are
split, 12 gates into 40 (run record Top clock tree trials, tree-15e). The builder also leaves a few
registers on an upper net of its tree or far from their cluster, so the registers of every net whose
clock pins read over 50 ps of slew get a leaf buffer for each 30 µm square that holds some of them. A
square more than 110 µm from the net's buffer hangs on that buffer's input instead, because there its
wire costs about as much as the stage it skips.

The router keeps clock nets above the leaves on M6 and M7, so the trunk and the upper branches run
there. The balancing then treats each slice clock pin as a group whose registers follow it by the
slice's own mean latency, which the slice's view stage writes for each corner, and brings every group
to the latest slice. A group that is later than the slices keeps its own latency, because balancing to
the latest group had delayed the slices for a top group 20 ps later. At the end the stage prints its
insertion and skew estimate over every clock pin of ``core_clk`` at placement parasitics, with each
slice's registers at its pin plus the slice's mean latency.

Clock gates (``l1i_clock_gate``) guard the wide register groups: fill staging, windows, read registers
and the carry table. The fill port's 690 ps input delay leaves too little room for a gate's enable,
because the gate's clock pin leads its registers by the gate's own subtree. The beat registers of fill
staging therefore load the bus in every cycle in which their beat can be accepted, and their gates are
enabled from staging registers alone. For the same reason the resolver's input stage is gated on any
line that pass control may offer, without the OR of the slices' stop bits, and only its valid bit says
whether a line was taken. In ``shift`` both clocks
run at 100 MHz and ``scan_mode`` opens every gate through its test enable. Each slice has two chains, and the top three ``core_clk`` chains and one
``fabric_clk`` chain, and no chain mixes clocks.

Timing budgets
==============

Every slice input and output is registered within a few microns of its pin, except the read command.
A path that crosses the slice boundary also pays the setup uncertainty, the skew between the levels and
clock OCV, so the 1,250 ps period is split as below.

.. list-table:: Slice boundary budgets
   :header-rows: 1
   :widths: 34 22 22 22

   * - path
     - top
     - slice
     - kept
   * - every boundary path
     - 690 ps (55%)
     - 375 ps (30%)
     - 185 ps (15%)
   * - fetch read command, top request register to SRAM address pins
     - 865 ps
     - 200 ps
     - 185 ps

The kept 185 ps hold 40 ps of uncertainty, up to 100 ps of skew and about 40 ps of OCV, which is 5% of
about 800 ps of launch and capture clock path below the spine centre (estimate), 180 ps in all.

The read command is the exception. It leaves the request register at the east end and must reach the
SRAM address pins of slice 0 or 7, 530 to 620 µm away, in the same cycle, so its slice share is only the
route from the pin through the address multiplexer to the SRAM. That was 150 ps while the four SRAMs
stood together under the pins. Spread across the slice's width, the farthest is 48 µm from the pins, and
at 150 ps the address missed setup by 20.6 ps (slice-20), so the slice now keeps 200 ps and the top,
whose part of the path had 237 ps to spare in flat timing (top-14), keeps 865 ps. It runs on M6
and M7 with strong repeaters and a wide rule, as do the read data buses, which have a whole cycle from
the slice read register to the gather register.

The port budgets of the top are the specification's: 690 ps input delay on the fill and store ports,
560 ps on fetch requests, 500 ps output delay on fetch responses, and 1.25 ns of the 2.5 ns period on
the AHB-Lite ports. In ``shift`` every port is budgeted at half the 10 ns period. Ports are driven by
``BUFx2_ASAP7_75t_R`` and loaded with 4 fF in the budgets.

The scan ports move data only in ``shift``. In ``func`` the scan enable is low, so ``scan_in`` reaches
no register, and ``scan_out`` is not sampled, so the functional constraints check only their hold. The
testbench drives ``scan_in`` with changing values in every functional run to show that the function
does not depend on it.

Timing ECO
----------

The timing ECO stage (``make eco-LEVEL``) repairs the routed database in place. It times the design on
the extracted parasitics of the detailed route and repairs slew and capacitance, setup and hold with the
margins of the global-route stage (10%, 10 ps and 12 ps), or with ``ECO_SETUP_MARGIN`` and
``ECO_HOLD_MARGIN`` where a run gives them. A net that repair leaves alone keeps its extracted values,
and a net that it changes is timed on a new global route once repair updates its changes. Only new and
resized cells are legalized, and every other cell keeps its place. The changed nets are routed again,
first globally and then in detail, while every other net keeps its wires. A late functional change goes
through the same stage as a Tcl file of netlist edits (``ECO_CHANGES``), which is applied before repair.
The stage writes ``eco.odb`` and a list of the cells added, removed, resized and moved and of the nets
routed again (``eco/changes.txt``).

Where the route leaves markers that the database did not have before, and three rounds pass without
a new low after the route's whole schedule has run, every net with a wire on M1 to M3 within 2 µm of
one of them loses its wires and is routed again, and the spot grows by 2 µm each time, up to three
times. A route that fails leaves its database in the stage's reports (``unfinished.odb``).

Repair times a net that it has just made without its wire until it updates its changes, so the stage
can leave a repeater too weak for the wire that the route then gives it. A second pass of the stage on
its own result (``make eco2-LEVEL``, which writes ``eco2.odb`` and ``eco2/changes.txt``) sees every
such wire extracted, gives each slice pin over its slew limit a buffer beside it, and repairs slew
again after setup repair. The top takes the second pass (``ECO2_LEVELS``).

Each route of the stage also moves timing on its own, because it routes again every kept net whose wire
runs along a pin outside the pin's access gcell (about 2,000 on the top, whatever the pass changed),
every kept net with an M1 or M2 wire over a changed cell, and the top's clock trunk. On top-21 the
second pass's route took setup from +5.35 ps to -22.92 ps, mostly on such nets. The swap stage
(``make swap-LEVEL``, ``flow/eco_swap.tcl``) therefore follows the last pass and changes only the
threshold variant of cells, which in ASAP7 differ in their implant layers alone, so no wire moves and
the extraction stays exact. It gives the cells on a setup path under the margin a faster variant
where their hold keeps its margin, and then slows the capture clock of an endpoint that still fails:
a buffer on its clock path whose output has a single load, such as a delay chain in front of a clock
gate, takes a slower variant where the endpoint gains and the design's worst and total setup slack
and its worst hold slack do not fall. Those clock swaps move the mean clock latency from which the
port budgets count, so the constraints are then read again and the setup swaps run once more. Last,
a pin over its slew limit gets a faster driver, and the cells on a hold path under the margin a
slower variant where setup keeps its margin. The resizer's own threshold repair is not used, because
on a routed database it takes the wires off the nets of every cell that it swaps.

All of these stages time the functional mode, where the reset ports' hold and removal are false
paths, so only the shift stage, on the global route, times the reset ports' path through the scan
bypass into the synchronizers' reset pins. The shift swap stage (``make shift_swap-LEVEL``,
``flow/shift_swap.tcl``) therefore reads the swap stage's result in scan shift mode, from its own
extraction at SS and FF, and gives the cells on a shift hold or removal path under the hold margin a
slower variant where the endpoint gains and the cell's shift setup keeps its margin. OpenSTA keeps
the exceptions of one constraint file when it reads another, and the functional file makes the reset
ports' hold false, so each mode is timed in a session of its own: after the shift session, a
functional one with the scan enable held low gives a swapped cell its old variant back where its
setup slack falls under the setup margin, and stops if the worst setup slack does; a last shift
session stops the stage if a shift hold or removal path misses. The final stage reads ``shift_swap.odb`` for the levels named in ``ECO_LEVELS`` and
the detailed route for the others.

The late change is routed differently (``eco/README.rst``). Its cells go in without repair, and on
slice-23 routing them beside the kept wires never finished, so the change's database loses every
signal wire, its logic is repaired on a global route with every old cell in place, and the slice is
routed again (``flow/eco_reroute.tcl``) before the swap stage finishes it. The clock nets keep the
signed-off slice's wires, since the slice's clock latency, and with it the timing at its ports that
the kept top relies on, must stay as it was.

Power
=====

Each slice has M1 and M2 rails and M5 straps, 0.12 µm wide with VDD and VSS 0.072 µm apart and a pair
every 5.4 µm, and its power pins are those straps. The static drop must stay within 3% of the supply on
each rail, and the drops of the two levels add. The slice takes 0.5% and the top 2.5%. Sign-off
measures the drop at the typical corner, so the top's share is 17.5 mV of 0.7 V on each rail.

.. list-table:: Power estimates
   :header-rows: 1
   :widths: 40 20 20 20

   * - item
     - per slice
     - whole unit
     - current at 0.7 V
   * - SRAMs, 2 × 3.0 mW + 2 × 2.0 mW per slice
     - 10 mW
     - 80 mW
     - 114 mA
   * - slice logic, taken equal to the SRAMs until measured
     - 10 mW
     - 80 mW
     - 114 mA
   * - top logic, at the slice's power per cell
     -
     - 7 mW
     - 10 mA
   * - total
     - 20 mW
     - 167 mW
     - 238 mA

A slice thus draws about 29 mA through its M5 straps, so its grid may have an effective resistance of
at most 3.5 mV / 29 mA = 0.12 Ω from the strap pins to the farthest cell.

Where the current is drawn
--------------------------

The sign-off of top-14 measured 171 mW on the sustained workload, 244 mA on each rail. Each slice takes
20.1 mW (28.7 mA), and the slice's own drop analysis (slice-14) draws about 27 mA of it under the four
SRAMs, not across the slice. Each SRAM draws about 6 mA on each rail along the one strap pair over its
supply pins, evenly over its 42 µm height, which is 0.14 mA per µm of strap. The SRAMs stand along the
slice's far edge, and at the top that is the north or the south edge of the die. The top's own logic
takes 10.4 mW (15 mA) spread over the spine, about a twentieth of the current density of the SRAM bands.
The SRAM straps therefore set the top's grid.

Top grid
--------

The top keeps M1 and M2 rails and M5 straps in the spine, and M6 straps (0.288 µm, a pair at most every
5.4 µm) across the whole die, which cross every slice strap. Over each slice an M7 pair (0.544 µm, the
widest M7 the technology allows) stands right above every strap pair of the slice, and elsewhere the M7
pairs are 10.8 µm apart. M8 and M9 carry no signals, so they form a dense mesh of VDD and VSS pairs,
1.6 µm wide and 1.0 µm apart, with an M8 pair at most every 6.25 µm and an M9 pair every 12.5 µm. The
via arrays are those that passed the deck at these widths, with a cut pitch of 78 nm for V6 and 114 nm
for V8.

The SRAMs draw their current right up to the die's north and south edges, so the horizontal pairs must
reach both edges. The M6 and M8 pitches are therefore fitted to the core height, so that the last pair
stands as close to the north edge as the first to the south edge (1.4 µm for M6). With fixed pitches
counted from the south edge, the last M6 pair of the 122.6 µm slice outline stood 4.5 µm from the north
edge, and the slice's strap alone carried the current of those 4.5 µm, about
0.14 mA/µm × (4.5 µm)² / 2 × 3.9 Ω/µm = 5.5 mV.

From the middle of an SRAM strap to a bump, one rail's current passes the segments below. The figures
are estimates with sign-off's resistances: 0.463 Ω per square on M5, 0.38 on M6 and 0.401 on M7 to M9,
and per cut 11.8 Ω on V5, 8.2 Ω on V6 and V7 and 6.3 Ω on V8.

.. list-table:: Drop along an SRAM strap, one rail
   :header-rows: 1
   :widths: 30 40 30

   * - segment
     - what sets it
     - estimate
   * - slice strap (3.9 Ω per µm) to the nearest M6 strap
     - M6 pairs 5.4 µm apart: 0.14 mA/µm × (5.4 µm)² / 8 × 3.9 Ω/µm
     - 2.0 mV
   * - V5 under each M6 strap
     - two bar cuts (5.9 Ω) carry 0.76 mA
     - 4.5 mV
   * - M6 to the M7 strap above, V6
     - no M6 path, 28 cuts (0.29 Ω) carry 0.76 mA
     - 0.2 mV
   * - M7 (0.74 Ω per µm) to the nearest M8 strap
     - M8 pairs 6.25 µm apart: 0.14 mA/µm × (6.25 µm)² / 8 × 0.74 Ω/µm
     - 0.5 mV
   * - M8 and M9 to the bump pad
     - a pad of one rail every 1,250 µm², up to 10 mA a pad (below)
     - 3.2 mV
   * - total
     -
     - 10.4 mV (1.5%)

V5 is the largest segment. Halving the M6 pitch over the slices halves it, but M6 is the top's only
horizontal routing layer over the slices, and the grid meets the share without it.

The mesh of one rail spreads current like a sheet of 0.401 × 6.25 / 1.6 = 1.6 Ω along M8 and 3.1 Ω along
M9. Current gathered onto a pad of 8 µm radius from a cell of 20 µm radius drops about
I × √(1.6 × 3.1) / 2π × ln(20 / 8) = 0.32 Ω × I. With each rail's pads 50 µm apart, as in top-14, a
pad would serve 2,500 µm², up to 20 mA over the SRAMs, from a wider cell, which is about 9 mV. Pads of
16 µm stand at least 25 µm apart, so that neighbours keep 9 µm between them, and the SRAM bands take the
densest arrangement that allows. Each band holds two rows of pads 25 µm apart, centred on the SRAMs,
with a pad on every second M9 pair and the rails alternating along each row and from row to row. A pad
of one rail then serves 25 µm × 50 µm: 6.5 mA on average where the SRAMs spread over the width of a
122.6 µm slice, and up to 10 mA where they crowd into the east half of a 140 µm slice, which gives the
3.2 mV above. The spine's current
density is a twentieth of the bands', so its rows stand up to 50 µm apart.

The grid and the bumps follow the outline. The M7 pairs over a slice take their offset from the slice's
own power pins, and ``signoff/bumps.py`` reads the die, the slices, the SRAM height and the M9 straps
from the grid's database, so a new slice outline moves the bumps with it. The sign-off configuration
feeds each rail at its pads, each pad as points along 16 µm of its M9 strap. The measured drops are in
the run record Power grid for the slices' currents. The logic figures of the estimates above are
replaced by the power from the activity of the sustained-workload testbench run when it exists.
