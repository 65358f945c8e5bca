================================
Randers-L1I verification checks
================================

Testbench runs
==============

The testbench (``tb/l1i_tb.sv``) drives every port of ``l1i_top`` and checks each fetch response, the
counters and the registers against the reference model (``model/l1i_ref_pkg.sv``). The model predecodes
every line written and keeps the carry table and the re-predecode queue by the rules of the Randers-L1I
interface specification. ``make sim`` runs ``tb/run.sh``, which builds the bench with Verilator and runs
each test in the table below. A run passes when its last line is ``BENCH PASS``. ``SIM_THREADS`` sets the
number of build jobs (default 4). A build takes 25 to 40 minutes, depending on the load of the machine,
nearly all of it in one large C++ file, so more jobs help little. With ``OPT=-O0`` in the environment a
build takes about two minutes, which is enough while the bench is being changed, but the results below
name the optimization that made them.

.. list-table:: Runs
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it checks
   * - ``workload``
     - sequential fills at the full rate in 64-bit and 32-bit code with fetches alongside, then rare
       opcodes, stores and refills, and prints ``FIGURE fill_cycles_per_line``
   * - ``random`` (seeds 1 to 3)
     - fills with gaps and out of order, stores, fetches and register accesses
   * - ``fetch``
     - latency without contention (``FIGURE fetch_latency_cycles``) and fetches held behind line writes
   * - ``decode``
     - every length at every position, prefix runs, continuations across the line end, and every opcode
       in every mode
   * - ``carry``
     - stores, re-predecodes and the carry table, orderings of stores, fills and queued re-predecodes on
       one slot, a second carry change that reaches a tracked line, a carry change after a line's
       table entry was replaced (review row F6), and then the cases of the six runs at the end of
       this table
   * - ``regs``
     - register block, snapshot and flush, and the control bits after a reset of one side
   * - ``resets``
     - each reset in traffic, minimum-length resets during the handshakes, and the ready outputs after a
       reset
   * - ``crossing``
     - instructions that begin in slice 6 and end in the next line, with mark-valid of slices 6 and 7
   * - ``queued_fetch``
     - fetches of a slot with a queued re-predecode, compared from the cycle of the table update
   * - ``admission``
     - lines at the full fill rate that each queue a re-predecode (review row F8), with the rate printed
   * - ``store_queue_full``
     - refills at the full rate that fill the re-predecode queue while a store holds the store
       sequencer and the last refill waits in the carry select stage. Both ready outputs must rise
       within 3,000 cycles and every fetch must be answered within 2,000, so a hang fails the run
       instead of stopping it. A store is then offered amid refills that each queue a re-predecode,
       and a fetch of the stored slot must be answered within 400 cycles of its acceptance while the
       L2 side keeps offering lines.
   * - ``predecode_off_fill``
     - a fill with predecode disabled into the slot of a tracked line, then a carry change into that
       line, which must queue nothing and leave the fill's zero marks
   * - ``store_successor``
     - stores to the sequential successor of the line resolved just before them, which take its carry
       out without a search (CARRY_HITS, and the first start after a flush)
   * - ``carried_store``
     - stores into bytes of a paired successor below the carry that the line before gave it (in five
       forms, two in mode 1, one of them a prefix run that continues into the successor), then the
       successor filled again alone and the line before filled again. Then three lines filled back to
       back and a store into the bytes that the first one's last instruction took from the second. The
       second line and the re-predecoded third must read mark-valid clear, also when both are filled
       again back to back, until a fill of the first line makes the chain trusted again.
   * - ``predecode_off_store``
     - a store with predecode disabled that writes ``B0`` to byte 63 of a line whose resident
       successor holds ``NOP`` throughout, which moves the successor's first start to byte 1. The
       successor must read mark-valid clear, and again when it is filled behind another line, and it
       must start at byte 1 with mark-valid set once the line before is written with predecode
       enabled, by a fill followed by the successor or by a store.
   * - ``predecode_off_carry``
     - a line written with predecode disabled, whose carry in comes from the table as a continuation
       or as an offset, and the next line, filled after it with predecode enabled. The table has no
       entry for that line, so it must start at byte 1 from the carry out of the line before.

