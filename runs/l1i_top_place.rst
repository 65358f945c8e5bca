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
cycle later; the selected line record is registered before resolver stage 1. Result in the next row of
the table of runs.

The first attempt at this placement (on a working tree between commits) also showed that leaving
``scan_mode`` free in the flow routed the reset port through the reset synchronizer's bypass to every
register (-586 ps on the slice reset pins). The functional SDC now holds ``scan_mode`` in the flow.
