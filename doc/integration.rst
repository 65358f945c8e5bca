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
prefix). Every table below names the run it was taken from.

.. list-table:: Runs of release 1.0
   :header-rows: 1
   :widths: 16 12 44 28

   * - run
     - level
     - database
     - hand-off set
   * - slice-23
     - ``l1i_slice``
     - routed at commit 0959c99, ``SIGNOFF PASS`` with 27 checks passing
     - ``l1i_slice``
   * - top-19
     - ``l1i_top``
     - the top after its timing ECO stage, built with the views of slice-23
     - ``l1i_top``
   * - slice-23-late
     - ``l1i_slice``
     - slice-23 with the late change put into its route
     - ``l1i_slice_eco``
   * - top-19-late
     - ``l1i_top``
     - the database of top-19 kept as it is, its GDS and timing views remade with slice-23-late
     - ``l1i_top_eco``

The slice's tables come from slice-23. The top's tables of outline, pins, clocks, port budgets,
power and scan still come from run top-14 (commit b2bfa74, with the slices of slice-14), whose outline
was 610.524 µm × 240.84 µm. They are replaced by those of top-19 when its hand-off set exists.

Outline and placement
=====================

.. list-table:: Outline of ``l1i_slice`` (slice-23, sign-off report)
   :header-rows: 1
   :widths: 50 50

   * - quantity
     - value
   * - die
     - 122.634 µm × 61.29 µm (7,516.2 µm²)
   * - core
     - 121.986 µm × 60.75 µm, 0.324 µm in from the sides and 0.27 µm from top and bottom
   * - cells
     - 11,257 placed, 8,573 logic cells without buffers and ties, 2,319 flops
   * - utilization of the final layout
     - 52.8%
   * - SRAMs
     - two ``fakeram_256x64`` and two ``fakeram7_256x34``

.. list-table:: Outline of ``l1i_top`` (top-14)
   :header-rows: 1
   :widths: 50 50

   * - quantity
     - value
   * - die
     - 610.524 µm × 240.84 µm (147,038.6 µm²)
   * - core
     - 609.876 µm × 240.3 µm, 0.324 µm in from the sides and 0.27 µm from top and bottom
   * - spine between the slice rows
     - 99.9 µm
   * - channels between slices and at both ends of a row
     - 10 µm (9.98 µm to 10.03 µm as placed)

The slices stand as a snake. Slices 0 to 3 form the north row from west to east and are mirrored about
the x axis (``MX``), and slices 4 to 7 form the south row from east to west in ``R0``, so that every
slice faces the spine with its pin edge.

Pins and layers
===============

The top's signal pins sit on the four edges by interface, on M7 where a slice row lies under the edge
and on M6 along the spine. Each pin is 0.032 µm wide and 0.192 µm deep, on a routing track.

.. list-table:: Pins of ``l1i_top`` (top-14)
   :header-rows: 1
   :widths: 10 8 8 44 30

   * - edge
     - layer
     - pins
     - ports
     - span
   * - north
     - M7
     - 316
     - ``fill_*``, above slices 1 and 2
     - x = 160.784 µm to 449.744 µm
   * - south
     - M7
     - 134
     - ``inv_*``, below slices 5 and 6
     - x = 161.360 µm to 449.168 µm
   * - east
     - M6
     - 402
     - ``fetch_req_*`` (12) and ``fetch_rsp_*`` (390), within the spine
     - y = 72.592 µm to 168.272 µm
   * - west
     - M6
     - 131
     - ``ahb_*`` (86), ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``, ``scan_en``, ``scan_mode``,
       ``scan_in`` and ``scan_out`` (40), within the spine
     - y = 72.848 µm to 168.016 µm
   * - west
     - M6
     - 1
     - ``core_clk``, at the southwest corner
     - y = 2.256 µm

The block routes its signals on M1 to M7, and M8 and M9 carry only its power mesh. The abstract blocks
every layer from M1 to M9 over the whole outline, so no chip wire crosses the block, and a chip signal
reaches a pin from outside its edge on the pin's own layer.

The slice's 767 signal pins all lie on its north edge on M5, 0.024 µm wide and 0.192 µm deep, between
its power straps. The slice routes on M1 to M5 and its abstract blocks those layers over the core, so
the top crosses the slices on M6 and M7 only.