Sign-off takes at most twelve runs from a design description, and the first twelve runs above fill
that, so the design descriptions run the last six through ``carry``.

Second carry change
-------------------

In 32 rounds of the run ``carry``, the carry into a resident line changes twice while its re-predecode
from the first change is still in flight. The predecessor is filled with a carry out of 3 and refilled
at once with a carry out of 5 and an instruction with extra passes (two at ``PREFIX_BYTES`` 4), and one
to four lines follow. The unit must not queue a second re-predecode, so REPREDECODES must rise by
exactly 32, and every round fetches the resident line and expects a start at byte 5. Before each round
the table is flushed and zero to seven lines are filled, so that the rounds start at every in-flight
entry.

The case holds only while the resident line keeps its table entry. A round creates two entries for the
resident line, one for the predecessor and two for each line between. The lines before the round are
refills of one spare line, which creates two entries the first time and none after that, so a round
uses at most 13 of the 16 entries. A round fails when the model's entry for the resident line was
created again, names another slot, or the slot is untracked, and the run prints the largest number of
entries in use (``note: second carry change``).

Up to 122ea15 the lines before the round were distinct sequential lines, each of which creates one
entry. The rounds with three lines between and seven lines before, and with four lines between and five
to seven before, then created 17 or 18 entries, so the resident line lost its entry and became
untracked, as the specification requires. The run failed there with ``mark-valid: expected 1111, seen
0000``. In a scratch copy with those lines, the round check fails in exactly these four rounds.

The model did not follow the unit in those rounds. It runs queued re-predecodes only when the bench
lets the unit settle, after the lines between, and it queues one for each carry change. The first
found no entry, created one again and left the slot untracked, and the second found that entry and
cleared the flag. The unit had resolved its one re-predecode before the replacement, so the line stayed
untracked. No case should therefore depend on a table entry being replaced between a carry change and
the next settle.

Replaced table entry
--------------------

This case of the run ``carry`` follows review row F6. A line x is filled right behind its predecessor,
so it resolves with the predecessor's carry out and its table entry names x's slot. Lines with a carry
out follow until the model's table holds no entry for x any more (eight lines), and then the carry into
x changes. In the first form the predecessor is refilled with its last instruction two bytes later,
which turns its carry out from offset 3 into 5. In the second a store writes ``C2`` (a return with a
16-bit immediate) into the predecessor's last byte, which turns it from 0 into 2. Neither change can
reach x through the table.

x is then fetched. Every slice returned with mark-valid set must hold the marks of x resolved with the
carry that the model's table now holds for x, and a slice with mark-valid clear passes. This is looser
than the interface specification, section Untracked lines, under which every slice of such a line
returns mark-valid clear. The run prints how many slices came back clear, and on c3fcc88 all 8 did in
both forms. The model's copy of x is used for the data only.

Admission at the full fill rate
-------------------------------

The run ``admission`` follows review row F8 in two forms of 56 lines each, with every beat offered back
to back in 64-bit code. The table is flushed first, and 14 lines are filled in rising address order,
which uses 15 table entries, so none is replaced. A refilled line ends with a 10-byte ``MOV`` with a
64-bit immediate (``48 B8``) at byte 57 or 59, which gives a carry out of 3 or 5, and the two alternate
from round to round.

* Alternate form: lines 0, 2, ..., 12 are refilled in eight rounds. Each changes the carry into the odd
  line above it, which stays resident and is not written otherwise, so every line queues a
  re-predecode (56).
* Falling form: all 14 lines are refilled in falling address order in four rounds, so each changes the
  carry into the line accepted just before it, which has already resolved with the old carry. Every
  line but the first of a round queues a re-predecode (52).

