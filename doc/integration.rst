=============================
Randers-L1I integration notes
=============================

Randers-L1I goes into the chip as one hard block, ``l1i_top``. It holds the eight hardened slices
``l1i_slice`` (``u_slice0`` to ``u_slice7``) in two rows around a spine of shared logic, and the 32 SRAM
macros sit inside the slices. The chip sees the top's 984 signal pins, its VDD and VSS mesh on M8 and
M9 and the views listed below. Of the slices it sees only their share of the IR budget and the timing
views that the top was built and signed off with. This note gives what we need to place, connect and
time the block. The ports and their protocols are in the Randers-L1I interface specification, and the
floorplan, clocking and budgets are derived in the Randers-L1I design plan.

Release 1.0 is made of four databases, the frozen design and the same design after the late change
(the two-byte prefix of the Randers-L1I interface specification, section Late change: two-byte
prefix). Every figure below names the run it was taken from.

.. list-table:: Runs of release 1.0
   :header-rows: 1
   :widths: 15 11 37 37

   * - run
     - level
     - database
     - state when these tables were taken
   * - slice-23
     - ``l1i_slice``
     - routed at commit 0959c99
     - ``SIGNOFF PASS`` with 27 checks passing, hand-off set ``l1i_slice`` built
   * - top-20
     - ``l1i_top``
     - the top after its timing ECO stage at 19926cc, with the views of slice-23
     - ``SIGNOFF FAIL`` with 24 checks passing (setup and slew open; DRC, routing and clocks failed
       only on stale pending rows); ``tests/flat`` and ``tests/ir`` run
   * - top-21
     - ``l1i_top``
     - top-20's ECO result through the stage's second pass (70e9afa) and the swap stage (b6c2f66)
     - ``SIGNOFF FAIL`` with 27 checks passing (setup open by 7.9 ps; electrical failed only on a
       stale pending row); ``tests/flat`` run; no hand-off set
   * - top-22
     - ``l1i_top``
     - top-21's second ECO pass through the swap stage with its clock swaps (49326ed)
     - ``SIGNOFF PASS`` with 30 checks passing; ``tests/flat``, ``tests/ir``, scan shift and
       ``tests/targets`` run (flat setup and skew open); hand-off set ``l1i_top`` built (48 files)
   * - slice-23-late
     - ``l1i_slice``
     - slice-23 with the late change put into its placement, every signal net routed again and the
       signed-off clock wires kept (full route 4), outputs held to slice-23's arrivals
     - two clock-net shorts in sign-off's LVS; the whole sign-off last ran on full route 3
       (``SIGNOFF FAIL``: the clock slew at TT and the ECO's goals); GDS and views at SS, TT and FF
       built; no hand-off set
   * - top-22-late
     - ``l1i_top``
     - the database of top-22 kept as it is, with the views of slice-23-late
     - timing checks of ``l1i_top_eco`` alone: setup +11.2 ps at SS, hold +7.1 ps at FF, three slice
       inputs over 100 ps of slew (``dec_window[107]``); no whole sign-off, no hand-off set

The slice's tables come from slice-23, apart from section After the late change. The top's outline,
slice placement, pins, power grid and scan chains come from top-19's final DEF, netlist and chain list,
which are the same as those of top-18, the routed top that the ECO stage of top-19 and top-20 starts
from. Top-21 and top-22 change no cell place or pin of top-20 apart from the second pass's repair
(124 cells added, 25 resized) and threshold swaps. The top's cell count and utilization are still
those of top-20's sign-off. The clock latency files, the port slack table and both rows of the top's
IR drop come from top-22's hand-off set, and the flat timing and the frozen top's misses come from
top-22 as well. The clock arrival with the pin's driver comes from the sign-off report of top-18,
whose final stage ran at commit 798f9c6 with the views of slice-23.

Outline and placement
=====================

.. list-table:: Outline of both levels
   :header-rows: 1
   :widths: 30 35 35

   * - quantity
     - ``l1i_top`` (top-19 DEF, top-20 sign-off for cells)
     - ``l1i_slice`` (slice-23, sign-off report)
   * - die
     - 541.188 µm × 223.02 µm (120,695.7 µm²)
     - 122.634 µm × 61.29 µm (7,516.2 µm²)
   * - core
     - 540.54 µm × 222.48 µm
     - 121.986 µm × 60.75 µm
   * - core inset
     - 0.324 µm from the sides, 0.27 µm from top and bottom
     - the same
   * - placed cells
     - 82,666 in top-20 (the top's own 64,411 logic cells without buffers and ties, 13,305 flops)
     - 11,257 (8,573 logic cells without buffers and ties, 2,319 flops)
   * - utilization of the final layout
     - 60.0% in top-20
     - 52.8%
   * - macros
     - eight ``l1i_slice``
     - two ``fakeram_256x64`` and two ``fakeram7_256x34``

The slices stand as a snake. Slices 0 to 3 form the north row from west to east and are mirrored about
the x axis (``MX``, ``FS`` in DEF), and slices 4 to 7 form the south row from east to west in ``R0``,
so that every slice faces the spine with its pin edge.

.. list-table:: Slice placement in ``l1i_top`` (top-19 DEF, origin of the placed outline)
   :header-rows: 1
   :widths: 25 25 25 25

   * - column, west to east
     - x (µm)
     - north row, y = 161.46 µm, ``MX``
     - south row, y = 0.27 µm, ``R0``
   * - 0
     - 10.32
     - ``u_slice0``
     - ``u_slice7``
   * - 1
     - 142.944
     - ``u_slice1``
     - ``u_slice6``
   * - 2
     - 275.568
     - ``u_slice2``
     - ``u_slice5``
   * - 3
     - 408.192
     - ``u_slice3``
     - ``u_slice4``

This leaves a spine of 99.9 µm between the rows, channels of 9.99 µm between neighbouring slices,
9.996 µm at the west end and 10.038 µm at the east end of each row.

Pins and layers
===============

The top's signal pins sit on the four edges by interface, on M7 where a slice row lies under the edge
and on M6 along the spine. Each pin is 0.032 µm wide and 0.192 µm deep, on a routing track.

.. list-table:: Pins of ``l1i_top`` (top-19 DEF, pin centres)
   :header-rows: 1
   :widths: 10 8 8 44 30

   * - edge
     - layer
     - pins
     - ports
     - span (µm)
   * - north
     - M7
     - 316
     - ``fill_*``, above slices 1 and 2
     - x = 143.376 to 397.840
   * - south
     - M7
     - 134
     - ``inv_*``, below slices 5 and 6
     - x = 143.888 to 397.328
   * - east
     - M6
     - 402
     - ``fetch_req_*`` (12, from the south end) and ``fetch_rsp_*`` (390), within the spine
     - y = 63.632 to 159.376
   * - west
     - M6
     - 131
     - ``ahb_*`` (86), ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``, ``scan_en``, ``scan_in`` (20),
       ``scan_mode`` and ``scan_out`` (20), in that order from the south, within the spine
     - y = 63.888 to 159.120
   * - west
     - M6
     - 1
     - ``core_clk``, at the southwest corner
     - y = 2.256

The block routes its signals on M1 to M7, and M8 and M9 carry only its power mesh. The abstract blocks
every layer from M1 to M9 over the whole outline, so no chip wire crosses the block, and a chip signal
reaches a pin from outside its edge on the pin's own layer.

The slice's 767 signal pins all lie on its north edge on M5, 0.024 µm wide and 0.192 µm deep, between
its power straps. The slice routes on M1 to M5 and its abstract blocks those layers over the core, so
the top crosses the slices on M6 and M7 only.

.. list-table:: Pins of ``l1i_slice``, north edge, M5, west to east (slice-23 abstract, pin centres)
   :header-rows: 1
   :widths: 44 10 46

   * - ports
     - pins
     - x (µm)
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_mode``, ``scan_out``
     - 7
     - 0.876 to 1.692
   * - ``dec_*``
     - 296
     - 2.364 to 46.476
   * - ``res_*``
     - 308
     - 46.620 to 100.044
   * - ``clk``
     - 1
     - 61.644, within the ``res_*`` span
   * - ``rd_valid``, ``rd_bank``, ``rd_row``
     - 10
     - 62.892 to 67.980, within the ``res_*`` span
   * - ``wr_*``
     - 47
     - 100.140 to 106.908
   * - ``rd_data``, ``rd_marks``
     - 98
     - 107.052 to 121.740

The fetch address pins sit halfway between the pin edges of data SRAM 0 and mark SRAM 1, because the
address goes to all four SRAMs in the cycle it arrives (Randers-L1I design plan, section Slice pins).

Hand-off views
==============

``make handoff`` writes the views of each set into ``build/handoff/SET/``. It reads the routed
database, sign-off's extraction and IR reports and, for a top set, the reports of ``tests/flat`` and
``tests/ir``, and it runs no flow stage. It stops with the list of inputs that are missing or empty
before it writes anything, and it stops when sign-off read another database than the routed one. At
its end it fails on any expected view that is missing or empty. ``files.tsv`` in each folder lists
every file with its size. Nothing under ``build/`` is committed, so the views are built again from
the databases of the run they describe.

.. list-table:: Views of a top set (``build/handoff/l1i_top/``)
   :header-rows: 1
   :widths: 38 62

   * - file
     - content
   * - ``gds/l1i_top.gds``
     - layout, the flow's final GDS with the slice layouts merged in and the SRAMs as empty cells
   * - ``lef/l1i_top.lef``
     - abstract with pins, the VDD and VSS grid as pin shapes, and every layer blocked over the outline
   * - ``lib/l1i_top_SS.lib``, ``_TT``, ``_FF``
     - timing models of the functional mode, one OpenROAD session a corner
   * - ``lib/l1i_top_latency_CORNER.txt``
     - mean clock arrival at the top's registers for each clock
   * - ``netlist/l1i_top.v``, ``l1i_top.pg.v``
     - routed netlist without and with power pins, fill and tap cells included
   * - ``spef/l1i_top_CORNER.spef``
     - parasitics of sign-off's extraction
   * - ``sdc/l1i_top.func.sdc``, ``shift``
     - constraints as written
   * - ``sdc/l1i_top.MODE.CORNER.sdc``
     - constraints as the timer reads them after the clock tree, at SS and FF
   * - ``ports/l1i_top_ports.tsv``
     - port budget table (section Port budgets)
   * - ``reports/flat/``
     - flat timing of both levels from ``tests/flat/run.sh``
   * - ``reports/ir/signoff/``, ``reports/ir/tests/``
     - static IR drop from sign-off and from ``tests/ir/run.sh``

A slice set has the same views without the flat and ``tests/ir`` reports, and its latency file holds
the one figure of ``core_clk``. Its LEF and Liberty are written by the slice's own view script, the one
that writes the views the top is built with. In the set of slice-23 they are the same files, byte for
byte, as those in ``build/l1i_slice`` that the top read, and the SPEF differs from the flow's own
extraction only in its date. The set holds 22 files of 116.5 MB in all, and 766 of its 767 signal pins,
all but the clock, carry the 100 ps limit. The SRAMs (``fakeram_256x64`` and ``fakeram7_256x34``) are the
platform's macros, which have LEF and Liberty but no layout, so their cells in the GDS are empty and
must be filled with the real macros when the chip is streamed out.

.. list-table:: Hand-off sets
   :header-rows: 1
   :widths: 18 12 34 36

   * - set
     - run
     - database and GDS
     - sign-off, slice views, flat timing and IR drop
   * - ``l1i_slice``
     - slice-23
     - ``build/l1i_slice/``
     - ``build/signoff/l1i_slice/``
   * - ``l1i_top``
     - top-22 (top-20 before)
     - ``build/l1i_top/``
     - ``build/signoff/l1i_top/``, ``build/l1i_slice/``, ``build/flat/``, ``build/ir/``
   * - ``l1i_slice_eco``
     - slice-23-late, not built
     - ``build/eco/l1i_slice/``
     - ``build/signoff/l1i_slice_eco/``
   * - ``l1i_top_eco``
     - top-22-late, not built
     - ``build/eco/l1i_top/``
     - ``build/signoff/l1i_top_eco/``, ``build/eco/l1i_slice/``, ``build/flat_eco/``, ``build/ir_eco/``

``HANDOFF_SETS`` picks the sets (``make handoff HANDOFF_SETS="l1i_slice l1i_top"`` for the frozen
design alone), and any input folder can be named on the command line, for example
``HANDOFF_SIGNOFF_l1i_top_eco=build/signoff/eco``.

The timing models are written in one session a corner, because with several corners loaded the fast
model takes the slow corner's clock-to-output. The session reads the functional constraints with
``scan_en`` and ``scan_mode`` at 0 and leaves out the driving cells, because ``write_timing_model``
adds a driver's delay to every arc. Every data input is taken at a transition of 100 ps (10 ps for
hold) and carries 100 ps as its ``max_transition``, since the model's tables have no slew axis and
hold only at the slew they were taken at. Every output carries the same limit, so that the next level
buffers beside a pin that drives a long wire. The clock pins carry the tree as ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs. There is no model of the shift mode, which is timed through the
netlist, the SPEF and the shift constraints.

The SPEF files are sign-off's extraction of the handed-off database, so the chip times the block with
the parasitics that signed it off. ASAP7 has one set of extraction rules, so the three corner files
hold the same parasitics. The constraints as written source ``/opt/signoff/sdc.tcl`` for their port
budgets. The files written by the timer need nothing else and give every port delay against a
``-reference_pin``, the register clock pin nearest the mean clock arrival at that corner.

Clocks
======

``core_clk`` enters on M6 at the southwest corner and ``fabric_clk`` on the west edge beside the
AHB-Lite pins. The top builds its own trunk from the corner to the centre of the spine and a
balanced tree from there to the slice clock pins and its registers (Randers-L1I design plan, section
Clocking). The two clocks are asynchronous, and every crossing between them is inside the block.

The port budgets count from the mean arrival of the clock at the block's registers, not from the pin.
The next level should therefore take the mean arrival of the latency file as the block's clock latency,
and balance the chip registers that talk to the block so that they see the clock that much later than
the block's clock pin. A timer that propagates clocks through the Liberty models applies the clock
tree arcs on its own. Note that the block's constraints drive the clock pin through a
``BUFx2_ASAP7_75t_R``, which sign-off counts into the latency, while the models and latency files start
at the pin itself.

.. list-table:: Clock of ``l1i_slice`` at its pin ``clk`` (slice-23, ps)
   :header-rows: 1
   :widths: 46 12 12 12 18

   * - quantity
     - SS
     - TT
     - FF
     - source
   * - mean arrival at the slice's registers, from the pin
     - 175.5
     - 136.5
     - 115.2
     - latency files
   * - tree in the model, min and max (rising edge)
     - 131.8, 206.2
     - 99.6, 159.1
     - 82.0, 133.7
     - Liberty
   * - mean arrival with the pin's ``BUFx2_ASAP7_75t_R``
     - 188.9
     - 145.3
     - 121.6
     - sign-off
   * - skew inside the slice
     - 49.2
     -
     -
     - sign-off

The top balances each slice clock pin with the latency file of its corner, so the slice's registers
follow the pin by that mean. The slice's own insertion, 188.9 ps at SS in sign-off, is within the
190 ps of the design plan's clock budget. Its skew of 49.2 ps is over the 30 ps share and is listed
under Open misses. Part of that skew is wanted, because the SRAMs are clocked about 30 ps after the
other registers to give the fetch address more time.

.. list-table:: Mean clock arrival at the registers of ``l1i_top`` (ps)
   :header-rows: 1
   :widths: 40 10 10 10 30

   * - clock
     - SS
     - TT
     - FF
     - source
   * - ``core_clk``, from the pin
     - 414.4
     - 339.8
     - 302.0
     - latency files of top-22's hand-off set (414.6, 340.4 and 302.7 in top-20's)
   * - ``fabric_clk``, from the pin
     - 65.4
     - 52.6
     - 46.0
     - latency files of top-22's hand-off set
   * - ``core_clk``, with the pin's ``BUFx2_ASAP7_75t_R``
     - 406.9
     - 328.8
     - 288.7
     - sign-off report of top-18
   * - ``fabric_clk``, with the pin's ``BUFx2_ASAP7_75t_R``
     - 102.2
     - 75.3
     - 61.1
     - sign-off report of top-18