.. list-table:: Pins of ``l1i_slice``, north edge, M5, west to east (slice-23, abstract)
   :header-rows: 1
   :widths: 44 10 46

   * - ports
     - pins
     - x (µm)
   * - ``rst_n``, ``scan_en``, ``scan_in``, ``scan_mode``, ``scan_out``
     - 7
     - 0.864 to 1.704
   * - ``dec_*``
     - 296
     - 2.352 to 46.488
   * - ``res_*``
     - 308
     - 46.608 to 100.056
   * - ``clk``
     - 1
     - 61.632, within the ``res_*`` span
   * - ``rd_valid``, ``rd_bank``, ``rd_row``
     - 10
     - 62.880 to 67.992, within the ``res_*`` span
   * - ``wr_*``
     - 47
     - 100.128 to 106.920
   * - ``rd_data``, ``rd_marks``
     - 98
     - 107.040 to 121.752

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
extraction only in its date. The SRAMs (``fakeram_256x64`` and ``fakeram7_256x34``) are the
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
     - top-19
     - ``build/l1i_top/``
     - ``build/signoff/l1i_top/``, ``build/l1i_slice/``, ``build/flat/``, ``build/ir/``
   * - ``l1i_slice_eco``
     - slice-23-late
     - ``build/eco/l1i_slice/``
     - ``build/signoff/l1i_slice_eco/``
   * - ``l1i_top_eco``
     - top-19-late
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
under Open misses. The latest slice registers are the SRAM clock pins, which are clocked 30 ps after
the other registers on purpose, to give the fetch address more time.

.. list-table:: Clock arrival in ``l1i_top`` (top-14, ps)
   :header-rows: 1
   :widths: 46 10 10 10 24

   * - quantity
     - SS
     - TT
     - FF
     - source
   * - ``core_clk``, mean arrival at the top's registers
     - 542.4
     - 441.1
     - 387.9
     - latency files
   * - ``fabric_clk``, mean arrival at the top's registers
     - 65.8
     - 52.9
     - 46.4
     - latency files
   * - ``core_clk`` tree in the model, min and max (rising edge)
     - 470.1, 611.1
     - 384.8, 503.6
     - 340.0, 449.1
     - Liberty
   * - ``core_clk`` insertion to the latest register, flat
     - 674.3
     -
     - 485.0
     - ``tests/flat``
   * - ``core_clk`` skew across both levels, flat
     - 132.7
     -
     - 104.2
     - ``tests/flat``
   * - ``fabric_clk`` insertion and skew, flat
     - 110.5, 6.4
     -
     - 68.0, 6.4
     - ``tests/flat``

Port budgets
============

Every port is budgeted against its own clock, driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.
``ports/LEVEL_ports.tsv`` has a row for every port and mode with the clock, the input or output delay
(min and max), the driver, the load and the worst setup and hold slack of the port's paths, or
``none`` where no path is timed. ``make handoff`` writes it from the routed database with one session
for each mode at SS (setup) and FF (hold). The tables below sum it up by group.

.. list-table:: Port budgets of ``l1i_top`` in ``func`` (top-14)
   :header-rows: 1
   :widths: 30 8 13 15 17 17

   * - ports
     - pins
     - clock
     - delay, min and max (ps)
     - worst setup at SS (ps)
     - worst hold at FF (ps)
   * - ``fill_*`` inputs
     - 315
     - ``core_clk``
     - 0, 690
     - -55.4 (``fill_beat``)
     - -6.4 (``fill_data[95]``)
   * - ``fill_ready``
     - 1
     - ``core_clk``
     - 0, 690
     - 226.8
     - 118.1
   * - ``inv_*`` inputs
     - 133
     - ``core_clk``
     - 0, 690
     - 51.7
     - -0.2 (``inv_data[42]``)
   * - ``inv_ready``
     - 1
     - ``core_clk``
     - 0, 690
     - 252.9
     - 111.1
   * - ``fetch_req_*`` inputs
     - 11
     - ``core_clk``
     - 0, 560
     - 248.1
     - 62.3
   * - ``fetch_req_ready``
     - 1
     - ``core_clk``
     - 0, 560
     - 286.0
     - 171.3
   * - ``fetch_rsp_*``
     - 390
     - ``core_clk``
     - 0, 500
     - 244.1
     - 29.5
   * - ``ahb_*`` inputs
     - 52
     - ``fabric_clk``
     - 0, 1250
     - 656.1
     - 3.1
   * - ``ahb_*`` outputs
     - 34
     - ``fabric_clk``
     - 0, 1250
     - 1061.3
     - 41.0
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - 38
     - ``core_clk``
     - 0, 625
     - not timed
     - 23.6
   * - ``scan_in[19]``, ``scan_out[19]``
     - 2
     - ``fabric_clk``
     - 0, 1250
     - not timed
     - -2.0 (``scan_in[19]``)
   * - ``scan_en``, ``scan_mode``
     - 2
     - ``core_clk``
     - 0, 0
     - held at 0
     - held at 0
   * - ``core_rst_n``, ``fabric_rst_n``
     - 2
     - none
     - at most 1250 and 2500 to the synchronizers
     - 1111.4, 2447.2
     - not checked