Once the queue has drained, the 14 lines of a form are fetched and judged as in the F6 case, against
the carry in the model's table. The counters must match the model, and a note gives how far
REPREDECODES went up. The fill rate of each form, from the first beat 0 to the last beat 1, is printed
as ``FIGURE admission_alternate_cycles_per_line`` and ``FIGURE admission_falling_cycles_per_line``.
The run does reach the admission limit: in a scratch copy of the bench that watched the queue, all four
places were taken in 33 cycles, and no push came while they were. A scratch copy of the queue that loses
every push made while it holds an entry fails the run, with stale marks on nine lines and REPREDECODES
at 59 against 69.

Lines written with predecode disabled
-------------------------------------

The runs ``predecode_off_store`` and ``predecode_off_carry`` follow the interface specification, section
Special cases, Predecode disabled, and both also run at the end of ``carry``. They compare the slots
with the model as the other runs do, and they also check the successor's marks against fixed values,
so that they fail on a unit that breaks the rules even where the model agrees with it.

In a scratch copy of the bench, the line before the successor was written again
without ``B0`` and no lines replaced the table entry of the line after the disabled one. The checks
after the rewrite then failed in both forms, and so did the run's own check of the table.

Other PREFIX_BYTES values
-------------------------

The package accepts ``PREFIX_BYTES`` from 2 to 4. After the runs at the package's own value (4),
``tb/run.sh`` builds the bench twice more, with the value set to 2 and to 3 in a copy of the package in
``build/tb/prefix_bytes_N``. This is the substitution that a sizing run of synthesis makes, so ``rtl/``
stays as written, and the reference model takes the value from the package. The bench prints
``prefix bytes per pass N``, and a run of a copy passes only when N is the value asked for. A package
without the parameter fails every run of the copies. The script's closing line counts the runs of all
three builds, so ``make sim`` takes three builds.

Two directed cases depend on the number of passes, which the bench computes from the package's
``PREFIX_BYTES`` by the rules of the interface specification, section Passes. A pass takes up to
``PREFIX_BYTES`` prefixes, and an origin ends once it has consumed 15 bytes.

* The workload checks that a line six behind a line with one extra pass is written as early as without
  it. That line carries ``PREFIX_BYTES`` + 2 prefixes (6, 5 and 4 at 4, 3 and 2), which take exactly
  one extra pass, and the run fails when the count differs. With six prefixes at every value, as up to
  122ea15, the line takes two extra passes at 2, and the line six behind was answered 4 cycles late (21
  against 17), because the spare in-flight entries absorb only one extra pass.
* The decode run compares the successors of two prefix runs carried across the line end, from bytes 63
  and 62. The successor of the run from 62 is expected 5 cycles later for each carried pass it takes
  more, within 2 cycles. The runs take 3 and 3 carried passes at 4, 4 and 4 at 3, and 6 and 7 at 2. At
  2 the run from byte 63 finishes in its sixth carried pass (bytes 1, 3, 5, 7, 9 and 11, the last
  taking ``66 66 90``), while the run from byte 62 reaches 15 bytes only in its seventh.

Both checks were seen to fail in a scratch copy at 2 with the cases as they were up to 122ea15 (six
prefixes, equal latencies). The workload failed on the pass count and on 21 against 17 cycles, and
decode on 78 against 73.

Results on the RTL
------------------

The RTL is that of 122ea15 (review row F6 with the untracked flags), and the bench that of c3fcc88.
``OPT=-O0 SIM_THREADS=2 tb/run.sh`` ended with 36 runs passed and none failed, and each of its builds
took about two minutes.

The optimized builds gave the same verdicts, figures and notes in every run. ``SIM_THREADS=1 tb/run.sh``
built the bench at 4 in about 40 minutes and passed all 12 runs, and it was then stopped in its build at
2, so it printed no closing line. The builds at 2 and 3 were made beside it with the script's Verilator
command and a copy of the package, in about 50 and 65 minutes on a loaded machine, and their 12 runs
each were judged by the script's rule. All 24 passed.

