============
Late changes
============

The RTL in ``rtl/``, the reference model in ``model/`` and the testbench in ``tb/`` are frozen, and the
flow on the RTL rebuilds the signed-off databases. A change after the freeze is kept here as a unified
diff against those folders (``patch -p1`` from the repository root), one file a change, numbered in the
order in which they apply.

``make eco-rtl`` copies ``rtl/``, ``model/`` and ``tb/`` to ``build/eco`` and applies every patch in
name order. It fails and removes the copies when a patch does not apply without fuzz. ``make
eco-rtl-lint`` lints the changed slice with every Verilator warning fatal, ``make eco-sim`` builds the
testbench from the copies with the patched ``tb/run.sh`` and runs its whole list, and ``make
eco-rtl-TARGET`` runs a flow target on the copied RTL in a build of its own, for example ``make
eco-rtl-synth-l1i_slice`` into ``build/eco/l1i_slice``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - patch
     - change
   * - ``0001-late-prefix.patch``
     - the two-byte late prefix in the slice's length decoders (Randers-L1I interface specification,
       section Late change: two-byte prefix)
   * - ``0002-late-prefix-model.patch``
     - the late prefix in the reference model: ``D5`` in modes 2 and 3 enters phase 5, the payload sets
       W and the map and enters phase 6, and the opcode after it is decoded in map 0 or map 1 whatever
       its value. Each line result also records which positions finished inside the line.
   * - ``0003-late-prefix-bench.patch``
     - the late-prefix cases, run at the end of the bench run ``decode`` and alone as
       ``+test=late_prefix``
   * - ``0004-late-prefix-bench-deep.patch``
     - every opcode of both maps behind a late prefix at window bytes 12 and 13, added to the
       late-prefix cases for a mutant that survived them
   * - ``0005-late-prefix-review-cases.patch``
     - three line-end cases from the second review, added to the late-prefix cases and run alone as
       ``+test=late_prefix_end``
   * - ``0006-carried-store-bench.patch``
     - the late-prefix store over the payload at byte 0 of a paired successor also expects the line
       before it to read as untracked

The patched slice was built at commit 42c73ae with ``make eco-rtl-synth-l1i_slice`` and
``make eco-rtl-place-l1i_slice`` (one thread), and the frozen slice with ``make synth-l1i_slice`` and
``make place-l1i_slice`` in a separate build at the same commit. Slack is at SS with estimated
parasitics and ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - frozen
     - patched
   * - cells after synthesis
     - 9,258
     - 10,095
   * - area after synthesis, SRAMs included (µm²)
     - 3,449.5
     - 3,539.9
   * - flops after synthesis
     - 2,319
     - 2,332
   * - cells after placement, taps left out
     - 9,948
     - 10,787
   * - utilization after placement
     - 38.8%
     - 39.8%
   * - setup WNS after placement (fetch address into the SRAMs)
     - -1.8 ps
     - +0.1 ps
   * - worst setup slack into the decode stage's chain registers
     - +146.2 ps
     - +106.8 ps
   * - worst setup slack into ``res_state``
     - +276.2 ps
     - +207.2 ps

The placement is a fresh run of the placement stage, not an ECO placement on the signed-off slice.
Clock tree, routing and sign-off were not run on the patched slice.

Bench on the patched copies
===========================

The late-prefix cases check the late change through the fill, store and fetch ports. They run at the
end of the bench run ``decode``, because sign-off takes at most twelve runs from a design description
and the frozen bench already has twelve. Every case is still run, and ``+test=late_prefix`` runs them
alone. Every case fetches both halves of each line it wrote and compares mark-valid, the start bit at
every byte and, wherever the model finished a position inside the line, class and branch as well.
A line is compared before 16 later fills can replace its carry table entry, because a slot without
its entry reads with mark-valid clear (the untracked flag, design review rows F6 and C9), and the
checker fails on a slot that the model holds as untracked. Where the interface
specification gives a figure (first start of the next line, mark-valid of a line that ends crossing,
class and branch of the pair) the run also checks it directly, so the model is held to the
specification too. The cases are:

