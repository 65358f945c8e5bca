=======================================
Slice outline, clock tree and routing
=======================================

The first routing of the slice (runs slice-5 to slice-8) found that the outline of run slice-3, sized
for the 53% utilization target, cannot be routed, and that the SRAM pins need their own care. Run
slice-7 reached GDS and is the database that went to sign-off.

Outline
=======

At 139.32 µm × 53.46 µm (198 rows) the four SRAMs, 42 µm high, leave a band of 11.5 µm above them.
Every net of their 632 pins leaves its channel northward and then runs west or to the ports in that
band, because M2 and M4 are blocked over the SRAMs and only M5 crosses them. Global routing overflowed
over the SRAM row (``build/.../cong.rpt``, overflow summed in 10 µm squares, all of the worst between
x = 70 and 90 µm, over data SRAM 0 and its channel)::

  Layer   Resource  Demand  Usage (%)  Total Overflow
  M2         88944   44609     50.15%            3193
  M3        165488   74128     44.79%             462
  M4        143266   54356     37.94%            1113
  M5        132691   27762     20.92%              74

Three attempts at this outline failed:

.. list-table::
   :header-rows: 1

   * - attempt
     - global routing
   * - 8.6 µm channels, layer derating 0.5 / 0.3 / 0.2 (run slice-5)
     - 4,842 after 5 iterations, not converged after 50 (stopped)
   * - the same with derating 0.25 / 0.15 / 0.1
     - 2,135 after 30 iterations
   * - 14.04 µm channels (the SRAM row reaches 10 µm further west)
     - 10,166 after 5 iterations, not converged after about 160 (stopped)

The outline went back to the plan's first one, 139.32 µm × 69.66 µm (258 rows), which leaves a band
of 27 µm. With 8.6 µm channels the overflow then sat inside the channels (1,438 after five iterations,
at x = 90 to 130 µm): each channel carries the pins of one data and one mark SRAM, 316 signals, against
about 310 vertical tracks on M3 and M5 after derating. Channels of 14.04 µm (about 490 tracks)
removed it: run slice-6 routed globally with no overflow (setup -4.7 ps, hold +7.4 ps at global route). The utilization is then 38.8% after
placement against the 53% target, which stands in ``signoff/pending`` as ``slice_utilization``.

Clock tree
==========

The tree builder alone (run slice-5, at placement parasitics) put the 14 clock gates on a macro tree,
delayed the free registers with six delay buffers (115 ps) to match, and hung the SRAMs on leaves
24 to 57 µm away::

  registers 2,319   latency 210 to 303 ps, mean 270 ps
  SRAM clocks       281 to 351 ps
  hold after repair -98.4 ps (rd_valid to g_bank[0].u_mark.u_ram, 1,241 hold buffers)

The flow now builds the first level itself: a BUFx16f at the clock pin drives the 14 gates and a
stand-in buffer for the free registers and SRAMs, the builder makes the subtrees below them, each SRAM
clock pin gets its own buffer in its channel (its leaf wire had been 116 ps long with a slew of
265 ps), and chains of small buffers in front of the early groups bring the group means together.
At placement parasitics the group means then lie between 186 and 200 ps.

SRAM pin access
===============

Detailed routing stopped twice with ``DRT-0255`` (no path) at pins of data SRAM 1, first at its clock
pin and then at ``wd_in[21]``. The SRAM pins are 24 nm squares on M4 at 0.012 µm plus multiples of
0.048 µm from the origin, and the SRAMs stood at y = 0.27 µm, 0.03 µm off the M4 tracks. The floorplan
now puts each SRAM's origin on the M4 grid in y and its pin edge on the M5 grid in x.

Routed slice (run slice-7)
==========================

Detailed routing converged to no violations in 23 minutes on 8 threads (peak 15.3 GB). The final stage
fills the rows and extracts with the platform's rules. From ``build/l1i_slice/final/`` and the targets
script's layout figures::

  worst slack max 3.31      (setup, SS)
  worst slack min -1.49     (hold, SS: scan_in[1] to a window entry flop)
  cells 11551, taps 1567, SLVT 709 (6.1%)
  utilization 40.47% of 9705 um2
  register latency 136 to 234 ps (SRAM clock pins latest, 98 ps of skew)