The latency files are the figures to use at the next level. Top-20's trunk, routed again by its ECO
stage, reaches the slice clock pins 22.7 ps later than top-18's, so its ``core_clk`` mean is later too.
In top-18 the registers of every port lie within 27.1 ps of the mean at SS for ``core_clk`` and within
1.4 ps for ``fabric_clk``. Sign-off's clock skew over the top's clock pins (13,313 in top-18), slice clock
pins included, is 60.6 ps at SS in top-20 (76.5 ps in top-18), 66.7 ps in top-21, whose second ECO
pass routed the trunk again, and 65.5 ps in top-22, against the top's share of 60 ps in the design
plan's clock budget. The latency files were remade for top-22 (the table above).

.. list-table:: Flat timing of both levels (top-22 with slice-23, ``tests/flat`` summary, ps)
   :header-rows: 1
   :widths: 52 24 24

   * - figure
     - SS
     - FF
   * - ``core_clk`` insertion from the pin, at most 595
     - 525.6
     - 370.7
   * - ``core_clk`` skew across both levels, at most 100
     - 105.4
     - 74.4
   * - ``core_clk`` at the slice clock pins
     - 304.5
     - 228.4
   * - ``fabric_clk`` insertion and skew
     - 113.7, 5.7
     - 69.0, 6.2
   * - worst setup and hold slack in ``func``
     - -2.3, 32.7
     - 199.1, 7.1
   * - fetch address and gather, worst setup slack
     - 155.2, 411.2
     - 566.7, 758.8
   * - worst difference of a slice pin's slack from hierarchical timing (limit 5)
     - 38.6, 6,601 pins over
     - 25.6, 4,471 pins over