* the specification's example at bytes 15 to 25 in modes 2 and 3, every byte,
* 23 instructions with ``D5`` repeated after 0 to 15 NOPs, so that each starts at every byte 0 to 63
  (all eight positions of all eight slices), with payloads for map 0 and map 1, W set and clear,
  legacy prefixes and a REX before the pair, the forms after the payload that are no legal
  instruction, the pair after four prefixes, 15 bytes and the invalid 16 bytes, half of them with the
  paired successor and a third in mode 3,
* three of them and ``D5 0A`` in modes 0 and 1, where ``D5`` keeps its imm8,
* 17 line ends (``D5`` at byte 63, the pair at bytes 62 and 63, prefixes or REX before it, prefixes or a
  REX at the end with the pair in the next line, a ModRM or SIB of a pair carried, 16 bytes carried in
  phase 5, and ``D5`` at byte 63 in modes 0 and 1), each with the paired successor, with the successor
  a few cycles later and with a line between,
* a line with ``D5`` at byte 63 and no successor, and a resident successor re-predecoded in phase 5
  when its predecessor arrives,
* every opcode of map 0 and map 1 behind three or four ``2E`` prefixes and the pair, so that the
  opcode is window byte 12 or 13 of slices 0 to 5 (only the late prefix puts an opcode there within
  one pass), in modes 2 and 3, with W set for odd opcodes (512 lines),
* five streams of eight sequential lines of compiled code with late-prefix instructions (modes 0 to
  3, back to back and with gaps), whose model starts must also match the generator's boundaries,
* stores that write ``D5`` inside a line and at byte 63, change the payload (map and W), overwrite the
  ``D5`` or the pair, and overwrite the payload at byte 0 of a paired successor, which is below its
  first start and so writes that line with mark-valid clear, and which leaves the line before it
  untracked (patch 0006).

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - run
     - verdict
     - note
   * - ``make sim`` (frozen bench, frozen RTL) at 11cd4df
     - 11 passed, 0 failed
     - fill cycles per line 2.000, fetch latency 5
   * - ``make eco-sim`` (patched bench, model and RTL) at 2052527
     - 12 passed, 0 failed
     - ``late_prefix``: 473 lines, 9 stores, 2,443 fetches compared with marks, 22,000 core cycles,
       0.3 s. The other eleven runs print the same figures as on the frozen design (fill cycles per
       line 2.000, fetch latency 5).
   * - ``late_prefix`` with patches 0002 and 0003 on the frozen RTL (optimisation off, error limit
       raised in that copy)
     - fails, 5,079 errors
     - errors in every 64-bit case that holds ``D5`` and none in modes 0 and 1

Patch 0003 was made again against the closure's bench and then failed on the closure's RTL: every
line of a sweep whose carry table entry 16 later fills had replaced read with mark-valid clear. The
sweep now compares each pad's lines at once (commit 16c6c5b). Its sign-off run then left a mutant on
the immediate of ``CA`` at window byte 12, which patch 0004 catches. The sign-off runs below read the
configurations and shared settings that were committed afterwards (66df8fe and d86d218), and nothing
that their function checks read changed after the runs.

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - run
     - verdict
     - note
   * - ``signoff run signoff/l1i_slice_eco.toml --only lock,design,bench,coverage,mutants`` at 58b255d
     - ``SIGNOFF FAIL``
     - bench run ``decode`` fails in the sweep: mark-valid of slot 360 is ``00000000``, expected
       ``11111111``. Coverage and mutants stop on the same run.
   * - the same at 16c6c5b
     - ``SIGNOFF FAIL``
     - bench 15 of 15 items, coverage passes, mutants 25 of 30 (83.3%, at least 85%) and 17 of 20 in
       control logic
   * - the same at b04e3f7
     - ``SIGNOFF PARTIAL``, 5 checks pass
     - bench 15 of 15 items, lines 323 of 323 and branches 149 of 149 of the slice, mutants 26 of 30
       (86.7%) and 17 of 20 in control logic (85%), 4.7 s for the twelve runs; fill cycles per line
       2.000, fetch latency 5
   * - ``signoff run signoff/l1i_top_eco.toml --only lock,design,bench,coverage,mutants`` at b04e3f7
     - ``SIGNOFF PARTIAL``, 5 checks pass
     - bench 16 of 16 items, lines 99.16% (1,534 of 1,547), branches 99.13% (569 of 574), mutants 27
       of 30 (90%, two set aside) and 18 of 20 in control logic (90%), 5.3 s for the twelve runs
   * - the twelve runs of the patched bench at ``PREFIX_BYTES`` 2, 3 and 4, built with sign-off's
       options and optimisation off, at b04e3f7
     - 36 passed, 0 failed
     - ``decode`` 113,330, 107,208 and 104,228 core cycles, of which the late-prefix cases take
       985 lines, 9 stores and 3,545 fetches compared with marks. Fill cycles per line 4.171, 2.779
       and 2.000 as on the frozen design.
   * - ``RTL=build/eco/rtl tests/xprop/run.sh`` at b04e3f7
     - pass
     - no control output unknown after reset
   * - ``late_prefix`` with the checker of 16c6c5b and the sweep of 0003 as it was
     - fails
     - ``slot 148 lost its carry table entry before it was compared``, as the checker's guard must
   * - ``late_prefix`` at b04e3f7 on a copy of the patched RTL without ``CA`` in the ``IMM_16`` list
     - fails
     - line 67 of the new case (opcode ``CA``): the start marks after it are off by two bytes