Two faults showed in this layout. The ``scan_mode`` net reached the clock gates' test enables with a
slew of up to 409 ps against their 320 ps limit, because repair leaves a net alone that both modes hold
constant. The SRAM clocks came about 40 ps after the registers, since a BUFx4f took 54 ps to drive the
26 fF clock pin.

Run slice-8 (bd20df0)
=====================

The scan stage now builds a buffer tree for ``scan_mode``, the SRAM clock buffers are BUFx12f, and the
SRAMs are clocked on purpose 30 ps after the registers (group means 191 to 204 ps, SRAMs 226 to 234 ps
at placement parasitics). At global route setup was -17.2 ps (fetch address to data SRAM 0's far
pins) and hold +15.0 ps. Detailed routing then fell from 4,998 to 13 violations in 41 iterations, and
the 42nd iteration had run for 39 minutes without finishing when it was stopped. The violations were
not located. This run went no further, so sign-off runs on the layout of slice-7, and the two faults
above stand in it.

Runs slice-9 to slice-11: hold at the fast corner
=================================================

Sign-off of slice-7 found hold misses at FF (up to -26.9 ps at the mark SRAMs' write data), because
the flow repaired hold at SS only. From 71cf9ac every stage loads SS and FF. With the old margin of
15 ps the tree stage of slice-9 wanted a buffer on nearly every scan input and stopped at repair's
buffer limit (RSZ-0060); at 6 ps it inserted 2,191 hold buffers, and detailed routing fell only from
10,994 to 3,602 violations in seven iterations of about six minutes, so it was stopped.

Two causes were found. The scan chains had been stitched by location before the tree, so neighbours
sat on different clock leaves, and 5% OCV on the divergent clock paths ate the hold margin of a direct
scan link. Run slice-10 restitched the chains by clock leaf after the tree (e7046ce): 702 endpoints
and 1,279 buffers, but routing still fell slowly (1,055 violations after 14 iterations). Most of the
remaining buffers sat at the SRAM inputs, each of which wants about 50 ps of hold at FF, in the pin
channels. Run slice-11 (f255de7) lets hold repair use the platform's HB delay cells: 271 cells for
the same 702 endpoints, and detailed routing started at 1,061 violations instead of 10,994.

.. list-table::
   :header-rows: 1

   * - run
     - hold endpoints at the tree stage
     - hold cells
     - detailed route
   * - slice-9
     - 1,633
     - 2,191 buffers
     - 10,994, then 3,602 after 7 iterations, stopped
   * - slice-10
     - 702
     - 1,279 buffers
     - 1,055 after 14 iterations, stopped
   * - slice-11
     - 702
     - 271 delay cells and buffers
     - 1,061, then 823 after the first iteration

Run slice-12: the scan-out end of a restitched chain
====================================================

Sign-off of slice-11 passed everything but found the final netlist unequal to the synthesized one at
one output:

::

   FAIL  equiv        5 of 6 items passed, 76 s
           fail outputs: 1 of 406 outputs differ from the synthesised netlist: rd_marks[31]

The flop behind rd_marks[31] ended chain 1, and placement had put a buffer on its output that fed
both the inverter to rd_marks[31] and the output buffer of scan_out[1]. The restitch walked back from
the port through every buffer and moved that shared buffer's input to the chain's new last flop. It
now moves only the input of buffers that serve the port alone (63d4144), and slice-12 repeats the
tree stage and everything after it.

Slice-12 routed to zero violations in 25 iterations. Sign-off (``build/signoff/l1i_slice``) passes DRC,
LVS, equivalence, routing, grid, IR drop (0.27%), crossings, electrical, bench, gate-level runs (22 of
22) and coverage (100% of lines and branches). Setup is +7.1 ps at SS. Three endpoints still miss hold,
rd_valid into the chip enable of the bank 1 mark SRAM, by 0.8 ps at TT and 2.3 ps at FF. The mutants on
the slice alone catch 25 of 30, one short of 85%. Utilization is 40.3%.

Run slice-14: repair on the last global route
=============================================

Slice-13 missed sign-off by single endpoints: setup -8.4 ps into a data input of a data SRAM, hold
-1.0 ps at a scan input, and 11 pins just over the 320 ps slew limit (worst 328.5 ps). The flow had
repaired them on the first global route, before the full route that detailed routing follows, and
with no margin over the router's estimate. From dde6842 the global-route stage repairs a second time
on the routes of its last full route, with margins of 10 ps for setup, 9 ps for hold and 10% for slew
and capacitance (run record Top clock tree, hold and global route, "Reading top-12").

Slice-14 is the slice of ``make signoff`` on a clean checkout of dde6842, at 8 threads. Global route
read +3.5 ps of setup before its second round; repair could not lift the last 12 endpoints to the
10 ps margin, so the stage ended at +3.5 ps as well. Detailed routing reached zero violations in 27
iterations, and the flow's extraction then read +10.8 ps.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - slice-13
     - slice-14
   * - setup at SS
     - -8.4 ps
     - +10.2 ps (``rd_row[5]`` into a mark SRAM address)
   * - hold, worst corner
     - -1.0 ps at FF
     - +3.4 ps at FF (``rd_valid`` into a mark SRAM chip enable)
   * - slew at SS
     - 11 pins over, worst 328.5 ps
     - none over, worst 308.4 ps
   * - clock latency and skew at SS
     - 188.5 ps and 39.6 ps
     - 192.1 ps and 48.9 ps
   * - utilization
     - 40.3%
     - 40.5%

Every sign-off check of the slice then passed, and it failed only on its three pending rows, which
covered nothing any more; they were removed at 217f456. The clock latency and skew inside the slice
stay over the plan's shares of 190 ps and 30 ps (the SRAMs are clocked 30 ps after the registers on
purpose).