In top-14 six ports missed their budget in ``func``: ``fill_beat`` and ``fill_valid`` missed setup by
55.4 ps and 2.0 ps, and ``fill_data[95]``, ``scan_in[19]``, ``inv_data[42]`` and ``inv_data[46]``
missed hold by 6.4 ps, 2.0 ps, 0.2 ps and 0.2 ps. The 33 AHB-Lite inputs that the block never reads
(``ahb_haddr[1:0]``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:2]``) have no timed path.

The slice's budgets are what the top leaves of the 1,250 ps period at the slice boundary: the top
takes 690 ps and 185 ps are kept for uncertainty, skew and OCV, so the slice sees its inputs 875 ps into
the cycle and must present its outputs 875 ps before the next edge. The fetch address is the exception,
because it goes from the pin straight to the SRAM address pins and the top's register and wire give at
least 60 ps of it (Randers-L1I design plan, section Timing budgets).

.. list-table:: Port budgets of ``l1i_slice`` in ``func`` (slice-23, ``core_clk``)
   :header-rows: 1
   :widths: 40 8 16 18 18

   * - ports
     - pins
     - delay, min and max (ps)
     - worst setup at SS (ps)
     - worst hold at FF (ps)
   * - ``dec_*``
     - 296
     - 0, 875
     - 20.1 (``dec_state[17]``)
     - 15.1 (``dec_window[7]``)
   * - ``wr_*``
     - 47
     - 0, 875
     - 33.3 (``wr_valid``)
     - 31.7 (``wr_row[6]``)
   * - ``rd_valid``, ``rd_bank``, ``rd_row``
     - 10
     - 60, 1000
     - 9.3 (``rd_row[3]``)
     - 17.0 (``rd_row[7]``)
   * - ``rst_n``
     - 1
     - 0, 875
     - 99.2
     - 33.7
   * - ``scan_in``
     - 2
     - 0, 875
     - 41.8
     - 34.3
   * - ``res_*``
     - 308
     - 0, 875
     - 114.0 (``res_branch[6]``)
     - 22.1 (``res_len[14]``)
   * - ``rd_data``, ``rd_marks``
     - 98
     - 0, 875
     - 158.6 (``rd_marks[20]``)
     - 33.8 (``rd_data[50]``)
   * - ``scan_out``
     - 2
     - 0, 875
     - 71.4
     - 81.9
   * - ``scan_en``, ``scan_mode``
     - 2
     - 0, 0
     - held at 0
     - held at 0

No slice port misses its budget in slice-23. Sixty-one ports have no timed path: the clock, the two
test controls, the seven window bits that no decoder reads (``dec_window[107]``, ``[115]`` and
``[127:123]``) and 51 bits of ``res_next``, ``res_used`` and ``res_state`` that the decoding rule fixes
to constants. In ``shift`` every slice port is budgeted at 5,000 ps, half the
100 MHz period, with the same least delays (60 ps on the fetch address, 0 ps elsewhere). The worst
setup slack there is 4,645.1 ps at ``dec_state[17]``, and the hold slacks are those of ``func``.

In the top's ``shift`` mode both clocks run at 100 MHz and every port is budgeted at 5,000 ps, with
0 ps as the least delay. In top-14 hold missed at ``fabric_rst_n`` by 17.1 ps, the removal of the fabric
reset synchronizer behind the scan bypass, and at the same fill, store and scan inputs as in ``func``.

Power
=====

The block has one supply, VDD, and one ground, VSS, and no pins for them at its edge. Their pins in
the abstract are the whole grid, and the chip connects to them by bump pads on the M9 straps of the
mesh. ``signoff/bumps.py`` prints the pad positions that sign-off feeds.

The slice's power pins are its M5 straps: 23 VDD and 23 VSS straps, 0.12 µm wide, a pair every 5.4 µm
with 0.072 µm between the two rails of a pair, running the height of the core. They matter only to the
top, which drops its M6 straps onto them and puts an M7 pair above every one of their pairs.

.. list-table:: Power grid of ``l1i_top`` (top-14)
   :header-rows: 1
   :widths: 16 20 20 44

   * - layer
     - width (µm)
     - pitch (µm)
     - use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the cell rows of the spine
   * - M5
     - 0.12
     - 5.4
     - straps in the spine, the same as the slice straps
   * - M6
     - 0.288
     - 5.4
     - straps over the whole die, dropping onto the slices' M5 straps
   * - M7
     - 0.544
     - 10.8
     - straps over the whole die
   * - M8, M9
     - 1.6
     - 50 a rail
     - mesh, bump pads on M9