This flat run read the netlist and extraction that top-22's first sign-off run wrote out. Top-21 had
105.3 ps of skew and -19.9 ps of setup at SS, top-20 99.7 ps and -23.0 ps.

Port budgets
============

Every port is budgeted against its own clock, driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF,
and its delays count from the mean clock arrival at the block's registers. The budgets are the
specification's, set in the block's constraints. ``ports/LEVEL_ports.tsv`` of a hand-off set has a row
for every port and mode with the clock, the input or output delay (min and max), the driver, the load
and the worst setup and hold slack of the port's paths, or ``none`` where no path is timed. ``make
handoff`` writes it from the routed database with one session for each mode at SS (setup) and FF
(hold).

.. list-table:: Port budgets of ``l1i_top``
   :header-rows: 1
   :widths: 40 8 14 19 19

   * - ports
     - pins
     - clock
     - ``func``, min and max (ps)
     - ``shift``, min and max (ps)
   * - ``fill_*`` inputs, ``fill_ready``
     - 316
     - ``core_clk``
     - 0, 690
     - 0, 5000
   * - ``inv_*`` inputs, ``inv_ready``
     - 134
     - ``core_clk``
     - 0, 690
     - 0, 5000
   * - ``fetch_req_*`` inputs, ``fetch_req_ready``
     - 12
     - ``core_clk``
     - 0, 560
     - 0, 5000
   * - ``fetch_rsp_*``
     - 390
     - ``core_clk``
     - 0, 500
     - 0, 5000
   * - ``ahb_*``
     - 86
     - ``fabric_clk``
     - 0, 1250
     - 0, 5000
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - 38
     - ``core_clk``
     - 0, 625, hold only
     - 0, 5000
   * - ``scan_in[19]``, ``scan_out[19]``
     - 2
     - ``fabric_clk``
     - 0, 1250, hold only
     - 0, 5000
   * - ``scan_en``, ``scan_mode``
     - 2
     - ``core_clk``
     - held at 0
     - held at 1
   * - ``core_rst_n``
     - 1
     - ``core_clk``
     - at most 1250 to the synchronizer, no hold
     - 0, 5000
   * - ``fabric_rst_n``
     - 1
     - ``fabric_clk``
     - at most 2500 to the synchronizer, no hold
     - 0, 5000