.. list-table:: Verdicts on c3fcc88, unoptimized and optimized
   :header-rows: 1
   :widths: 22 26 26 26

   * - run
     - PREFIX_BYTES 4
     - PREFIX_BYTES 3
     - PREFIX_BYTES 2
   * - ``workload``
     - pass, 2.000 cycles per line
     - pass, 2.779 cycles per line
     - pass, 4.171 cycles per line
   * - ``random`` (3 seeds)
     - pass
     - pass
     - pass
   * - ``fetch``
     - pass, latency 5
     - pass, latency 5
     - pass, latency 5
   * - ``decode``
     - pass
     - pass
     - pass
   * - ``carry``
     - pass
     - pass
     - pass
   * - ``regs``, ``resets``, ``crossing``, ``queued_fetch``
     - pass
     - pass
     - pass
   * - ``admission``
     - pass, 8.446 and 8.071
     - pass, 8.446 and 8.071
     - pass, 8.446 and 8.071

The corrected cases printed the following in both kinds of build.

.. list-table:: Figures of the corrected cases on c3fcc88
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - PREFIX_BYTES 4
     - PREFIX_BYTES 3
     - PREFIX_BYTES 2
   * - catch-up line, prefixes
     - 6
     - 5
     - 4
   * - line six behind, cycles after beat 0, without and with the extra pass
     - 17, 17
     - 17, 17
     - 17, 17
   * - carried passes from bytes 63 and 62
     - 3, 3
     - 4, 4
     - 6, 7
   * - successors answered, cycles after beat 0
     - 46, 46
     - 55, 55
     - 73, 78
   * - second carry change, most table entries in use
     - 13 of 16
     - 13 of 16
     - 13 of 16
   * - F6 case, slices returned with mark-valid clear
     - 8 of 8, twice
     - 8 of 8, twice
     - 8 of 8, twice

REPREDECODES rose by 32 in the second carry change case at every value. The run ``admission`` loses no
re-predecode: REPREDECODES rose by 56 and 52, as many as there were carry changes, and every line ended
with the marks of its newest carry. With a re-predecode behind every line the fill rate is 8.446 and
8.071 cycles per line, so each re-predecode holds the fill port for about 6.5 cycles, where the design
plan's section Pipelines counts one line slot of two cycles. Neither figure has a limit in the
specification.

The workload's fill rate, which the bench prints but does not judge, misses the specification's 2.0
cycles per line at 3 (2.779) and at 2 (4.171). There 108 and 218 of its 718 lines need a second pass,
against 15 at 4.

``signoff run signoff/l1i_top.toml --only bench`` on c3fcc88 builds the bench with its own options in
about two minutes and runs the 11 runs of ``designs/l1i_top.json``, which leave out ``admission``. All
11 passed, with the same notes as at 4 above, and the check failed only on its pending row for the run
``carry``, under which nothing fails any more.

Flat timing
===========

