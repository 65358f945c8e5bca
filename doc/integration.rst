=============================
Randers-L1I integration notes
=============================

Randers-L1I goes into the chip as one hard block, ``l1i_top``. It holds the eight hardened slices
``l1i_slice`` (``u_slice0`` to ``u_slice7``) in two rows around a spine of shared logic, and 32 SRAM
macros inside the slices. The chip sees the top's 984 signal pins, its power mesh on M8 and M9 and
the views listed below, and nothing of the slices but their share of the power and IR budget. This
note gives what chip integration needs to place, connect and time the block. The ports and their
protocols are in the Randers-L1I interface specification, and the floorplan, clocking and budgets
are derived in the Randers-L1I design plan.

Sizes
=====

Every size in this note comes from the table below, which is taken from run top-14 (commit b2bfa74,
with the slices of run slice-14). Runs slice-22 and top-15 have since reduced the outline, the slice to
122.634 µm × 61.29 µm and the top to 541.188 µm × 223.02 µm, with a new power grid and clock tree
(README and the run records). The table, the pin positions, the budgets and the other figures of this
note have not been taken from those runs yet, and ``make handoff`` has not been run on them.

.. list-table:: Sizes of run top-14
   :header-rows: 1
   :widths: 55 45

   * - quantity
     - value
   * - top outline
     - 610.524 µm × 240.84 µm (147,038.6 µm²)
   * - top core
     - 609.876 µm × 240.3 µm, 0.324 µm in from the sides and 0.27 µm from top and bottom
   * - slice outline
     - 139.968 µm × 70.2 µm
   * - spine between the slice rows
     - 99.9 µm
   * - channels between slices and at both ends of a row
     - 10 µm (9.98 µm to 10.03 µm as placed)
   * - fill pins, north edge
     - x = 160.784 µm to 449.744 µm
   * - store invalidation pins, south edge
     - x = 161.360 µm to 449.168 µm
   * - fetch pins, east edge
     - y = 72.592 µm to 168.272 µm
   * - AHB-Lite, scan, reset and ``fabric_clk`` pins, west edge
     - y = 72.848 µm to 168.016 µm
   * - ``core_clk`` pin, west edge
     - y = 2.256 µm
   * - first VSS and VDD mesh straps (centres, x and y)
     - VSS at 10.324 µm and 10.27 µm, VDD at 35.324 µm and 35.27 µm, each rail every 50 µm
   * - bump pads on M9
     - 60 a rail, 12 columns by 5 rows

Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff/l1i_top/`` and
``build/handoff/l1i_slice/``. It reads the routed databases, sign-off's extraction and IR reports and
the reports of ``tests/flat`` and ``tests/ir``, and runs no flow stage. It stops with the list of
inputs that are missing or empty before it writes anything, and at its end it fails on any expected
view that is missing or empty. Nothing under ``build/`` is committed, so the views are built again
from the databases of the run they describe. ``files.tsv`` in each folder lists every file with its
size. On the databases of top-14 the whole target took 16.5 minutes with two sessions at once, each on
one thread (``make handoff -j2 THREADS=1``), and wrote 1.1 GB for the top and 138 MB for the slice.

.. list-table:: Views of ``l1i_top`` (``build/handoff/l1i_top/``)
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

The slice's folder has the same views without the flat and ``tests/ir`` reports. Its LEF and Liberty
are written by the slice's own view script, the one that writes the views the top is built with. The
SRAMs (``fakeram_256x64`` and ``fakeram7_256x34``) are the platform's macros, which have LEF and
Liberty but no layout, so their cells in the GDS are empty and must be filled with the real macros
when the chip is streamed out.

The top's models and port budgets are timed with the slice models that the top was built and signed
off with (``build/l1i_slice``), not with the ones in the slice's hand-off folder. The two differ when
the slice's view constraints have changed since the top was built. On the databases of top-14 they
do, because the slice's models are now taken at an input transition of 100 ps in place of a
``BUFx2_ASAP7_75t_R`` driver and carry the 100 ps limit, which came after commit b2bfa74.

