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
     - the bench run ``late_prefix``, added to the list of ``tb/run.sh``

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

The run ``late_prefix`` checks the late change through the fill, store and fetch ports. Every case
fetches both halves of each line it wrote and compares mark-valid, the start bit at every byte and,
wherever the model finished a position inside the line, class and branch as well. Where the interface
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
* five streams of eight sequential lines of compiled code with late-prefix instructions (modes 0 to
  3, back to back and with gaps), whose model starts must also match the generator's boundaries,
* stores that write ``D5`` inside a line and at byte 63, change the payload (map and W), overwrite the
  ``D5`` or the pair, and overwrite the payload at byte 0 of a paired successor, which is below its
  first start and so writes that line with mark-valid clear.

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

The patched RTL agrees with the patched model and with the specification's figures at every byte that
was compared, so no mismatch is open. The Murphi model of the predecode pipeline models neither byte
values nor decode passes (a carry is one bit), so the late change does not reach it and it is unchanged.

Not run: mutants and coverage of the changed RTL, because no sign-off configuration for the patched copy
exists yet, ``PREFIX_BYTES`` 2 and 3, and the gate-level runs. Row L1 of the design review stays open.
The run holds the present rule there (the successor is written with mark-valid clear, and the line
before it keeps its marks), and it does not test the proposed fix. The bench's C++ is built at
``-Os`` and took 43 minutes on two threads for ``make eco-sim``.

Change on the routed slice
==========================

The late change goes into the signed-off slice as a physical ECO: the changed decoder logic is placed in
the free space beside the decoders, the cells and wires of everything else stay as they are, and the
outline, pins and pin order are kept. ``make eco-change-l1i_slice`` synthesizes the patched RTL into
``build/eco/l1i_slice/synth.v`` and runs ``flow/eco_change.tcl`` on the routed slice of
``build/l1i_slice`` (``route.odb``). Its result is written as ``build/eco/l1i_slice/route.odb``, so the
flow's own later stages run on it in that folder. ``make eco-change-TARGET`` runs them with
``ECO_LEVELS=l1i_slice``, for example:

.. code-block:: sh

   make THREADS=3 eco-change-l1i_slice          # the change stage alone
   make THREADS=3 eco-change-gds-l1i_slice      # timing ECO, final stage and GDS
   make THREADS=3 eco-change-abstract-l1i_slice # slice views, one corner a session
   make THREADS=3 eco-change-picture-l1i_slice  # build/eco/l1i_slice/final.png

Make never builds that ``route.odb`` with the route stage (``-o``), and the frozen build is only read.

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
moves every changed endpoint to its new cone. The cells that only the old cones used are removed, and
so are their nets. A new register takes the clock leaf of the nearest register on the same clock gate,
and joins the scan chain right before that register, whose scan enable it shares. The new cells are
placed by a global placement of their own with every old cell locked, and then legalized. An input
port that nothing read before and the change reads gets the same hold cell and buffer as the
neighbouring bits of its bus. All nets whose pins changed lose their wires, and so do old nets whose
wires the new cells meet (found by the router's checker). The timing ECO stage (``flow/eco.tcl``) then
repairs timing and routes exactly these nets, keeping every other wire. The stage stops if an old cell
moved or changed its size. It writes ``change/changes.txt`` with every added and removed cell, the
nets to route and each new register's clock leaf and chain place, and ``scan_chains.txt`` with the new
chains.