Runs slice-15 to slice-20: the outline of 225 rows
==================================================

The slice now has a core of 121.986 µm × 60.75 µm (2,259 sites by 225 rows) in a die of 122.634 µm ×
61.29 µm, 7,516.2 µm² against the sign-off goal of 7,520 µm². Every run starts from the same synthesized
netlist (9,254 cells) and places to 50.6% to 50.8% of the core. The SRAMs fill the lower 42 µm, so
M2 and M4 run only in the band of 18.75 µm above them, and the runs differ in where the SRAMs stand.

We judged each arrangement by five rounds of global routing with the flow's layer derating, on the
database after the tree stage (after placement for slice-20), and by the flow's own global-route stage
where it was run. Overflow is the sum of the router's final congestion report:

.. list-table::
   :header-rows: 1

   * - run
     - SRAMs west to east (gaps in µm)
     - placed WNS (ps)
     - overflow after 5 rounds
     - flow's global route
   * - slice-15
     - data 0 MY, 15.0, mark 0 MY, 40.6, mark 1 R0, 15.0, data 1 R0
     - -0.2
     - 3,774 (M2 2,348, M4 1,375)
     - not converged after 311 rounds and 6 dropped clock rules, stopped at 21 minutes
   * - slice-16
     - data 0 MY, 34.8, mark 0 R0, 1.1, mark 1 MY, 34.7, data 1 R0
     - -0.9
     - 8,540
     - not run
   * - slice-17
     - mark 0 MY, 8.0, data 0 MY, 54.6, data 1 R0, 8.0, mark 1 R0
     - +0.6
     - 1,450
     - not converged after 239 rounds, stopped at 12 minutes
   * - slice-18
     - data 0 MY, 8.0, mark 0 MY, 54.6, mark 1 R0, 8.0, data 1 R0
     - -3.2
     - 2,932
     - not run
   * - slice-19
     - as slice-17, ports only over the data SRAMs and the middle gap
     - -3.2
     - 1,406
     - not converged after 194 rounds, stopped
   * - slice-20
     - data 0 MY, 57.5, data 1 R0, 1.1, mark 0 MY, 12.0, mark 1 R0
     - -2.7
     - 0
     - no overflow after 4 rounds, and none after repair