The timing models are written in one session a corner, because with several corners loaded the fast
model takes the slow corner's clock-to-output. The session reads the functional constraints with
``scan_en`` and ``scan_mode`` at 0 and leaves out the driving cells, because ``write_timing_model``
adds a driver's delay to every arc. Every data input is taken at a transition of 100 ps (10 ps for
hold) and carries 100 ps as its ``max_transition``, since the model's tables have no slew axis and
hold only at the slew they were taken at. Every output carries the same limit, so that the next level
buffers beside a pin that drives a long wire. The clock pins carry the tree as ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs. There is no model of the shift mode. Shift is timed through the
netlist, the SPEF and ``sdc/l1i_top.shift.sdc``.

The SPEF files are sign-off's extraction of the handed-off database, so the chip times the block with
the parasitics that signed it off. ``make handoff`` compares the database that sign-off read with the
routed one and stops when they differ. ASAP7 has one set of extraction rules, so the three corner
files hold the same parasitics, and on top-14 they equal the flow's own extraction but for the date.
The constraints as written source ``/opt/signoff/sdc.tcl`` for their port budgets. The files written
by the timer need nothing else and give every port delay against a ``-reference_pin``, the register
clock pin nearest the mean clock arrival at that corner. On top-14 and slice-14 each of them names
the same reference pins as sign-off's session of that mode and corner.

``make handoff`` writes the views before and after the late ECO (the two-byte prefix) as four sets,
each in a folder of its own under ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - set
     - database and GDS
     - sign-off, slice views, flat timing and IR drop
   * - ``l1i_slice``
     - ``build/l1i_slice/``
     - ``build/signoff/l1i_slice/``
   * - ``l1i_top``
     - ``build/l1i_top/``
     - ``build/signoff/l1i_top/``, ``build/l1i_slice/``, ``build/flat/``, ``build/ir/``
   * - ``l1i_slice_eco``
     - ``build/eco/l1i_slice/``, written by ``make eco-change-l1i_slice``
     - ``build/signoff/l1i_slice_eco/``
   * - ``l1i_top_eco``
     - ``build/eco/l1i_top/``, written by ``make eco-change-l1i_top``
     - ``build/signoff/l1i_top_eco/``, ``build/eco/l1i_slice/``, ``build/flat_eco/``, ``build/ir_eco/``

The top keeps its database through the ECO. ``make eco-change-l1i_top`` copies the signed-off
database, DEF, netlists and scan chains into ``build/eco/l1i_top/`` and streams the GDS again with
the changed slice's layout. The top's netlists, LEF and SPEF therefore stay as they were, and its
timing models and GDS change with the slice. ``HANDOFF_SETS`` picks the sets
(``make handoff HANDOFF_SETS="l1i_slice l1i_top"`` for the frozen design alone), and any input folder
can be named on the command line, for example ``HANDOFF_SIGNOFF_l1i_top_eco=build/signoff/eco``.
``HANDOFF_SLICES_SET`` names the slice views that a top set was built with.

Pins
====

The top's signal pins sit on the four edges by interface, on M7 where a slice row lies under the
edge and on M6 along the spine. Each pin is 0.032 µm wide and 0.192 µm deep, on a routing track.
The spans are in section Sizes.

.. list-table:: Pin groups of ``l1i_top``
   :header-rows: 1
   :widths: 12 10 10 68

   * - edge
     - layer
     - pins
     - ports and placement
   * - north
     - M7
     - 316
     - ``fill_*``, above slices 1 and 2
   * - south
     - M7
     - 134
     - ``inv_*``, below slices 5 and 6
   * - east
     - M6
     - 402
     - ``fetch_req_*`` (12) and ``fetch_rsp_*`` (390), within the spine
   * - west
     - M6
     - 131
     - ``ahb_*`` (86), ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``, ``scan_en``, ``scan_mode``,
       ``scan_in`` and ``scan_out`` (40), within the spine
   * - west
     - M6
     - 1
     - ``core_clk``, at the southwest corner
   * - total
     -
     - 984
     -