The scan ports carry data only in ``shift``, so ``func`` checks only their hold. The 33 AHB-Lite
inputs that the block never reads (``ahb_haddr[1:0]``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:2]``)
have no timed path.

The port slack table of top-22's hand-off set gives the worst slack of each group of ports below. In
``func`` every port meets its budget. The least setup slack is 11.7 ps at SS (``fill_line_addr[17]``),
and the least hold slack is 11.6 ps at FF (``fill_data[49]``). In ``shift`` every port has at least
3,979.5 ps of setup slack (``core_rst_n``), and ``core_rst_n`` meets removal at its synchronizer by
9.5 ps at FF. In top-20's set, setup at ``fill_data[54]`` missed by 8.0 ps at SS.

.. list-table:: Worst port slack of ``l1i_top`` in ``func`` (top-22 hand-off set, ps)
   :header-rows: 1
   :widths: 30 14 28 28

   * - ports
     - pins
     - setup at SS
     - hold at FF
   * - ``fill_*`` inputs
     - 315
     - +11.7 (``fill_line_addr[17]``)
     - +11.6 (``fill_data[49]``)
   * - ``fill_ready``
     - 1
     - +239.6
     - +121.8
   * - ``inv_*`` inputs
     - 133
     - +12.9 (``inv_valid``)
     - +18.9 (``inv_line_addr[23]``)
   * - ``inv_ready``
     - 1
     - +282.9
     - +95.7
   * - ``fetch_req_*`` inputs
     - 11
     - +225.6 (``fetch_req_slot[1]``)
     - +52.8 (``fetch_req_slot[4]``)
   * - ``fetch_*`` outputs
     - 391
     - +256.4 (``fetch_rsp_parity_error``)
     - +30.1 (``fetch_rsp_data[159]``)
   * - ``ahb_*`` inputs, timed
     - 19 of 52
     - +662.0 (``ahb_haddr[7]``)
     - +13.3 (``ahb_hwdata[1]``)
   * - ``ahb_*`` outputs
     - 34
     - +1,074.2 (``ahb_hrdata[18]``)
     - +39.9 (``ahb_hrdata[19]``)
   * - ``scan_in``, ``scan_out``
     - 40
     - hold only
     - +30.6 (``scan_in[17]``)