The overflow of the first five runs lies beside an SRAM that has logic on both sides. In slice-15
it sat over mark SRAM 0 (x = 30 to 40 µm) at every height, where the logic of the west channel and of
the band above it crossed to the middle gap, together with the read data of data SRAM 0
(``g_bank[0].u_data.rdata``). With the mark SRAMs back to back in the middle (slice-16) the two halves of
the logic crossed them. With the mark SRAMs in channels of their own at the die edges (slice-17 and
slice-19) the band was nearly clean, but the 34 read marks of each bank still crossed the data SRAM
beside it::

  slice-19, overflow in 10 µm squares (x from 0 to 120 µm, rows from the south edge)
  y\x     0    10    20    30    40    50    60    70    80    90   100   110
   30     0    42   119    42     0     0     0     0    15    90    40     0
   20     0    48   136    48     0     0     0     0    27   162    72     0
   10     0    30    85    30     0     0     0     0     9    54    24     0
    0     0    24    68    24     0     0     0     0    18   108    48     0

Slice-20 puts data SRAM 0 at the west edge, where nothing lies beyond it, and the two mark SRAMs face
each other across a channel at the east end under the read ports. The read marks of both banks then
reach their registers without crossing an SRAM, and the first global route of the flow ended with
no overflow after four rounds.

The price is the fetch address. Its pins sit halfway between the pins of data 0 and mark 1, about 48 µm
from each, against about 25 µm in slice-14, and each bank's address multiplexer drives one SRAM at
the west end and one at the east end. At global route, after both rounds of repair::

  worst slack max -27.04   (rd_row[0] into addr_in[0] of data SRAM 0)
  worst slack min -1.86    (rd_valid into an SRAM enable)
  tns max -391.87

The path from the pin to the address input takes 119.8 ps (input buffer, AO21 multiplexer, BUFx12f
and the wire), against 102.3 ps in slice-14, and the SRAM clock arrives 17.2 ps before the mean
register arrival that the input delay counts from (4.2 ps in slice-14). The SRAMs were meant to be
clocked 30 ps after the registers, and at placement parasitics they are (group means 189.5 to 200.5 ps
for registers, 229.6 to 240.9 ps for the SRAMs), but with global routes the registers' latency rises
and the SRAMs' does not.

Clocking the SRAMs later does not open the window. Run slice-21 repeats slice-20 with the SRAMs
clocked 45 ps after the registers instead of 30 (``sram_clock_delay_ps``). At global route setup
improved to -17.3 ps (TNS -52.7 ps), and hold fell to -12.0 ps at the enable of mark SRAM 0 from
``rd_valid``, which repair could not mend without adding to the setup path. In both runs setup and hold
of the fetch address together come to about 29 ps short. In slice-20 the hold miss is at data SRAM 1,
next to the address pins, and the setup misses at the three far SRAMs, so a later clock for the far
SRAMs alone may win some of it back. That was not tried. The flow keeps 30 ps.

Slice-20 went on to GDS and views at c215f79 on 4 threads. Detailed routing reached zero violations
in 13 iterations and 25.5 minutes (peak 6.4 GB), against 5,400 after the first. From
``build/l1i_slice/final/`` and the targets script's layout figures::

  worst slack max -24.34      (rd_row[0] into addr_in[0] of data SRAM 0)
  worst slack min -0.11       (rd_valid into the enable of data SRAM 1)
  tns max -390.89
  cells 11193, taps 1065, SLVT 744
  utilization 52.72% of 7410.6 um2

.. list-table::
   :header-rows: 1

   * - figure
     - slice-14
     - slice-20
   * - die
     - 139.968 µm × 70.2 µm, 9,825.8 µm²
     - 122.634 µm × 61.29 µm, 7,516.2 µm²
   * - utilization on the final layout
     - 40.5%
     - 52.7%
   * - setup at SS, flow extraction
     - +10.8 ps
     - -24.3 ps
   * - hold, flow extraction
     - \-
     - -0.1 ps
   * - setup at SS, sign-off
     - +10.2 ps
     - -20.6 ps, 26 endpoints
   * - hold, sign-off
     - +3.4 ps at FF
     - -2.7 ps at SS (+5.8 ps at FF)

Sign-off (``signoff run signoff/l1i_slice.toml -j 4``) ended ``SIGNOFF FAIL`` with 26 checks passing.
Die area (the goal of 7,520 µm²), DRC, LVS, equivalence, routing, grid, IR drop (0.28%), electrical,
clocks, bench, 22 of 22 gate-level runs, coverage and mutants (86.7% and 85.0%) passed. Two checks
failed::

  FAIL  slack   setup/func/SS: -0.020611 ns, rd_row[0] to g_bank[0].u_data.u_ram/addr_in[0];
                26 of 4886 endpoints miss, by 0.2932 ns in all
                hold/func/SS and hold/shift/SS: -0.002738 ns, rd_valid to g_bank[1].u_data.u_ram/ce_in
  FAIL  record  core_area_um2, die_area_um2, setup_slack_ns and wire_length_um differ from the figures
                recorded for slice-14