The block routes its signals on M1 to M7, and M8 and M9 hold its power mesh. The abstract blocks
every layer from M1 to M9 over the whole outline, so no chip wire crosses the block, and a chip
signal reaches a pin from outside its edge on the pin's own layer.

The slice's 767 signal pins all lie on its north edge on M5, with the clock pin in the middle. Its
power pins are its M5 straps. They matter only to the top, which drops its M6 straps onto them.

Clocks
======

``core_clk`` enters on M6 at the southwest corner and ``fabric_clk`` on the west edge beside the
AHB-Lite pins. The top builds its own trunk from the corner to the centre of the spine and a
balanced tree from there to the slice clock pins and its registers (Randers-L1I design plan, section
Clocking). The two clocks are asynchronous, and every crossing between them is inside the block.

.. list-table:: Clock arrival in the block (ps)
   :header-rows: 1
   :widths: 46 10 10 10 24

   * - quantity
     - SS
     - TT
     - FF
     - run
   * - ``core_clk``, mean arrival at the top's registers
     - 542.4
     - 441.1
     - 387.9
     - ``make handoff`` on top-14
   * - ``fabric_clk``, mean arrival at the top's registers
     - 65.8
     - 52.9
     - 46.4
     - ``make handoff`` on top-14
   * - ``core_clk`` tree in the model, min and max (rising edge)
     - 470.1, 611.1
     - 384.8, 503.6
     - 340.0, 449.1
     - ``make handoff`` on top-14
   * - ``core_clk`` insertion to the latest register, flat
     - 674.3
     -
     - 485.0
     - top-14, ``tests/flat``
   * - ``core_clk`` skew across both levels, flat
     - 132.7
     -
     - 104.2
     - top-14, ``tests/flat``
   * - ``core_clk`` at the slice clock pins, flat
     - 420.3 to 443.8
     -
     - 313.1 at most
     - top-14, ``tests/flat``
   * - ``fabric_clk`` insertion and skew, flat
     - 110.5, 6.4
     -
     - 68.0, 6.4
     - top-14, ``tests/flat``

The port budgets count from the mean arrival of the clock at the block's registers, not from the pin.
The next level should therefore take the mean arrival as the block's clock latency, and balance the
chip registers that talk to the block so that they see the clock that much later than the block's
clock pin. A timer that propagates clocks through the Liberty models applies the clock tree arcs on
its own. Note that the block's constraints drive ``core_clk`` through a ``BUFx2_ASAP7_75t_R``, which
sign-off counts into the latency (572.4 ps at SS in top-14), while the models and latency files start
at the pin itself.

Port budgets
============

Every port is budgeted against its own clock, driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 4 fF.
The table below sums up ``ports/l1i_top_ports.tsv``, which ``make handoff`` writes from the routed
database with one session for each mode at SS (setup) and FF (hold). It has a row for every port and
mode with the clock, the input or output delay (min and max), the driver, the load and the worst
setup and hold slack of the port's paths, or ``none`` where no path is timed.

.. list-table:: Port budgets of ``func`` (``make handoff`` on the databases of top-14)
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

A slack of ``none`` in the table is a port with no timed path. These are the clock pins, the test
controls held at 0, the setup of the scan ports in ``func`` and the 33 AHB-Lite inputs that the
block never reads (``ahb_haddr[1:0]``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:2]``). Six ports miss
their budget in ``func``. ``fill_beat`` and ``fill_valid`` miss setup by 55.4 ps and 2.0 ps, and
``fill_data[95]``, ``scan_in[19]``, ``inv_data[42]`` and ``inv_data[46]`` miss hold by 6.4 ps,
2.0 ps, 0.2 ps and 0.2 ps. Sign-off of top-14 reads the same slack at ``fill_beat`` and at each of
these hold endpoints.

In ``shift`` both clocks run at 100 MHz and every port is budgeted at 5,000 ps, half the period, with
0 ps as the least delay. The worst setup slack is 3,854.2 ps, at ``core_rst_n``. Hold
misses at ``fabric_rst_n`` by 17.1 ps, the removal of the fabric reset synchronizer behind the scan
bypass, and at the same fill, store and scan inputs as in ``func``.