The slice's budgets follow from the 1,250 ps period at the slice boundary. The top takes 690 ps and
185 ps are kept for uncertainty, skew and OCV, so the slice sees its inputs 875 ps into the cycle and
must present its outputs 875 ps before the next edge. The fetch address is the exception, because it
goes from the pin straight to the SRAM address pins, and the top's register and wire give at least
60 ps of it (Randers-L1I design plan, section Timing budgets).

.. list-table:: Port budgets of ``l1i_slice`` (slice-23, ``core_clk``, ps)
   :header-rows: 1
   :widths: 28 7 13 13 20 19

   * - ports
     - pins
     - ``func``, min and max
     - ``shift``, min and max
     - worst setup in ``func`` at SS
     - worst hold at FF
   * - ``dec_*``
     - 296
     - 0, 875
     - 0, 5000
     - 20.1 (``dec_state[17]``)
     - 15.1 (``dec_window[7]``)
   * - ``wr_*``
     - 47
     - 0, 875
     - 0, 5000
     - 33.3 (``wr_valid``)
     - 31.7 (``wr_row[6]``)
   * - ``rd_valid``, ``rd_bank``, ``rd_row``
     - 10
     - 60, 1000
     - 60, 5000
     - 9.3 (``rd_row[3]``)
     - 17.0 (``rd_row[7]``)
   * - ``rst_n``
     - 1
     - 0, 875
     - 0, 5000
     - 99.2
     - 33.7
   * - ``scan_in``
     - 2
     - 0, 875
     - 0, 5000
     - 41.8
     - 34.3
   * - ``res_*``
     - 308
     - 0, 875
     - 0, 5000
     - 114.0 (``res_branch[6]``)
     - 22.1 (``res_len[14]``)
   * - ``rd_data``, ``rd_marks``
     - 98
     - 0, 875
     - 0, 5000
     - 158.6 (``rd_marks[20]``)
     - 33.8 (``rd_data[50]``)
   * - ``scan_out``
     - 2
     - 0, 875
     - 0, 5000
     - 71.4
     - 81.9
   * - ``scan_en``, ``scan_mode``
     - 2
     - held at 0
     - held at 1
     - not timed
     - not timed

