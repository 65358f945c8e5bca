==========================
Top placement after rework
==========================

Run top-2 placed commit bca2443 (top logic 64,129 cells after synthesis, slices as the abstract of run
slice-3) with timing-driven global placement, ``repair_design`` and ``repair_timing``. Figures from
``build/l1i_top/place/figures.txt``::

  cells 70837 (and 9172 taps)
  cell area 10301 um2, macro area 60466 um2, core 126793 um2
  utilization 55.8%
  LVT 23774 (33.6%)  RVT 43894 (62.0%)  SLVT 3169 (4.5%)
  setup WNS -138.1 ps, TNS -43975.6 ps

Before repair the worst slack was -705 ps. After repair 863 endpoints remain below -62 ps, in two
groups:

.. list-table::
   :header-rows: 1

   * - start
     - ends
     - endpoints
   * - carry table hit index (select stage)
     - re-predecode queue, continuation pass activation, pend list, write start bits
     - 580
   * - line tag of the resolver's input
     - resolver stage 1 (start sets, exits, entry maps)
     - 217
   * - ``fill_beat`` port, parity and fetch events
     - pend info, event counters
     - 19

The worst path (-138 ps) runs from ``u_predecode.line_tag[0]`` through the eight-way record
multiplexer, 350 ps of fan-out buffering, and the pointer-doubling logic into ``r1_starts[7]``.
The select stage drives the carry not only back into the loop but straight into every consumer of the
selected carry.

Fix: the select stage feeds only the loop and one register, and the other consumers take the carry a
cycle later; the selected line record is registered before resolver stage 1 (commit 14512e1, 67,671 cells after
synthesis).

Run top-3 placed commit 14512e1 the same way::

  cells 69574 (and 9172 taps)
  cell area 10488 um2, macro area 60466 um2, core 126793 um2
  utilization 56.0%
  LVT 22847 (32.8%)  RVT 44453 (63.9%)  SLVT 2274 (3.3%)
  setup WNS -9.3 ps, TNS -121.4 ps

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - endpoints below -62 ps
   * - top-2
     - -138.1
     - -43,976
     - 863
   * - top-3
     - -9.3
     - -121.4
     - 0

The worst remaining paths are inside the resolver's stage 2 and from the store port into the
re-predecode queue::

  u_resolver.entry_map[11] -> u_resolver.r2_entry[494]       -9.3 ps
  u_resolver.r1_exit[85]   -> u_resolver.r2_entry[592]       -5.6 ps
  inv_slot[2]              -> u_repredecode_queue.entry_addr -4.4 ps

Not checked yet: hold (no clock tree), routing, and flat timing with the slices.

The first attempt at this placement (on a working tree between commits) also showed that leaving
``scan_mode`` free in the flow routed the reset port through the reset synchronizer's bypass to every
register (-586 ps on the slice reset pins). The functional SDC now holds ``scan_mode`` in the flow.

Run top-4 repeats top-3 at commit fbfd4c0, whose placement connects the supplies of repair buffers
(6 threads instead of 8, and the slice views rebuilt from run slice-4)::

  cells 71116 (and 9172 taps)
  utilization 56.1%
  LVT 22671 (31.9%)  RVT 45696 (64.3%)  SLVT 2749 (3.9%)
  setup WNS -16.7 ps, TNS -81.2 ps

The floorplan check passes on it (0 misses, four top chains of 4,991, 4,991, 4,990 and 255 flops
besides the sixteen slice chains).