Power
=====

The block has one supply, VDD, and one ground, VSS, and no pins for them at its edge. Their pins in the
abstract are the whole grid, and the chip connects to them by bump pads on the M9 straps of the
mesh. Each rail has M8 and M9 straps 1.6 µm wide and 50 µm apart, and the VSS straps lie 25 µm from
the VDD straps, so that a 16 µm pad fits at every crossing of one rail's M8 and M9 straps without
touching the other rail. ``signoff/bumps.py`` prints the pad positions that sign-off feeds.

.. list-table:: Power grid of ``l1i_top``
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
takes 2.5% of it and each slice 0.5%. Sign-off feeds each rail at its bump pads, and its analysis of
top-14 takes 171.0 mW, 20.1 mW of it in each slice.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 36 14 14 12 24

   * - analysis
     - VDD
     - VSS
     - share
     - run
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
   * - slice, sign-off
     - 0.16%
     - 0.27%
     - 0.5%
     - slice-14

Both top analyses exceed the top's share. In ``tests/ir`` the worst points are the slices' SRAM
straps at the north and south edges of the die, 26 µm to 30 µm from the nearest M8 strap of their
rail.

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
flops have only an inverting output, and a chain inverts its stream when its path has an odd number
of inversions. No capture mode is constrained, so capture at speed is not timed.

.. list-table:: Scan chains (``tests/scan_shift`` on slice-14 and top-14)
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

Bits 2k+1 and 2k are the two chains of slice k. Every chain shifted exactly its length in the netlist
simulation, so the longest chain needs 4,192 shift cycles.

Resets
======

Each clock domain has its own active-low reset, ``core_rst_n`` and ``fabric_rst_n``. A reset may be
asserted asynchronously and takes effect at once. It is released inside the block through a two-flop
synchronizer of its domain, so the chip need not release it in step with a clock. The constraints
bound each reset port to its synchronizers within one period of its domain (1,250 ps and 2,500 ps)
and check no hold on it. The rules that the chip must keep are in the Randers-L1I interface
specification, section Resets. The ones that concern integration are these:

* Each reset must be held low for at least 20 ns with both clocks running.
* ``fill_ready``, ``inv_ready`` and ``fetch_req_ready`` fall with ``core_rst_n`` and rise at the third,
  or with a late release the fourth, rising edge of ``core_clk`` after ``core_rst_n`` rises.
* During a fabric reset the AHB-Lite slave drives ``ahb_hreadyout`` = 1, ``ahb_hresp`` = 0 and
  ``ahb_hrdata`` = 0.
* A reset does not clear the SRAMs, and a core reset loses the lines that were accepted and not yet
  written.
* In ``shift`` both resets are held high (section Test modes and scan).

Open misses
===========

The design is not signed off. Each miss below is listed in ``signoff/pending`` with its cause, and its
figure comes from the run named. The figures will be refreshed from the final run. The IR figures of
top-14 were measured against the earlier share of 1.5% and are compared here with the 2.5% that the
top takes now.

.. list-table::
   :header-rows: 1
   :widths: 36 30 14 20

   * - miss
     - figure
     - limit
     - run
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
   * - top die area
     - 147,038.6 µm²
     - 121,000 µm²
     - top-14
   * - slice die area
     - 9,825.8 µm²
     - 7,520 µm²
     - slice-14
   * - slice utilization
     - 40.5%
     - 53%
     - slice-14
   * - slice clock latency and skew inside the slice
     - 192.1 ps and 48.9 ps at SS
     - 190 ps and 30 ps
     - slice-14

Two functional cases of the carry table are also open (Randers-L1I design review, rows F6 and F7).
After a carry table flush, or when a full table replaces a resident line's entry, a later change of
that line's carry no longer reaches it, and the line keeps marks from the old carry. Software should
therefore flush the carry table only when it needs no further carry corrections.