No slice port misses its budget in slice-23. Sixty-one ports have no timed path: the clock, the two
test controls, the seven window bits that no decoder reads (``dec_window[107]``, ``[115]`` and
``[127:123]``) and 51 bits of ``res_next``, ``res_used`` and ``res_state`` that the decoding rule fixes
to constants. In ``shift`` the worst setup slack is 4,645.1 ps at ``dec_state[17]``, and the hold
slacks are those of ``func``.

Power
=====

The block has one supply, VDD, and one ground, VSS, and no pins for them at its edge. Their pins in
the abstract are the whole grid, and the chip connects to them by bump pads on the M9 straps of the
mesh.

The slice's power pins are its M5 straps, 23 of VDD and 23 of VSS, 0.12 µm wide and running the height
of the core, with a pair every 5.4 µm and 0.072 µm between the two rails of a pair. They matter only to the
top, which drops its M6 straps onto them and puts an M7 pair right above every one of their pairs.

.. list-table:: Power grid of ``l1i_top`` (top-19 DEF, one rail)
   :header-rows: 1
   :widths: 12 14 14 18 42

   * - layer
     - direction
     - width (µm)
     - pitch of a rail (µm)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails along the cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps in the spine, the same as the slice straps
   * - M6
     - horizontal
     - 0.288
     - 5.34
     - straps over the whole die, dropping onto the slices' M5 straps
   * - M7
     - vertical
     - 0.544
     - 5.4 over the slices, 10.8 in the spine
     - over each slice one pair right above every strap pair of the slice
   * - M8
     - horizontal
     - 1.6
     - 6.168
     - mesh, 36 straps a rail, VDD and VSS 1.0 µm apart
   * - M9
     - vertical
     - 1.6
     - 12.5
     - mesh, 43 VDD and 44 VSS straps, 1.0 µm apart, bump pads on every second pair

The bump pads are 16 µm across and stand in seven rows, two over the SRAM band of each slice row and
three in the spine, with the rails alternating along each row and from row to row, 74 VDD pads and 73
VSS pads in all. Their centres are the ``[power]`` table of the top's sign-off configuration, which
``signoff/bumps.py`` prints from the grid's database, and sign-off feeds each rail there.