The survivors of the slice's run cannot be reached from the top's ports, where the bench tests the
slice. Positions 1 to 7 start a later pass only after a prefix stop, so always in phase 0, and only
position 0 of slice 0 starts in the escape, ModRM, SIB or late-prefix phases. That leaves these
mutants without effect: ``chain_escape`` bit 3 at positions 2 and 3 (15, 27), the SIB displacement
at position 5 (20), bit 0 of the start state at position 5, which only phase 4 reads (26), and
``phase_opcode`` at position 5 (97). Mutant 99 changes ``res_next`` and ``res_used`` bits that the
top rebuilds and does not read, and mutant 96 opens the state register's clock gate in cycles whose
value the next pass does not read. The top's survivors are those of its frozen run on top-15
(``dec_state_q[70]`` of slice 2, bit 25 of an event counter, a parity capture bit, ``cmd_next_valid``
and ``dec_valid_q`` of slice 4).

The patched RTL agrees with the patched model and with the specification's figures at every byte that
was compared, so no mismatch is open. The Murphi model of the predecode pipeline models neither byte
values nor decode passes (a carry is one bit), so the late change does not reach it and it is unchanged.

Patch 0005 adds three line-end cases from the second review of the specification (design review rows
L2 to L4) to the end of the late-prefix cases, so the run decode runs them too, and a run
``late_prefix_end`` that runs them alone (``+case=1`` to ``3`` picks one). Each checks the
specification's own figures as well as the model's:

* a line in mode 2 that ends with ``66 D5`` and no successor, and its successor filled later in mode 1
  and in mode 0 (first start 4 and 6),
* ``90`` at bytes 0 to 48, ``2E`` at 49 to 62 and ``D5`` at 63, with and without the successor (length
  15 and class 3 at byte 49, every row valid, carry 0),
* the rows of a line that ends crossing, ``D5`` at 63 and ``D5 80`` at 62 and 63, before and after its
  successor (slices 0 to 6 valid with a start at every byte, slice 7 with mark-valid 0, first start 4
  and 2 in the successor).

Run ``late_prefix_end`` alone, built from the patched copy with two Verilator threads (103 minutes),
passed the first two cases and failed the third on 4 checks: slice 7 reads ``11111111`` (and
``01111111``) with mark-valid 0 where the first correction of the specification gave a zero row. The
frozen design's resolver writes the decoded marks under mark-valid 0 while predecode is enabled (only
a store's clear and a line write with predecode disabled write zero marks), so the specification now
says that, and the third case checks mark-valid alone in slice 7. The corrected case was not run on
its own. It passes in the run decode of ``l1i_slice_eco``'s sign-off bench at 02c923a (bench 15 of 15,
997 late-prefix lines, 3,661 fetches compared with marks).

Not run: ``make eco-sim`` itself (its ``-Os`` build took 43 minutes on two threads), the gate-level
runs, and everything that needs the ECO's databases.