The static drop may take 3% of the supply on each rail, from the bump to the farthest cell. The top
takes 2.5% of it and each slice 0.5%, and the drops of the two levels add. Sign-off measures the drop
at TT (0.7 V), so the slice's share is 3.5 mV and the top's 17.5 mV.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 36 14 14 12 24

   * - analysis
     - VDD
     - VSS
     - share
     - run
   * - slice, sign-off (20.05 mW, drawn over its M5 straps)
     - 0.25% (1.75 mV)
     - 0.27% (1.87 mV)
     - 0.5%
     - slice-23
   * - top, sign-off (each slice's current on one row across it)
     - 3.17%
     - 3.27%
     - 2.5%
     - top-14
   * - top, ``tests/ir`` (each slice's current where the slice draws it)
     - 5.85%
     - 6.76%
     - 2.5%
     - top-14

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

Bits 2k and 2k+1 of ``scan_in`` and ``scan_out`` are the two chains of slice k. In slice-23 its chain 0
holds 1,160 flops and comes out as shifted in, and its chain 1 holds 1,159 flops and comes out
inverted. These are the lengths of the flow's chain list and the parities traced through the routed
netlist (``tests/scan_shift/chains.py trace``). The shift simulation was not run on slice-23.

.. list-table:: Scan chains of ``l1i_top`` (``tests/scan_shift`` on top-14)
   :header-rows: 1
   :widths: 24 16 16 20 24

   * - ``scan_in``, ``scan_out`` bits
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
     - 4,192
     - as shifted in
   * - 19
     - ``fabric_clk``
     - 1
     - 255
     - inverted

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
* ``fill_ready``, ``inv_ready`` and ``fetch_req_ready`` fall with ``core_rst_n`` and rise at the third,
  or with a late release the fourth, rising edge of ``core_clk`` after ``core_rst_n`` rises.
* During a fabric reset the AHB-Lite slave drives ``ahb_hreadyout`` = 1, ``ahb_hresp`` = 0 and
  ``ahb_hrdata`` = 0. These registers take their reset values at the first ``fabric_clk`` edge in
  reset, so after power-up they are unknown until that edge.
* A reset does not clear the SRAMs, and a core reset loses the lines that were accepted and not yet
  written.
* In ``shift`` both resets are held high (section Test modes and scan).

Open misses
===========

The slice is signed off. The top is not, and each miss is listed in ``signoff/pending`` with its cause.

.. list-table::
   :header-rows: 1
   :widths: 36 30 14 20

   * - miss
     - figure
     - limit
     - run
   * - slice clock skew
     - 49.2 ps at SS (sign-off's ``clock_skew_ns``)
     - 30 ps
     - slice-23
   * - top setup, sign-off
     - -55.4 ps at SS on 112 endpoints (``fill_beat`` into the window registers)
     - 0 ps
     - top-14
   * - top hold, sign-off
     - -6.4 ps at FF on 21 endpoints (``fill_data`` into beat-0 staging)
     - 0 ps
     - top-14
   * - top removal in ``shift``
     - -17.1 ps at FF (fabric reset synchronizer)
     - 0 ps
     - top-14
   * - top data slew
     - 117 pins over, worst 392.8 ps at SS
     - 320 ps
     - top-14
   * - top clock slew at TT
     - 116.9 ps on 75 pins of pass control's request-gate tree
     - 60 ps
     - top-14
   * - static IR drop, top
     - 3.17% and 3.27% in sign-off, 5.85% and 6.76% in ``tests/ir``
     - 2.5%
     - top-14
   * - flat setup across both levels
     - -141.1 ps at SS into ``u_slice7/dec_state[15]``
     - 0 ps
     - top-14, ``tests/flat``
   * - flat hold
     - -4.6 ps at FF in ``func``, -17.1 ps in ``shift``
     - 0 ps
     - top-14, ``tests/flat``
   * - ``core_clk`` insertion from the pin, flat
     - 674.3 ps at SS
     - 595 ps
     - top-14, ``tests/flat``
   * - ``core_clk`` skew across the hierarchy, flat
     - 132.7 ps at SS, 104.2 ps at FF
     - 100 ps
     - top-14, ``tests/flat``

Design review row L1 of the late change is open: a store to byte 0 of a paired successor can leave
the line before it with a stale class (Randers-L1I design review, row L1). Software should flush the
carry table only when it needs no further carry corrections of resident lines (design review, row F7).