The static drop may take 3% of the supply on each rail, from the bump to the farthest cell. The top
takes 2.5% of it and each slice 0.5%, and the drops of the two levels add. Sign-off measures the drop
at TT (0.7 V), so the slice's share is 3.5 mV and the top's 17.5 mV.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 40 17 17 10 16

   * - analysis
     - VDD
     - VSS
     - share
     - run
   * - slice, sign-off (20.05 mW on the workload, fed at its M5 straps)
     - 0.25% (1.75 mV)
     - 0.27% (1.87 mV)
     - 0.5%
     - slice-23
   * - top, sign-off (172.0 mW, each slice at the 20.05 mW of its own sign-off)
     - 1.27% (8.90 mV)
     - 1.26% (8.84 mV)
     - 2.5%
     - top-22, the same as top-18 (and top-20 on VDD)
   * - top, ``tests/ir`` (each slice's current where the slice draws it)
     - 0.91% (6.40 mV)
     - 0.91% (6.37 mV)
     - 2.5%
     - top-22, the same as top-18 and top-20

Both levels meet their shares, and the worst sum, 1.27% in the top and 0.27% in a slice, is 1.54% of
the 3%.

Test modes and scan
===================

.. list-table:: Modes
   :header-rows: 1
   :widths: 12 22 22 44

   * - mode
     - ``core_clk``
     - ``fabric_clk``
     - test controls
   * - ``func``
     - 800 MHz
     - 400 MHz
     - ``scan_en`` = 0 and ``scan_mode`` = 0, held by the chip
   * - ``shift``
     - 100 MHz
     - 100 MHz
     - ``scan_en`` = 1 and ``scan_mode`` = 1

``scan_mode`` opens every clock gate through its test enable and passes each reset port around its
synchronizer, so the tester must hold ``core_rst_n`` and ``fabric_rst_n`` high while it shifts. No
chain mixes clocks, and chains of the two clocks never meet, so no lockup latch is needed. The scan
flops have only an inverting output, and a chain inverts its stream when its path has an odd number of
inversions. No capture mode is constrained, so capture at speed is not timed.

.. list-table:: Scan chains of ``l1i_top`` (chain lists of top-19 and slice-23)
   :header-rows: 1
   :widths: 24 16 16 20 24

   * - ``scan_in``, ``scan_out`` bit
     - clock
     - chains
     - flops a chain
     - stream out
   * - 2k (k = 0 to 7)
     - ``core_clk``
     - 8
     - 1,160
     - as shifted in
   * - 2k+1 (k = 0 to 7)
     - ``core_clk``
     - 8
     - 1,159
     - inverted
   * - 16, 17, 18
     - ``core_clk``
     - 3
     - 4,350
     - as shifted in
   * - 19
     - ``fabric_clk``
     - 1
     - 255
     - inverted

Bits 2k and 2k+1 are chains 0 and 1 of slice k. The longest chain needs 4,350 shift cycles. Every flop
of both levels is on exactly one chain (13,305 in the top, 2,319 in each slice). The lengths are those
of the flow's chain lists, and the stream polarity is the parity of inversions traced through the routed
netlists of top-19 and slice-23 (``tests/scan_shift/chains.py trace``), which found every chain in its
listed order. Top-18 traces the same. The shift simulation of ``tests/scan_shift`` has no output for these runs.

Resets
======

Each clock domain has its own active-low reset, ``core_rst_n`` and ``fabric_rst_n``. A reset may be
asserted asynchronously and takes effect at once. It is released inside the block through a two-flop
synchronizer of its domain (``l1i_reset_sync``), so the chip need not release it in step with a clock.
The constraints bound each reset port to its synchronizers within one period of its domain (1,250 ps
and 2,500 ps) and check no hold on it. The slices take the synchronized core reset from the top. The
rules that the chip must keep are in the Randers-L1I interface specification, section Resets. The ones
that concern integration are these:

* Each reset must be held low for at least 20 ns with both clocks running.
* ``fill_ready``, ``inv_ready`` and ``fetch_req_ready`` fall with ``core_rst_n``. ``fetch_req_ready``
  rises at the third rising edge of ``core_clk`` after ``core_rst_n`` rises (the fourth with a late
  release), ``fill_ready`` and ``inv_ready`` at the fourth (the fifth).
* During a fabric reset the AHB-Lite slave drives ``ahb_hreadyout`` = 1, ``ahb_hresp`` = 0 and
  ``ahb_hrdata`` = 0. These registers take their reset values at the first ``fabric_clk`` edge in
  reset, so after power-up they are unknown until that edge.
* A reset does not clear the SRAMs, and a core reset loses the lines that were accepted and not yet
  written.
* In ``shift`` both resets are held high (section Test modes and scan).

After the late change
=====================

The late change stays inside the slice's length decoders. It keeps the slice's outline, ports, pin
shapes and pin order, so the slice's pins and the top's pins, netlists, LEF and SPEF stay as they are.
The top's GDS and timing models change with the slice's layout and timing views. The changed
slice reads one more input bit, ``dec_window[107]`` (bit 3 of window byte 13, to find ``D5``), which
the frozen slice leaves unread, and that pin gets the same hold cell and buffer as its neighbours.
Six window bits (``dec_window[115]`` and ``[127:123]``) stay unread.

.. list-table:: Slice before and after the late change
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - slice-23
     - slice-23-late
     - source
   * - cells after synthesis
     - 9,258
     - 10,095
     - synthesis statistics
   * - cell area after synthesis, SRAMs included (µm²)
     - 3,449.5
     - 3,539.9
     - synthesis statistics
   * - flops
     - 2,319
     - 2,332
     - synthesis statistics
   * - cells put into the routed slice
     -
     - 2,715 added, 1,289 removed, none moved or resized
     - change stage
   * - nets to route again
     -
     - 4,830, of them 714 old nets that the new cells meet
     - change stage
   * - scan chains 0 and 1 (flops)
     - 1,160 and 1,159
     - 1,163 and 1,169
     - chain lists

The 13 new flops join the chains of their neighbours, so the top's scan bits 2k and 2k+1 become 1,163
and 1,169 flops long. The late change's sign-off configuration bounds the change at 1,800 cells added,
900 removed and 3,600 nets routed again. The change stage of slice-23-late is over all three before
the ECO stage adds its repair (2,715 cells added, 1,289 removed, 4,830 nets to route).

Slice-23-late is routed again in full on the change's placement (full route 7), so its signal wires
are not those of slice-23, while its outline, pins, pin order, the places of every cell that kept its
master and 234 of its 271 clock wires are. Its sign-off reads +8.6 ps of setup at SS and +10.0 ps of
hold at FF, and its views give a clock latency of 177.4 ps at SS, 138.0 ps at TT and 116.5 ps at FF
(175.5, 136.5 and 115.2 ps in slice-23's). The kept top with these views meets setup (+8.7 ps at SS)
and hold (+7.1 ps at FF), and no slice pin is over its slew limit. Flat timing after the change reads
setup -4.0 ps at SS, skew 104.9 ps and insertion 526.7 ps, and the top's drop stays 0.91% on both
rails in ``tests/ir``. The hand-off sets after the change (``build/handoff/l1i_slice_eco`` and
``build/handoff/l1i_top_eco``) hold their own port slack tables and latency files. The timing, clock
and IR tables above describe the frozen design.

Open misses
===========

Both frozen levels are signed off, and the design across both levels is not. Each miss below is
listed in ``signoff/pending`` with its cause unless the row says otherwise. Top-21 is top-20 after the
timing ECO stage's second pass and the swap stage.

.. list-table::
   :header-rows: 1
   :widths: 30 40 12 18

   * - miss
     - figure
     - limit
     - run, source
   * - slice clock skew
     - 49.2 ps at SS
     - 30 ps
     - slice-23, sign-off
   * - flat setup across both levels
     - -2.3 ps at SS, the gate enable of ``u_predecode.u_resolver.u_r0_gate.u_icg_copy0`` from
       ``u_slice3/res_done[5]``
     - 0 ps
     - top-22, ``tests/flat``
   * - flat skew across both levels
     - 105.4 ps at SS
     - 100 ps
     - top-22, ``tests/flat``
   * - flat against hierarchical slack at the slice pins
     - 6,601 pins over at SS, worst 38.6 ps
     - 5 ps
     - top-22, ``tests/flat``
   * - top's own clock skew
     - 65.5 ps at SS
     - 60 ps share
     - top-22, sign-off report
   * - late change, size of the ECO
     - 2,883 cells added, 1,290 removed, 13,069 nets routed again
     - 1,800, 900, 3,600
     - slice-23-late full route 7, sign-off
   * - late change, shorts between kept clock wires and scan enable pins of the changed slice
     - 2, found by sign-off's LVS and routing checks, and one M2 corner spacing
     - 0
     - slice-23-late full route 7, sign-off
   * - late change, flat setup and skew
     - -4.0 ps and 104.9 ps at SS
     - 0 ps, 100 ps
     - top-22-late, ``tests/flat``
   * - late change, slice utilization
     - 55.0%
     - 53% ± 1
     - slice-23-late full route 7, ``tests/targets``

The top is signed off on top-22 (``SIGNOFF PASS``): setup +3.5 ps at SS, hold +7.1 ps at FF, and no
pin over its slew or capacitance limit, slice pins included. With the views of slice-23-late (full
route 7) the kept top passes every check of its sign-off but its levels check, which reads the changed
slice's failing run, and its figure record. Top-20 met flat skew with
99.7 ps; the second ECO pass routed the clock trunk again.

One functional rule concerns software. Software should flush the carry table only when it needs no
further carry corrections of resident lines (design review, row F7).