Patch 0006 holds the late-prefix store case to the rule for a store into an instruction carried in
from the line before (Randers-L1I interface specification, section Special cases), which replaces
the stale result of design review row L1: the successor is written with mark-valid clear and the line
before it reads as untracked.

Sign-off of the ECO
===================

The ECO has a sign-off configuration for each level, beside the frozen ones. Each includes the same
locked limits as its frozen level and a file of settings that hold before and after the change
(``signoff/l1i_slice.common.toml`` and ``signoff/l1i_top.common.toml``: modes, port budgets, SRAM
models, crossings, listed constant outputs, the top's bump points). The frozen configurations read
the same files, so the two cannot drift apart. ``signoff run --early`` on slice-22's placement and
on top-15's synthesized netlist gave the same items, figures and generated constraints before and
after the settings were moved.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - ``signoff/l1i_slice_eco.toml``
     - ``signoff/l1i_top_eco.toml``
   * - design description
     - ``designs/l1i_slice_eco.json``: the patched slice RTL in ``build/eco/rtl``, tested by the
       patched bench through the top
     - ``designs/l1i_top_eco.json``: the patched RTL and bench
   * - synthesis netlist
     - ``build/eco/l1i_slice/synth.v`` (the patched RTL)
     - ``build/l1i_top/synth.v``, because the top's synthesis of the patched RTL is the same file
       byte for byte (the slice is a black box there)
   * - database and GDS
     - ``build/eco/l1i_slice/final.odb`` and ``final.gds``, from ``make eco-change-l1i_slice``
     - ``build/eco/l1i_top/final.odb``, a copy of the signed-off top, and its GDS streamed again with
       the changed slice (``make eco-change-l1i_top``)
   * - slice views
     - not applicable
     - LEF, Liberty at SS, TT and FF and GDS from ``build/eco/l1i_slice``, and the slice ECO's
       sign-off report for the check of levels
   * - ``[frozen]`` start
     - ``build/l1i_slice/final.odb``
     - ``build/l1i_top/final.def``, written by the frozen final stage from the same database as
       ``final.odb``, because sign-off stops on a start whose content equals the final layout
   * - kept
     - ports, pin shapes, pin order, die and core
     - ports, netlist, clock tree, placement, cells and fill, pins, pin order, die and core, and
       every wire and via on M1 to M9

The patched slice reads ``dec_window[107]`` (bit 3 of window byte 13) to find ``D5``, which the frozen
slice leaves unread, so its configuration lists one unread input fewer. The synthesis netlists of both
tie the same 51 output bits to constants.

The ECO's own targets are bounds on the figures of the ``frozen`` check, derived from the size of the
change. Synthesis of the patched RTL has 837 cells more than the frozen slice (9,258 to 10,095) and
90.4 µm² more cell area. For comparison, the timing ECO stage on slice-14 (slice-14-eco) added 85
cells and routed 170 nets again.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - figure
     - bound
     - reason
   * - slice ``cells_added``
     - 1,800
     - the 837 new cells, as many again for gates of existing cones that the patch rebuilds, and
       about 100 for repair, rounded up
   * - slice ``cells_removed``
     - 900
     - only the rebuilt gates go
   * - slice ``nets_rerouted``
     - 3,600
     - two nets for each added cell, as on slice-14-eco
   * - slice ``cells_moved_unresized``, that is ``cells_moved - cells_resized``
     - 0
     - cells that stay keep their places and only resized cells are legalized again. The new cell
       area (90.4 µm²) fits the 3,500 µm² that are free in the core at 52.7% utilization.
   * - top ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``, ``nets_rerouted``
     - 0
     - the change stays inside the slice, and the top's database is timed again, not edited

The bounds assume an ECO that reuses the gates of unchanged logic. A patch that replaces the whole
fan-in cone of every changed register would replace most of the length decoders, because in a
synthesis that keeps the hierarchy the four changed modules hold 6,950 of the frozen slice's 11,485
cells and 7,053 of the patched slice's 11,588. Such a patch would miss the first three bounds.

The tables were tried on existing databases before any ECO database existed, with copies of the
configurations that named them. The slice's table and targets on slice-14-eco against slice-14's
detailed route passed (``cells_added`` 85, ``cells_removed`` 0, ``cells_resized`` 1, ``cells_moved``
0, ``nets_rerouted`` 109, ``cells_moved_unresized`` -1), and the top's zero bounds failed on the same
pair, as they must. The top's table on top-15's ``final.odb`` against its ``final.def`` passed all 25
items with no change in 209 s, and reached about 8 GB in sign-off and Yosys together. With
``final.odb`` itself as the start, the check stops with ``frozen.start is the final layout itself``.

``make signoff`` (``tests/signoff.sh``) runs the ECO beside the frozen top, once the frozen slice is
signed off: ``make eco-rtl``, ``make eco-change-l1i_slice`` while the top is laid out, then the
slice's swap, final and view stages and ``make eco-change-l1i_top`` once the top's database is
written, the sign-off of ``l1i_slice_eco`` into
``build/signoff/l1i_slice_eco`` and of ``l1i_top_eco``, and then flat timing, IR drop, scan shift,
the four-state check and the targets on the changed databases (``build/flat_eco``, ``build/ir_eco``
and so on). ``make handoff`` writes the views after the ECO as the sets ``l1i_slice_eco`` and
``l1i_top_eco`` (Randers-L1I integration notes, section Hand-off views).

These steps expect the slice's ECO to leave in ``build/eco/l1i_slice`` the patched synthesis
(``synth.v``), ``final.odb``, ``final.gds``, ``final.v``, ``final.pg.v``, ``scan_chains.txt`` with
the new flops on their chains, and the views ``l1i_slice.lef`` and ``l1i_slice_SS.lib``,
``l1i_slice_TT.lib`` and ``l1i_slice_FF.lib``, each written in a session of its own. ``make
signoff`` builds them with ``make eco-change-gds-l1i_slice eco-change-abstract-l1i_slice`` (below).
``make eco-change-l1i_top`` was tried with
top-15's files and slice-22's GDS and LEF in place of the ECO's: it wrote a GDS of the same size as
top-15's, different only in its time stamps.

Still to come with the databases: a whole sign-off of both configurations, the first with
``--record``, because ``runs/signoff.csv`` has no rows for ``l1i_slice_eco`` and ``l1i_top_eco`` yet
and the record check fails without them. The change adds 90.4 µm² of cells, about 1.2 points over
slice-22's 52.7% utilization, so the slice after the ECO lies near the upper end of the plan's 53%
plus or minus one point that ``tests/targets`` holds it to.

Change on the routed slice
==========================

The late change goes into the signed-off slice as a physical ECO: the changed decoder logic is placed in
the free space beside the decoders, every other cell stays where it is, and the outline, pins and pin
order are kept. ``make eco-change-l1i_slice`` synthesizes the patched RTL into
``build/eco/l1i_slice/synth.v`` and runs ``flow/eco_change.tcl`` on the routed slice of
``build/l1i_slice`` (``route.odb``), which writes ``build/eco/l1i_slice/change.odb``.

The change's own nets were first routed beside the kept wires of every other net, and on slice-23 that
route never finished (60 to 80 new markers in three attempts, ``runs/l1i_slice_eco.rst``). So
``flow/eco_reroute.tcl`` takes every signal wire off the change's database, repairs the change's
logic on a global route with every old cell locked in place (the change's cells come in unrepaired,
at -381 ps of setup and up to 506 ps of slew), and routes every signal net of the slice again. The
clock nets keep the frozen slice's wires: routed again (full route 3), the tree reached the
registers 19.5 ps later on average, hold repair then delayed 124 result outputs that count from the
mean latency, and the kept top missed setup by 92 ps. The kept clock wires are marked FIXED for the
detailed route, so that the router routes the signal nets around them and never rips them up, and
they must come out of it unchanged. Kept clock wires that run along a pin off its access point, or lie
on M1 or M2 over a cell that the stage's repair placed, are routed again, and so is every clock net
that the router's checker (``drt::check_drc``) names when it reads the kept wires against the new
placement before the route, since the router reports no marker between a fixed wire and a cell's pin.
The detailed route runs in single rounds, the first two incremental, and then rips up and routes
again the signal nets around any markers left. This misses the ECO's goal for nets routed again. Its result is
``build/eco/l1i_slice/route.odb``, so the flow's own later stages run on it in that folder. ``make
eco-change-TARGET`` runs them with ``ECO_LEVELS=l1i_slice`` and ``SWAP_ROUTE_LEVELS=l1i_slice``, so
that the swap stage reads that route directly. The router's result depends on its thread count, and
the recorded routes used 8 threads:

.. code-block:: sh

   make THREADS=8 eco-change-l1i_slice          # the change stage and the full route
   make THREADS=8 eco-change-gds-l1i_slice      # swap stage, final stage and GDS
   make THREADS=8 eco-change-abstract-l1i_slice # slice views, one corner a session
   make THREADS=8 eco-change-picture-l1i_slice  # build/eco/l1i_slice/final.png

Make never builds that ``route.odb`` with the route stage (``-o``), and the frozen build is only read.

The top is kept, so it takes every slice output as slice-23's views give it. ``make
eco-change-TARGET`` therefore first writes two tables into ``build/eco/l1i_slice``: slice-23's output
arrivals, latest at SS and earliest at FF (``port_reference.txt``, ``flow/port_arrivals.tcl``), and
the kept top's hold slack at every slice output at FF, the least over the eight instances
(``port_context.txt``, ``flow/port_context.tcl``). The swap stage gives an output that arrives later
than slice-23's faster cells on its path, as long as its earliest arrival stays above slice-23's less
the top's hold slack beyond the hold margin. Note that the second table reads the top's routed
database, so make builds the top before the changed slice's swap stage.

Finding the change
------------------

No tool computes the functional patch, so the stage finds it by comparison (``flow/eco_cones.py``). It
writes the routed database's own netlist and cuts it and the patched netlist at the registers, clock
gates, SRAMs and ports, whose names synthesis keeps. Each register's next state is then a function of
the cut points alone. Synthesis flattens the slice and ABC names every gate anew, so gate and net names
say nothing and whole modules cannot be taken.

Every net of both netlists is simulated on 4,096 random patterns. An endpoint whose values differ has
changed. For the others, and for every net of the database whose values equal those of a patched net
(or their complement), Yosys proves the pair equal (``equiv_simple``, each point on its whole cone back
to the cut points). A pair that the proof leaves open is taken apart by a counterexample from the SAT
solver, which joins the patterns, and the round is repeated until every pair in use is proven. The
cones of the changed endpoints are then copied from the patched netlist, back to the nets that the
database already has. On the slice five rounds give 410 changed endpoints (204 opcode chains, 87 state
bits of the results, the lengths, classes and branches of the eight positions and 13 new registers),
2,489 cells to copy and 2,014 database nets to reuse, 211 of them through an inverter of their own.
The comparison takes about 13 minutes on one thread, so the stage keeps its result and runs it again
only when either netlist or ``eco_cones.py`` changed (``change/cones.key``).

As a check of the comparison, one ``AND2`` of the frozen slice's netlist was changed to an ``OR2`` in a
copy, and the copy compared with the original: 36 endpoints changed, and 101 cells were to copy.

Putting it in
-------------

The stage creates the new cells and nets, the new registers as the scan flops that the flow uses, and
moves every changed endpoint to its new cone. The cells that only the old cones used are removed, in
rounds in name order so that the database comes out the same in every run, and so are their nets. A
new register takes the clock leaf of the nearest register on the same clock gate, and joins the scan
chain right before that register, whose scan enable it shares. The new cells are
placed by a global placement of their own with every old cell locked, and then legalized. An input
port that nothing read before and the change reads gets the same hold cell and buffer as the
neighbouring bits of its bus. All nets whose pins changed lose their wires, and so do old nets whose
wires the new cells meet (found by the router's checker). The timing ECO stage (``flow/eco.tcl``) then
repairs timing and routes exactly these nets, keeping every other wire. The stage stops if an old cell
moved or changed its size. It writes ``change/changes.txt`` with every added and removed cell, the
nets to route and each new register's clock leaf and chain place, and ``scan_chains.txt`` with the new
chains.