Sign-off times each level on its own. The top sees every slice through the slice's timing view, so no
path is timed end to end across a slice pin, and the top's clock latency leaves out the slice trees.
``tests/flat/run.sh`` closes that gap. It links ``l1i_top`` flat with the eight slice netlists and
times it in OpenSTA with propagated clocks, in one session for each mode (``func``, ``shift``, each
with the top's SDC of that mode) and each corner (SS, FF). Four sessions run at once on one thread
each, and a session takes about two and a half minutes at 160,000 cells.

Each level is read from its sign-off output folder: ``layout/final.v`` and
``parasitics/CORNER.spef``. The slice's parasitics are read once for every instance with
``-path u_sliceK``. The defaults are ``build/signoff/l1i_top`` and ``build/signoff/l1i_slice``, and
``--top`` and ``--slice`` name other folders of the same layout. With ``--placed`` the script first
writes such folders from ``build/LEVEL/place.odb``, with parasitics estimated from the placement, so
that the check can be developed before anything is routed.

The session adds two things to what the files give. The top's SDC sees the slice as a block, so the
10% derate of the SRAMs, which have a typical view only, is applied again to the SRAMs inside the
slices. The ASAP7 clock gates (``ICGx*``) give their falling CLK to GCLK arc the condition
ENA + !ENA·SE. Once scan mode ties SE high in ``shift``, OpenSTA disables the unconditional arc, and no
rising edge passes a gate, so every gated register would lose its clock. The session writes a copy of
each SEQ library without that condition into its output folder and reads the copy.

What is measured
----------------

Whole design
   Setup and hold WNS and TNS, the 50 worst endpoints of every path group and five full paths.

Boundary paths (review row DR12)
   Every pin of every slice except ``clk``, with the worst setup and hold slack of the paths that
   cross it. OpenSTA has no timing node on a hierarchical pin, so we take the worst slack at the
   leaf pins that the net reaches on the far side: inside the slice for an input, outside it for an
   output. A pin with no constrained path (constant test controls and unused ``dec_state`` bits) is
   counted as unconstrained, and one without a load on the far side as unloaded. Neither is judged,
   and both are listed in ``boundary.txt``.

Fetch paths (review row DR11)
   For each slice, the read command is every path through ``rd_row``, ``rd_bank`` and ``rd_valid`` to
   the slice's SRAMs. It includes the predecode side's reads, which share the bus with the fetch
   request register. The gather is every path through ``rd_data`` and ``rd_marks`` to the merge
   registers ``u_fetch.gather_data`` and ``u_fetch.gather_marks``. Both are functional paths, which
   are timed in ``func`` only.

Clock insertion and skew (review rows DR8 and DR9)
   The late arrival, derate included, of the active edge at every register and SRAM clock pin,
   counted from the clock port. Insertion is the latest arrival and skew the latest minus the
   earliest of one clock. Both are taken from late arrivals, so OCV does not count in the skew.
   The limits of 595 ps and 100 ps (design plan, section Clocking) are applied to ``core_clk`` and
   also to ``fabric_clk``, for which the plan gives no separate cap. The arrival at the first cells
   inside each slice is reported against the top's 380 ps share but not judged.

Clock-path slew
   The highest slew at any pin of either clock tree, from the port through buffers and gates to the
   sinks. It is judged by the targets check below when an SDC limits it.

Flat against hierarchical
   A second session of the same mode and corner times the top as sign-off does, with the slice's
   timing view of that corner (``--views``, default ``build/l1i_slice``), and takes the slack through
   every slice pin: at the pin for an input, which the view checks against the clock, and at the
   loads in the top for an output. ``hier/boundary_compare.txt`` lists both slacks of every pin and
   their difference, and the session fails when any setup or hold slack differs by more than 5 ps.
   On top-14, whose views were taken behind a BUFx2, the hierarchical setup slack of the inputs was
   larger than the flat one by 30 to 120 ps on average per port group (``dec_window`` 112.8 ps), and
   6,887 of 8,140 slacks differed by more than 5 ps (func, SS). The outputs agreed within about 6 ps.

A session fails when any of these slacks is negative, when insertion or skew is over its limit, when
an input file is missing, when a report has no entry (no path, boundary pin or clock sink), when it
does not finish within 30 minutes, or when a driver that switches in the mode has no parasitics or
only some. Drivers held constant by case analysis are exempt. The scan enable trees of both levels have
nets named like their buffers, and OpenSTA reads the SPEF nodes of such a net as pins of the buffer,
so those nets are only partly annotated.

.. list-table:: Files of a run (``build/flat/MODE/CORNER/``)
   :header-rows: 1
   :widths: 30 70

   * - file
     - content
   * - ``summary.txt``
     - one ``FIGURE MODE_CORNER_name value`` line per figure; ``build/flat/summary.txt`` joins all sessions
   * - ``annotation.txt``
     - drivers without parasitics, or with some
   * - ``paths_setup.txt``, ``paths_hold.txt``
     - worst endpoints and paths
   * - ``boundary.txt``
     - every slice pin with its worst setup and hold slack
   * - ``boundary_worst_setup.txt``, ``boundary_worst_hold.txt``
     - the worst boundary path in full
   * - ``fetch.txt``
     - worst read command and gather path of each slice
   * - ``clock.txt``, ``clock_slew.txt``
     - latest and earliest sink of each clock, slice clock pins, the 50 highest clock-path slews
   * - ``sta.log``
     - the session's log with its failures
   * - ``hier/boundary_compare.txt``, ``hier/summary.txt``, ``hier.log``
     - flat and hierarchical slack of every slice pin, their figures, the second session's log

Placed data
-----------

So far only placement exists, so the check was run with ``--placed``. The views then have no clock
tree, and every clock port or gate drives its sinks directly over nets that the placement estimate
leaves without parasitics (185 drivers). The figures below show that the script measures every
section. They say nothing about the design's timing, and every session fails as expected.

.. list-table:: Flat timing of the placed levels (ps)
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup WNS
     - -8,431.4
     - -2,224.5
     - -1,373.1
     - 2,747.5
   * - hold WNS
     - -5,296.3
     - -1,817.5
     - -5,298.6
     - -1,817.5
   * - boundary setup WNS
     - -6,426.3
     - -1,699.1
     - 399.7
     - 3,130.8
   * - boundary hold WNS
     - -3,552.8
     - -1,234.3
     - -3,528.4
     - -1,234.3
   * - read command setup / hold
     - -2,710.9 / -860.2
     - -358.4 / -545.3
     - \-
     - \-
   * - gather setup / hold
     - -2,747.8 / -1,323.7
     - -375.2 / -597.7
     - \-
     - \-
   * - ``core_clk`` insertion / skew
     - 11,390.4 / 4,022.4
     - 4,517.5 / 1,164.8
     - 11,390.4 / 4,022.4
     - 4,517.5 / 1,164.8
   * - ``fabric_clk`` insertion / skew
     - 397.5 / 0.0
     - 191.1 / 0.0
     - 397.5 / 0.0
     - 191.1 / 0.0

Of the 6,128 slice pins other than ``clk``, 4,088 carry a constrained path in both modes. Another 807
have loads on the far side but no constrained path, and 1,233 reach no load there (slice outputs that
the top leaves unused and unused ``dec_window`` bits). The check has not been run on routed data or on
sign-off output, which do not exist yet.

Static IR drop of the top with the slices' own currents
=======================================================

Sign-off's IR drop check gives each hardened slice its whole power as one instance current, and the
solver joins the centres of the slice's straps to one node that draws it. In the routed top that puts
each slice's 28.7 mA on one row across the middle of the slice, while a slice draws most of its
current under its four SRAM straps at the far edge, which in the top lies at the north and south
edges of the die. ``tests/ir/run.sh`` repeats the static analysis of the top's grid with the slice
current where the slice draws it.

It reads the slice's own IR run (``build/signoff/l1i_slice/ir/NET.current.csv``). That run holds
every node of the slice's M5 pins at the supply, so the current that enters the slice at a point is
the sum of the M4 to M5 via currents there (about 3,000 points for each rail). The check fails if
more than 1% of the current flows along M5 in that run, because the reading then no longer holds. In
the top's database it takes each slice's power pin off the net, puts the straps back as plain wires,
and places a small source cell on every point, with the point's current. The top's own cells take
their power from sign-off's power run (``build/signoff/l1i_top/power/instances.tsv``), and each rail
is fed at the bump points of ``signoff/l1i_top.toml``. M8, M9 and V9 have no resistance in the
database, so they take the value of the layer of their kind below, as sign-off does.

The limit is the top's share of the drop, ``ir_drop_pct`` from the limits file that the configuration
includes (the smaller one where both files give it, since an including file may only tighten it). The
supply is the ``nom_voltage`` of the kit's Liberty files of the typical corner, where sign-off measures
power and drop. The check fails when the worst drop on either rail is over that share of that supply,
when ``[power]`` names another corner or sets the voltage of VDD, when no typical Liberty is found or
two of them disagree, when a slice's injected current differs from its power by more than 3%, when a
point or a bump lies on no strap, and when the solver warns or does not finish. It was seen to fail with the slice currents multiplied by ten (the
current check) and with the VSS bump points cut to three (43.89%), and to pass with the slice
currents and power at a tenth. Run on a scratch copy of top-13, it reproduced sign-off's single-node
figure (22.2 mV on VDD, 5.42 mA in the largest segment, 2,099,351 resistors) with the slice power
placed as sign-off places it, and read 5.32% on VDD and 6.11% on VSS with the slices' own currents.
A run takes about 6 minutes on two threads and 6 GB.

The limit and the supply were seen to fail on the output of a finished run: with a limits file of
0.5% (0.91% on VDD, limit 0.5%), with no typical Liberty, with ``corner = "ss"`` under ``[power]``, and
with a typical Liberty at 0.75 V beside one at 0.7 V. With a single Liberty at 0.75 V, the slice's
current at that supply fell to 26.77 mA and the current check failed.

The slice's currents come from its own run, with ideal M5, and every copy draws the same average
power. The drop along the slice's own M5 straps counts against the top's share here.

Targets outside sign-off
========================

``tests/targets/run.sh`` holds the targets of the design plan that sign-off does not judge, each
against its limit. It fails when a figure is over its limit or cannot be measured.

.. list-table:: Targets
   :header-rows: 1
   :widths: 24 14 62

   * - target
     - limit
     - measured from
   * - slice utilization
     - 53% within one point
     - ``build/l1i_slice/final.odb``: cells, taps and macros over the core area; fill and decap
       are left out
   * - channels between slices
     - 0 to 12 µm
     - instance boxes in ``build/l1i_top/final.odb``, between slices side by side in one row; the
       spine between the rows holds top logic and is no channel
   * - SLVT share, each level
     - at most 35%
     - cells named ``*_ASAP7_75t_SL`` over all cells with signal pins, in ``build/LEVEL/final.odb``
   * - clock insertion and skew
     - 595 ps, 100 ps
     - the flat timing summary, for both clocks in every mode and corner there; SS and FF must both
       be present, and a session with drivers left without parasitics fails
   * - fetch latency
     - 5 cycles
     - ``FIGURE fetch_latency_cycles`` in the bench's fetch run, ``build/signoff/l1i_top/bench/run.test=fetch.log``
       or ``build/tb/test=fetch.log``
   * - clock-path slew
     - the SDC's
     - ``set_max_transition -clock_path`` in any SDC of ``constraints/`` against the flat timing's
       clock-path slew in that mode, at SS and FF; without such a command the check prints that the
       slew is not limited

``--stage place`` reads ``place.odb`` instead of ``final.odb``, ``--flat`` another summary,
``--bench`` other logs and ``--sdc`` other constraint files. No SDC limits the clock-path slew today.
An SDC with ``set_max_transition 60 -clock_path [get_clocks core_clk]`` was tried through ``--sdc``,
and the check then held the flat figure of 15,546.1 ps (func SS, placed) against 60 ps.

.. list-table:: Targets on the placed levels (``--stage place``, flat summary of the placed run)
   :header-rows: 1
   :widths: 34 20 30 16

   * - target
     - limit
     - measured
     - verdict
   * - slice utilization
     - 53% within one point
     - 38.3%
     - missed (listed in ``signoff/pending``)
   * - channels between slices
     - 0 to 12 µm
     - 9.99 to 10.04 µm (six pairs)
     - met
   * - SLVT share, slice / top
     - at most 35%
     - 3.4% / 3.9%
     - met, not final
   * - insertion and skew, both clocks
     - 595 ps, 100 ps
     - see the flat timing table, with 185 drivers left without parasitics
     - failed, no clock tree
   * - fetch latency
     - 5 cycles
     - no figure in either log
     - failed, not measured
   * - clock-path slew
     - none
     - not limited
     - \-

The slice utilization is that of the ``place.odb`` in the build folder at the time of the run, whose core
is 9,705 µm², the plan's first outline, to which the slice returned when the 7,448 µm² outline of run
slice-3 did not route. The table above was made when the limit still read "at most 53%". The final layouts, the bench line for the fetch
latency and a routed flat timing run do not exist yet, so the default run of the check fails on all of
them as not measured.