The record check fails because the recorded figures are slice-14's, and a sign-off with ``--record``
on this layout was not run. Sign-off read the clock latency at 199.7 ps and the skew at 68.5 ps at SS
(192.1 ps and 48.9 ps in slice-14).

Not done: the top's floorplan, which takes its outline from the slice master, was not run with the
new slice, and the slice's clock latency was not reworked.

Slice-22: the fetch address share, hold margin and shift stage
==============================================================

Slice-22 is slice-20's floorplan with three changes that the slice and the top share, built at 35b3516
on 6 threads: the fetch address keeps 200 ps inside the slice instead of 150 ps (1000 ps outside in
the SDC and in sign-off's port budget), hold repair keeps 12 ps instead of 9, and a stage after global
route repairs hold in scan shift mode (``flow/shift.tcl``). The slice's timing views are now taken at
100 ps of input slew and carry that limit on their 358 data inputs. The 50 ps moved to the slice come
from the top's part of the read command, which had 237 ps to spare in flat timing (top-14).

.. image:: l1i_slice_final.png

The shift stage found no hold miss in shift on this slice (``build/l1i_slice/shift/slack_before.txt``,
12.9 ps at the global route estimate). Detailed routing reached zero violations in 19 minutes 46
seconds (peak 11.4 GB).

.. list-table::
   :header-rows: 1

   * - figure
     - slice-20
     - slice-22
   * - setup at SS, global route
     - -27.0 ps
     - +10.2 ps
   * - hold, global route
     - -1.9 ps
     - +12.1 ps
   * - setup at SS, flow extraction
     - -24.3 ps
     - +13.0 ps
   * - hold, flow extraction
     - -0.1 ps
     - +7.4 ps
   * - setup at SS, sign-off
     - -20.6 ps
     - +8.7 ps
   * - hold, sign-off
     - -2.7 ps at SS
     - +11.0 ps at FF
   * - clock latency and skew at SS, sign-off
     - 199.7 ps, 68.5 ps
     - 185.9 ps, 50.0 ps
   * - IR drop, sign-off
     - 0.28%
     - 0.27%

Sign-off (``signoff run signoff/l1i_slice.toml -j 3`` at 2ff8238, whose slice scripts equal those of
35b3516) ended ``SIGNOFF FAIL`` with 22 checks passing, among them slack, electrical, clocks, IR drop,
DRC, LVS, equivalence, the RTL comparison, routing and the die-area goal. It failed on::

  FAIL  slack     nothing fails under the pending row l1i_slice:slack:*: remove the row
  FAIL  bench     run/test=carry: BENCH FAIL 10 errors ... mark-valid: expected 1111, seen 0000
  ERROR coverage  run test=carry of l1i_tb does not pass
  ERROR mutants   with no mutant on, run test=carry of l1i_tb does not pass
  FAIL  gatesim   synth/test=carry, final/test=carry
  FAIL  record    core_area_um2: 7410.6, recorded as 9705; die_area_um2: 7516.2, recorded as 9825.8;
                  wire_length_um: 95429, recorded as 1.1189e+05

The slack row was removed (122ea15). The bench, coverage, mutant and gate-level failures are the carry
run's second carry change case, whose filler lines replace the resident line's table entry since the
untracked flags of row F6 (README, open list), and the record fails on the new outline until a run
with ``--record``. The slice's skew of 50.0 ps stays over its share of 30 ps; the latency of 185.9 ps is
within its 190 ps.

After the carry case was corrected (cefb5ea) and the slack row removed, ``signoff run
signoff/l1i_slice.toml -j 6 --record`` at 3633f86 on the same build ended ``SIGNOFF PASS`` with 27
checks, 24 of 24 gate-level runs among them, and wrote the slice's figures to ``runs/signoff.csv``.

Timing ECO stage
================

``make eco-LEVEL`` now repairs the routed database and routes only what it changes. Run slice-14-eco
is that stage on a copy of slice-14's build from the pass of b2bfa74, with the scripts of ee81b59,
``make THREADS=2 ECO_HOLD_MARGIN=12 eco-l1i_slice``. Make rewrote only the stamps of the earlier
stages, which came out unchanged, and ran the ECO stage alone: 11 minutes 7 seconds and a peak of
6.9 GB at two threads. The 12 ps hold margin, 3 ps over the flow's, gives the stage work on a slice
that closes on its own.

Each step of the trial on the top (top-12, top-13) had a cause of its own, found here on the slice:

- ``RSZ-0074``: the global router gives a net that has wires no route, and the guides stored in the
  routed database do not give a whole tree either (net ``_02710_``: route to 1 of 2 loads). The stage
  now copies every routed wire, removes the wires and routes all nets globally, and repair buffers
  along those routes.
- ``EST-0027``: repair only takes extracted values when it is told that their source is the detailed
  route, and the global route replaces the parasitics of every net with its own estimates when it
  finishes (setup +10.75 ps fell to +3.95 ps on ``scan_out[1]`` the moment it ran). The stage reads the
  SPEF after the global route and sets detailed routing as the source. Repair then starts from the
  final stage's own figures and estimates only the nets it changes from their new global routes.
- Every net routed again: extraction orders every wire again, and the detailed router reads an
  ordered wire differently (202,756 violations at 30% of its first round). It also assigns tracks to
  every net with guides, and those tracks short the old wires. The untouched nets get the copies made
  before extraction back, and lose their guides, so the router's incremental round keeps them.
- ``DRT-1231`` on ``entry[190]$_DFF_P_/SE``: with wires present, pin access found no access point on
  the west part of that M1 pin, which a worker boundary crosses. Pin access now runs before the wires
  return, and the route uses those access points (``-no_pin_access``).

A first run with aebdf14 also showed that slew repair took ``HB1xp67`` delay cells as repeaters, since
the tree settings allow them for hold repair: setup fell to -31.4 ps until setup repair removed two of
them, and one scan input was left at 323.3 ps of slew. From ee81b59 the delay cells are barred from
slew and setup repair and allowed for hold repair only.

Tool lines of slice-14-eco:

::

   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 134 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   [INFO DRT-0157] Number of guides:     1542
   [INFO DRT-0199]   Number of violations = 144.
   ECO: 85 cells added, 0 removed, 1 resized, 0 moved, 170 nets routed again
   ECO: 144 markers, 0 on changed nets or cells, 30 untouched nets changed

The 85 new cells are 80 ``HB4xp67`` hold cells and five buffers (``BUFx2`` and ``BUFx3``) from the
slew repair, which also resized one hold cell of the routed design. Repair's own count of "6 hold
buffers" does not match the 80 hold cells in the database. No existing cell was moved.

.. list-table::
   :header-rows: 1

   * - figure, the flow's extraction
     - route.odb (slice-14)
     - eco.odb (slice-14-eco)
   * - setup WNS at SS
     - +10.75 ps
     - +11.05 ps
   * - hold WNS, SS and FF
     - -0.13 ps
     - -0.24 ps
   * - pins over the 320 ps slew limit
     - 0
     - 0
   * - detailed route markers
     - 144 when read back
     - 144, none on a changed net or cell

The final stage with ``ECO_LEVELS=l1i_slice`` read eco.odb and reported the same +11.05 ps and
-0.24 ps, with no electrical violator. Hold repair could not reach the margin at the mark SRAM's
address pin (``g_bank[1].u_mark.u_ram/addr_in[7]``, -0.13 ps before), whose setup is as tight, and the
new extraction reads that endpoint 0.11 ps worse.

The 144 markers are the router's reading of the untouched route, not the ECO's: route.odb with a
single net routed again gives the same 144 (all metal spacing on M1 and M2, between clock nets of
``CTS_NDR_1`` and the rails). That rule doubles the spacing, and the clock wires' pin segments carry it
only as a taper, which the router does not keep when it reads them back. The stage therefore counts
the markers that name a changed net or cell, and fails on any. The router's repair rounds were tried
and dropped: they started on these markers with clock nets and stopped at ``DRT-1231`` again.

Wires of the untouched nets, compared as DEF routing between route.odb and eco.odb over all 11,549
nets present in both: 11,519 are identical. The other 30 are the slice's clock nets above the leaves
(``clock_gated_*``, ``clknet_0_*``, ``clock_free_net``), and all 30 are identical once the ``TAPER``
keyword on their pin segments is ignored. ``CTS_NDR_1`` has the default width on every layer, so the
metal is the same. Of a random sample of 300 untouched nets, one differs, a clock net of that kind.

On the top, the stage's steps up to the incremental global route ran on a copy of top-14's route.odb
(the script of ee81b59 without its pin access and detailed route, one thread, 12 minutes 55 seconds,
5.3 GB). Repair ran without ``RSZ-0074`` and without ``EST-0027``, and the incremental global route left
no overflow. Its one warning concerns a net that slew repair had just made:

::

   [INFO RSZ-0034] Found 263 slew violations.
   [INFO RSZ-0038] Inserted 65 buffers in 188 nets.
   [INFO RSZ-0094] Found 219 endpoints with setup violations.
   [WARNING GRT-0304] Fail to restore routing segments from guides for net net16554. The following pins are not covered: place16557/A .
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 29 hold buffers.
   ECO: 229 cells added, 7 removed, 126 resized, 24 moved, 708 nets routed again

.. list-table::
   :header-rows: 1

   * - top, at the repair's parasitics
     - top-14 route, extracted
     - after repair
   * - setup WNS / TNS at SS
     - -72.9 ps / -4,848 ps
     - -123.0 ps / -7,495 ps
   * - hold WNS
     - -6.2 ps
     - +3.5 ps
   * - pins over the slew limit
     - 117
     - 27

The starting figures are those of top-14's final stage. Setup repair began at -72.9 ps and ended at
-123.0 ps on the window registers of the successor's bytes (``slice_dec_window[1000]``), so the nets it
changed read worse on their new global routes than the moves promised. With the delay cells still
allowed (aebdf14), slew repair had taken the setup to -263 ps before setup repair started. Whether the
top gains from the stage can only be told after the detailed route and a new extraction.

Not run or not checked: ``signoff`` on eco.odb; the ECO at the flow's own 9 ps hold margin with the
final script (two earlier attempts at 9 ps stopped at ``DRT-1231``); a functional change through
``ECO_CHANGES``; the pin access and detailed route of the top's ECO. The slice's incremental round
loads workers over the whole die, 6.7 GB at two threads, so the top's ECO route will likely need the
memory of its own route.

Slice-23: port buffers at the pins
==================================

In top-16 the top's repair left 31 slice pins over the views' 100 ps limit, and no top change could mend
them. ``u_slice2/scan_out[1]`` read 220.7 ps, and the slice-22 view gave that output pin 21.8 fF of its
own: ``buffer_ports`` had put the port's BUFx2 at the pin, and global placement then took it 111 um along
the port edge (x = 113.1 um against the pin's 1.7 um), beside the chain's last register. With that wire
alone the BUFx2 arc gives about 137 ps. Placement now moves every port buffer back to its pin after
global placement and lets the detailed placement legalize it there (0959c99).

.. code-block:: text

   place: 706 port buffers moved to their pins, none on 60 ports: {dec_window[107]} ... scan_en scan_mode

The 60 ports without a buffer of their own are the seven unread window bits, the 51 constant outputs,
and ``scan_en`` and ``scan_mode``, which drive a small tree. Slice-23 was built from slice-22's scan
database at 0959c99 with 4 threads. The detailed route needed eight iterations (12 violations held for
four of them), 30.9 minutes and 15.2 GB. Sign-off (``signoff run signoff/l1i_slice.toml --record -j 6``
at 224a817) ended ``SIGNOFF PASS`` with 27 checks and wrote the figures to ``runs/signoff.csv``. A first
sign-off of the same build failed DRC and LVS only because its GDS was slice-22's, written before the
change (``make abstract-l1i_slice`` does not stream the GDS).

.. list-table::
   :header-rows: 1

   * - figure
     - slice-22
     - slice-23
   * - largest output pin capacitance in the SS view
     - 21.8 fF (``scan_out[1]``), 4 outputs over 5 fF
     - 0.8 fF (``res_next[23]``)
   * - largest input pin capacitance in the SS view, scan controls aside
     - 5.5 fF (``rd_row[1]``)
     - 1.4 fF (``dec_state[24]``)
   * - setup / hold at global route
     - +10.2 / +12.1 ps
     - +12.9 / +9.4 ps
   * - setup / hold, flow extraction
     - +13.0 / +7.4 ps
     - +12.4 / +9.0 ps
   * - setup at SS / hold at FF, sign-off
     - +8.7 / +11.0 ps
     - +9.3 / +10.1 ps
   * - clock latency / skew at SS, sign-off
     - 185.9 / 50.0 ps
     - 188.9 / 49.2 ps
   * - utilization, IR drop (sign-off)
     - 52.7%, 0.27%
     - 52.8%, 0.27%
   * - mean register latency in the SS view
     - 172.5 ps
     - 175.5 ps

The skew stays over the slice's 30 ps share (pending row ``slice_clock_tree``).

Slice-24: scan shift timed with the clock gates open
====================================================

The hold repair in scan shift (``flow/shift.tcl``) read the stock SEQ libraries, in which the clock
gates' CLK to GCLK arc carries the condition ``ENA + !ENA*SE``. With SE held high the timer takes that
arc and disables the unconditional one, so everything behind a gate had no clock in that stage. Sign-off,
the flat timing and the hand-off budgets already read copies without the condition. The stage now reads
such copies too (30e592f). On the slice's global route the change shows up at the mark SRAM address
inputs, whose clock comes through the SRAM clock gate, as the stage's report before repair shows::

   stock libraries:           worst slack min 12.07   (res_state[40] scan input)
   condition-free libraries:  worst slack min  9.42   (g_bank[1].u_mark.u_ram/addr_in[7])

Slice-24a, the first build with the new libraries (``make gds-l1i_slice abstract-l1i_slice`` from an
empty build, 8 threads), had the repair put two hold buffers on those paths, for 9.42 to 11.31 ps of
hold slack under the 12 ps margin. One of them, ``HB4xp67``, added 102 ps to the fetch address into the
data SRAM, which has no setup to give, and the final stage read -80.3 ps of setup at SS on
``rd_row[7]`` into ``g_bank[0].u_data.u_ram``. The SRAMs have no scan mux, so their inputs stay timed
in shift on functional paths, while their reads and writes in shift are never observed. The stage now
leaves the SRAM inputs out of its repair, reports their hold in ``shift/sram_hold.txt`` and fails if
one misses at the estimate (fb2a868). Slice-24 repaired nothing in shift, as slice-23 had, and its
``check_setup -no_clock`` report is empty.

Slice-24 is also the first slice built by ``make`` from an empty build directory on one machine: every
stage from synthesis to the views, 8 threads. Its figures equal slice-23's, which was built at 4
threads from slice-22's scan database, and ``make picture-l1i_slice`` draws a picture byte for byte
equal to ``l1i_slice23_final.png``, so no second copy is kept.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-24a
     - slice-24
   * - hold buffers of the shift stage
     - 2 (on two SRAM address paths)
     - 0
   * - setup / hold, flow extraction
     - -80.3 / +8.5 ps
     - +12.4 / +9.0 ps
   * - setup at SS / hold at FF, sign-off
     - not run
     - +9.3 / +10.1 ps (``SIGNOFF PASS``, 29 checks, before the RTL changes of 38637aa)

Slice-24 rebuilt on a new machine
=================================

The machine that held slice-24's build was replaced, so the slice was built again from an empty build
at 95165f8 (``make gds-l1i_slice abstract-l1i_slice``, 8 threads), in 63 minutes to its views. Its
picture (``make picture-l1i_slice``) is byte for byte ``l1i_slice23_final.png``, so the layout is
slice-24's. The final stage now reads the constraints again after the extraction, and its report
reads setup +9.05 ps and hold +9.02 ps at SS, where it read +12.4 ps and +9.0 ps with the
constraints read before the extraction; sign-off reads +9.3 ps. Sign-off (``signoff run
signoff/l1i_slice.toml --record -j 4`` at 95165f8) ends ``SIGNOFF PASS`` with 28 checks, and its
recorded figures are those of slice-24, so ``runs/signoff.csv`` did not change.
