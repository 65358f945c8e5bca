====
Runs
====

Each row is one run of the flow. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
40 ps setup uncertainty, estimated parasitics and ideal clocks unless a row says otherwise. A dash means
the stage that measures the figure was not reached. Runs slice-4 and top-4 repeat slice-3 and top-3
with the supplies of repair buffers connected, at 6 threads instead of 8. From slice-5 on, routed
figures come from the flow's final stage (the platform's extraction rules at SS) and hold is the worst
hold slack at SS; signoff's own figures are in the record of each run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - core area (um2)
   * - slice-1
     - before 69985bb
     - l1i_slice
     - placement
     - -1,349.6
     - -1,716,853
     - \-
     - \-
     - \-
     - 9,705
   * - slice-2
     - before 69985bb
     - l1i_slice
     - placement
     - -59.7
     - -131.0
     - \-
     - \-
     - \-
     - 9,705
   * - slice-3
     - 69985bb
     - l1i_slice
     - placement
     - -4.3
     - -7.5
     - \-
     - \-
     - \-
     - 7,448
   * - top-1
     - 5bc49fb
     - l1i_top
     - placement without timing repair
     - -1,505
     - -4,490,000
     - \-
     - \-
     - \-
     - 126,980
   * - top-2
     - bca2443
     - l1i_top
     - placement
     - -138.1
     - -43,976
     - \-
     - \-
     - \-
     - 126,793
   * - top-3
     - 14512e1
     - l1i_top
     - placement
     - -9.3
     - -121.4
     - \-
     - \-
     - \-
     - 126,793
   * - slice-4
     - fbfd4c0
     - l1i_slice
     - placement
     - -4.3
     - -7.5
     - \-
     - \-
     - \-
     - 7,448
   * - top-4
     - fbfd4c0
     - l1i_top
     - placement
     - -16.7
     - -81.2
     - \-
     - \-
     - \-
     - 126,793
   * - slice-5
     - a6befda (outline of 198 rows)
     - l1i_slice
     - global route, stopped
     - \-
     - \-
     - \-
     - 4,842 after 5 iterations
     - \-
     - 7,448
   * - slice-6
     - a6befda
     - l1i_slice
     - detailed route, stopped (DRT-0255 at an SRAM pin)
     - -4.7 (global route)
     - \-
     - +7.4 (global route)
     - 0
     - \-
     - 9,705
   * - slice-7
     - 34b5e67 with flow/floorplan.tcl of aacde68
     - l1i_slice
     - GDS
     - +3.3 (routed, platform extraction)
     - 0
     - -1.5
     - 0
     - 0
     - 9,705
   * - slice-8
     - bd20df0
     - l1i_slice
     - detailed route, stopped (13 violations, iteration 42 over 39 minutes)
     - -17.2 (global route)
     - \-
     - +15.0 (global route)
     - 0
     - 13
     - 9,705
   * - top-5
     - aacde68
     - l1i_top
     - placement
     - -36.3
     - -117.8
     - \-
     - \-
     - \-
     - 146,553
   * - top-6
     - bd20df0
     - l1i_top
     - global route, stopped (overflow not removed after about 50 minutes)
     - -184.6 (after the tree)
     - -5,138
     - +14.3 (after the tree, 8,267 hold buffers)
     - not reached zero
     - \-
     - 146,553
   * - top-7
     - 71cf9ac (RTL of 1eccdf9, placement of aacde68's scripts)
     - l1i_top
     - global route, stopped (overflow left after 27 iterations)
     - -37.6 (after the tree)
     - -65.9
     - 11,383 hold buffers at the tree stage
     - not reached zero
     - \-
     - 146,553
   * - top-8
     - e7046ce, placement of top-7
     - l1i_top
     - global route, stopped (overflow left after 32 iterations)
     - -37.7 (after the tree)
     - -73.6
     - +5.7 (after the tree, 2,870 hold buffers)
     - 555 after 3 iterations, all on M6 and M7 over the north slices
     - \-
     - 146,553
   * - slice-9
     - 71cf9ac
     - l1i_slice
     - detailed route, stopped (3,602 violations after 7 iterations)
     - +0.1 (global route)
     - 0
     - -0.8 (global route, SS and FF, 2,191 hold buffers)
     - 0
     - \-
     - 9,705
   * - slice-10
     - e7046ce, placement of slice-9
     - l1i_slice
     - detailed route, stopped (1,055 violations after 14 iterations)
     - \-
     - \-
     - 1,279 hold buffers
     - 0
     - \-
     - 9,705
   * - slice-11
     - f255de7, placement of slice-9
     - l1i_slice
     - GDS and views; sign-off's equivalence failed at rd_marks[31] (restitch fault, fixed in 63d4144)
     - +8.4 (routed, platform extraction)
     - 0
     - -4.9 (routed, SS and FF)
     - 0
     - 0
     - 9,705
   * - slice-12
     - 63d4144, placement of slice-9
     - l1i_slice
     - GDS, views and full sign-off
     - +5.3 (routed, platform extraction; signoff +7.1)
     - 0
     - -3.7 (routed, SS and FF; signoff -2.3 at FF)
     - 0
     - 0
     - 9,705
   * - top-9
     - f01a544 (RTL of 3eb8466, placement of be33c66, tree of 63d4144)
     - l1i_top
     - global route without overflow; after repair the incremental route stopped with congestion (GRT-0116)
     - -61.8 (global route, after repair; -107.6 before)
     - -46,102
     - -9.7 (global route, after repair; 2,978 hold cells at the tree stage)
     - 0 before repair, congestion after it
     - \-
     - 146,553
   * - top-10
     - 9aaa151 (top-9's tree database)
     - l1i_top
     - global route; the full route after repair left 415 overflows on M6 and M7
     - -61.8 (global route, after repair)
     - -46,102
     - -9.7 (global route, after repair)
     - 0 before repair, 415 after it
     - \-
     - 146,553
   * - top-11
     - dad4822 (top-9's tree database)
     - l1i_top
     - global route without overflow in both routes; detailed route stopped at 30% of its first pass
     - -67.0 (global route, after repair and the second route; -89.6 before repair)
     - -4,186
     - -18.1 (global route, after the second route)
     - 0
     - \-
     - 146,553
   * - slice-13
     - 9aaa151, clean rebuild by ``make signoff``
     - l1i_slice
     - GDS, views and full sign-off
     - -8.4 (signoff, one SRAM data input)
     - -8.4
     - -1.0 (signoff at FF, one scan input)
     - 0
     - 0
     - 9,705
   * - top-12
     - 21ff0ba from global route on (9aaa151 before), clean rebuild by ``make signoff``, views of slice-13
     - l1i_top
     - GDS and full sign-off; flat timing, scan shift and targets
     - -97.7 (signoff; flow extraction -101.8, flat -451.1)
     - -6,143 (flow extraction)
     - -25.5 (signoff at FF; flat -30.5)
     - 0
     - 0 (router), DRC pass
     - 146,553
   * - slice-14
     - dde6842, one pass of ``make signoff`` from a clean checkout
     - l1i_slice
     - GDS, views and full sign-off (``SIGNOFF PASS``)
     - +10.2 (signoff; flow extraction +10.8)
     - 0
     - +3.4 (signoff at FF)
     - 0
     - 0
     - 9,705
   * - top-13
     - dde6842, the same pass, views of slice-14
     - l1i_top
     - GDS and full sign-off; flat timing, scan shift and targets
     - -46.5 (signoff; flow extraction -65.1, flat -90.0)
     - -1,255 (flow extraction)
     - -7.8 (signoff at FF; flat -15.3 in shift)
     - 0
     - 0 (router), DRC pass
     - 146,553
   * - top-14
     - b2bfa74, one pass of ``make signoff`` from a clean checkout, views of slice-14 rebuilt bit for bit
     - l1i_top
     - GDS and full sign-off, a second sign-off with ``--record``; flat timing, scan shift, targets, IR drop of ``tests/ir``
     - -55.4 (signoff; flow extraction -72.9, flat -141.1)
     - -4,848 (flow extraction)
     - -6.4 (signoff at FF; removal -17.1 in shift)
     - 0
     - 0 (router), DRC pass
     - 146,553
   * - slice-15
     - 36f2bf2 with a trial floorplan (data SRAMs at the die edges, mark SRAMs facing a middle gap)
     - l1i_slice
     - global route, stopped
     - -0.2 (placement)
     - -0.2 (placement)
     - \-
     - 3,774 after 5 rounds; none converged in 311
     - \-
     - 7,411
   * - slice-16
     - 36f2bf2 with a trial floorplan (mark SRAMs back to back in the middle)
     - l1i_slice
     - tree, 5 rounds of global routing
     - -0.9 (placement)
     - -0.9 (placement)
     - \-
     - 8,540 after 5 rounds
     - \-
     - 7,411
   * - slice-17
     - 36f2bf2 with a trial floorplan (mark SRAMs at the die edges in 8 um channels)
     - l1i_slice
     - global route, stopped
     - +0.6 (placement)
     - 0 (placement)
     - \-
     - 1,450 after 5 rounds; none converged in 239
     - \-
     - 7,411
   * - slice-18
     - 36f2bf2 with a trial floorplan (data SRAMs at the die edges in 8 um channels)
     - l1i_slice
     - tree, 5 rounds of global routing
     - -3.2 (placement)
     - -3.2 (placement)
     - \-
     - 2,932 after 5 rounds
     - \-
     - 7,411
   * - slice-19
     - 36f2bf2 with a trial floorplan (as slice-17, ports over the data SRAMs and middle gap)
     - l1i_slice
     - global route, stopped
     - -3.2 (placement)
     - -3.2 (placement)
     - \-
     - 1,406 after 5 rounds; none converged in 194
     - \-
     - 7,411
   * - slice-20
     - c215f79
     - l1i_slice
     - GDS, views and sign-off (``SIGNOFF FAIL``: slack, record)
     - -20.6 (signoff; flow extraction -24.3)
     - -390.9 (flow extraction)
     - -2.7 (signoff at SS; flow extraction -0.1)
     - 0
     - 0 (router), DRC pass
     - 7,411
   * - slice-21
     - c215f79 with the SRAMs clocked 45 ps after the registers instead of 30
     - l1i_slice
     - global route
     - -17.3 (global route)
     - -52.7 (global route)
     - -12.0 (global route)
     - 0
     - \-
     - 7,411
   * - slice-22
     - 35b3516, views and sign-off at 2ff8238 (same slice scripts)
     - l1i_slice
     - GDS, views and sign-off (``SIGNOFF FAIL`` at 2ff8238 on the carry run's old case and the record;
       ``SIGNOFF PASS`` with ``--record`` at 3633f86)
     - +8.7 (signoff; flow extraction +13.0)
     - 0 (flow extraction)
     - +11.0 (signoff at FF; flow extraction +7.4)
     - 0
     - 0 (router), DRC pass
     - 7,411
   * - slice-23
     - 0959c99 from slice-22's scan database (4 threads); sign-off with ``--record`` at 224a817
     - l1i_slice
     - GDS and full sign-off (``SIGNOFF PASS``, 27 checks)
     - +9.3 (signoff; flow extraction +12.4)
     - 0 (flow extraction)
     - +10.1 (signoff at FF; flow extraction +9.0)
     - 0
     - 0 (router), DRC pass
     - 7,411
   * - top-15
     - 2ff8238, stage by stage with the views of slice-22; bench checks again at 8298e0b
     - l1i_top
     - GDS and full sign-off (``SIGNOFF FAIL``); flat timing, scan shift, targets, ``tests/ir``
     - -36.7 (signoff; flow extraction -34.0, flat -51.5)
     - -1,940 (flow extraction)
     - -2.1 (signoff at FF; flat +0.8)
     - 0
     - 0 (router); DRC 8 markers of the trunk's width
     - 120,260
   * - top-16
     - 805eb81 to global route, 0d0f1d9 for the detailed route and ``make eco-l1i_top``
     - l1i_top
     - detailed route and timing ECO stage; not taken to the final stage or sign-off
     - +10.4 after the ECO (flow extraction; -36.6 routed, -11.0 at global route)
     - 0 after the ECO (-207 routed)
     - +4.5 after the ECO (-7.3 routed)
     - 0
     - 0 (router, also after the ECO)
     - 120,260
   * - top-16b
     - 0d0f1d9 with port-enabled clock gates split into parts of at most 40 registers (not committed)
     - l1i_top
     - global route, from top-16's placement
     - +8.2 (global route)
     - 0 (global route)
     - +12.0 (global route)
     - 0
     - \-
     - 120,260
   * - top-17
     - a737000 (fill staging gates enabled from staging registers), with slice-22's views
     - l1i_top
     - global route; detailed route stopped
     - +10.2 (global route)
     - 0 (global route)
     - +12.0 (global route)
     - 0
     - \-
     - 120,260
   * - top-18
     - a737000 to synthesis, 224a817 from the floorplan with slice-23's views, final without the ECO stage at 798f9c6
     - l1i_top
     - GDS and full sign-off (``SIGNOFF FAIL``: a stale DRC row and the clock slew at TT; slack and slew open); flat timing, scan shift, targets; the ECO stage's routes failed
     - -34.6 (signoff; flow extraction -34.6, flat -39.6)
     - -963 (signoff)
     - -6.5 (signoff at FF; flat -5.3)
     - 0
     - 0 (router); DRC pass
     - 120,260
   * - top-19
     - top-18's route through the timing ECO stage at 4939c02 (trial 4 of six), final stage at d6a4e85
     - l1i_top
     - ECO stage, GDS, full sign-off (``SIGNOFF FAIL``: DRC, 4 markers of M4.S.2; slack, slew and the
       clock slew at TT open), flat timing, scan shift, targets
     - -16.3 (signoff; flow extraction -16.3, flat -18.4)
     - -34.7 (signoff, 13 endpoints)
     - met at FF (signoff; flat +8.9)
     - 0
     - 11 router markers, none on changed nets; DRC 4 markers of M4.S.2
     - 120,260
   * - top-19 ECO trials 1 to 6
     - 60b72e4 to d6a4e85, ``make eco-l1i_top`` on a copy of top-18's build
     - l1i_top
     - ECO stage; trials 1, 2, 5 and 6 stopped (by hand, on 13 shorts of new cells, on a proc name,
       and on one short to VSS), trials 3 and 4 passed (record of top-19)
     - +10.1 after repair; -14.5 (trial 3) and -16.3 (trial 4) after the route, flow extraction
     - \-
     - +5.9 after repair (FF)
     - 0
     - 7 (trial 3), 11 (trial 4), 8 (trial 6) router markers
     - 120,260
   * - top-20
     - top-18's route through the timing ECO stage at 19926cc (trial 7), final stage and GDS at 19926cc
     - l1i_top
     - ECO stage, GDS, full sign-off (``SIGNOFF FAIL``; DRC passes, slack open), scan shift
     - -21.3 (signoff; flow extraction -21.3)
     - -210.2 (signoff, 51 endpoints)
     - met at FF (signoff; flow extraction -1.6)
     - 0
     - 7 router markers, all of the router's first report at a kept net given its own wires back;
       DRC pass
     - 120,260
   * - top-20 ECO trials 1 to 6
     - 6ed10e9 to 52b0108, ``make eco-l1i_top`` in top-19's build
     - l1i_top
     - ECO stage; trials 1 and 6 stopped on a script edited while they ran, 2, 3 and 5 by hand, 4 on 7
       new markers at ``net22685``
     - +10.1 after repair
     - \-
     - +5.9 after repair
     - 0
     - 7 (trials 4 and 6)
     - 120,260
   * - top-22
     - top-21's ``eco2.odb`` through the swap stage with its clock swaps, final stage and GDS at
       49326ed, by hand in top-20's build, 4 threads
     - l1i_top
     - swap stage, GDS, sign-off (``--record``: ``SIGNOFF FAIL``, 28 pass; slack failed only on its
       stale pending row; then ``SIGNOFF PASS``, 30 checks, at b6e697b, and the release bars at
       b14b9d8), flat timing (setup -2.3, skew 105.4 ps)
     - +3.5 (signoff; final stage +3.50; flat -2.3)
     - 0 (signoff)
     - +7.1 (signoff at FF)
     - 0
     - 0 new router markers; DRC pass
     - 120,260
   * - top-22a
     - as top-22 with the first clock swaps (fff5229: no second reading of the constraints)
     - l1i_top
     - swap stage, final stage, GDS; judged by a timing session with SS alone, as sign-off reads it
     - -5.39 (SS alone; ``fill_data[110]``)
     - \-
     - +7.07 (FF alone)
     - 0
     - \-
     - 120,260
   * - top-21
     - top-20's ``eco.odb`` through the ECO stage's second pass at 70e9afa (trial 6) and the swap stage,
       final stage and GDS at b6c2f66, by hand and with make in top-20's build
     - l1i_top
     - second pass, swap stage, GDS, sign-off (``--record``: ``SIGNOFF FAIL``, 27 pass; slack open,
       electrical only on its stale row), flat timing (setup -19.9, skew 105.3 ps)
     - -7.9 (signoff; final stage -7.91, -22.92 after the second pass's route; flat -19.9)
     - -19.7 (signoff, 4 endpoints)
     - +8.9 (signoff at FF)
     - 0
     - 0 new router markers; DRC pass
     - 120,260
   * - top-21 swap trials
     - 31206df to ad7c853, ``make swap-l1i_top final-l1i_top gds-l1i_top`` on trial 6's ``eco2.odb``
     - l1i_top
     - swap stage and final stage four times; the resizer's threshold swaps left 123 nets without
       wires (sign-off's LVS on ad7c853, run stopped after it)
     - -0.08 with nets open, -7.91 without the resizer (final stage)
     - \-
     - -5.44 to +3.29 (final stage)
     - 0
     - \-
     - 120,260
   * - top-21 trials 1 to 5
     - 4f1ddeb to 3b7a528, the ECO stage's second pass on top-20's ``eco.odb``, by hand in top-20's
       build
     - l1i_top
     - ECO stage's second pass; trials 1 to 3 stopped by hand on slice-pin slew after repair, 4 on a
       round that the router skipped, 5 on two shorts left after four routes
     - +5.4 after repair (trials 4, 5)
     - 0.0 after repair
     - +0.5 after repair (FF)
     - 0
     - 2 router markers, both new (trial 5)
     - 120,260
   * - slice-23-late, padded placement
     - 51e026e (change stage), 733ec3c and 19926cc (ECO stage), in slice-23's build
     - l1i_slice
     - change stage; both ECO routes stopped by hand, at their 24th and 25th rounds (87 markers, 46 and
       75 of them new)
     - \-
     - \-
     - \-
     - 0
     - 87 router markers (142 before the stage)
     - 7,411
   * - top-21-late
     - top-21's database kept, its GDS streamed with slice-23-late (``make eco-change-l1i_top`` at
       b6c2f66), sign-off of ``l1i_top_eco``
     - l1i_top
     - whole sign-off killed for memory after 16 checks passed (frozen 25 of 25); timing checks and LVS
       alone: slack and electrical fail, LVS passes
     - -92.2 (signoff, timing alone; worst ``u_slice3/res_done[1]``)
     - -39,110 (signoff, 1,238 endpoints)
     - met (signoff)
     - 0
     - \-
     - 120,260
   * - top-22-late
     - top-22's database kept, its GDS streamed with slice-23-late full route 7, sign-off of
       ``l1i_top_eco`` (``--release`` at 57175ec), ``tests/flat``, ``tests/ir`` and ``tests/targets``
       at 27dc186
     - l1i_top
     - sign-off ``SIGNOFF FAIL``, 29 pass (levels fails on the slice's run, record has no row); flat
       timing (setup -4.0, skew 104.9 ps); IR 0.91%
     - +8.7 (signoff); flat -4.0
     - 0 (signoff)
     - +7.1 (signoff at FF)
     - 0
     - DRC, LVS and routing pass (the slice as its abstract)
     - 120,260
   * - slice-23-late, full route 10
     - as full route 9, but the clock nets that the checker names keep their wires unfixed; an
       uncommitted copy of 6ebf550, 6 threads, in a scratch folder
     - l1i_slice
     - schedule ended with 8 markers, all between kept clock wires or to ``VSS``; the rip-up had no
       net to route and stopped the router (DRT-0626); no database
     - \-
     - \-
     - \-
     - 0
     - 8 router markers (120 from round 8 to 21)
     - 7,411
   * - slice-23-late, full route 9
     - 41b3949 (box test and the router's checker on the kept clock wires), 8 threads, in a scratch
       folder
     - l1i_slice
     - schedule ended with 5 markers, all on kept clock wires; the rip-up had no net to route and
       stopped the router (DRT-0626); no database
     - \-
     - \-
     - \-
     - 0
     - 5 router markers (117 from round 4 to 21)
     - 7,411
   * - slice-23-late, full route 8
     - 0f94438 (the router's checker instead of the box test), 8 threads, in a scratch folder
     - l1i_slice
     - stopped by hand in its first round, to put the box test back (11 checker markers on kept
       clock wires, 4 nets routed again)
     - \-
     - \-
     - \-
     - 0
     - \-
     - 7,411
   * - slice-23-late, full route 7
     - full route 5's change database, a3396f5 (kept clock wires fixed, those over repaired cells
       routed again), 8 threads; swap, final, GDS and views by ``make`` in the ECO build at a3396f5
     - l1i_slice
     - route without a router marker after 7 rounds, swap stage, views, sign-off of ``l1i_slice_eco``
       (``--release`` at 02c923a: ``SIGNOFF FAIL``, 26 pass; routing, LVS, goals and record fail)
     - +11.75 (final stage); +8.6 (signoff)
     - 0
     - +9.50 (final stage); +10.0 (signoff at FF)
     - 0
     - 0 router markers; sign-off: 2 shorts (LVS and routing) and 1 M2 corner spacing
     - 7,411
   * - slice-23-late, full route 6
     - full route 5's change database, b14b9d8 (kept clock wires fixed during the route), 8 threads,
       in a scratch folder
     - l1i_slice
     - schedule ended with 1 marker after 28 rounds; stopped by hand in its second rip-up; no
       database
     - \-
     - \-
     - \-
     - 0
     - 1 router marker (a short under a repair buffer), 2 in the first rip-up
     - 7,411
   * - slice-23-late, full route 5
     - fe8195f (change stage), 801364b (route with the rip-up at markers), 8 threads, in a scratch
       folder
     - l1i_slice
     - change stage; route stopped by hand at landing, in the 15th round of its first rip-up of the
       nets named in the markers (20 markers); no database
     - \-
     - \-
     - \-
     - 0
     - 6 router markers after the schedule, 20 in the rip-up
     - 7,411
   * - slice-23-late, full route 4
     - 51e026e (change stage), b99ee3f (route keeping the clock wires), 49326ed and b6e697b (swap
       stage, the second with the port step), final, GDS, views; ``l1i_top_eco`` timing checks on
       top-22
     - l1i_slice
     - route with 11 router markers (two shorts in sign-off's LVS), swap stage, views; the kept top
       meets setup (+11.2) and hold with them
     - +15.78 (final stage); top +11.2 (signoff, timing alone)
     - 0
     - +9.71 (final stage); top +7.1
     - 0
     - 11 router markers; 2 shorts (signoff LVS)
     - 7,411
   * - slice-23-late, full route 3
     - 51e026e (change stage), 8badc5d (two rounds of repair and full route), b6c2f66 (swap, final,
       GDS, views), ``make eco-change-gds-l1i_slice eco-change-abstract-l1i_slice``
     - l1i_slice
     - full route without a marker, swap stage, GDS, views, sign-off of ``l1i_slice_eco``
       (``--record``: ``SIGNOFF FAIL``, 27 pass; clocks and goals fail)
     - +11.0 (signoff; -11.10 before the swaps)
     - 0
     - +10.1 (signoff at FF)
     - 0
     - 0 after the full route; DRC pass
     - 7,411
   * - slice-23-late, full route 1
     - 51e026e (change stage), 198875c (full route), 70e9afa (ECO stage), by hand in a worktree, in
       slice-23's build
     - l1i_slice
     - full route without a marker; the ECO stage's route stopped by hand at round 24 (5 new markers
       from round 10, 42 at round 24)
     - -381.3 before repair, +4.81 after (ECO stage's estimate)
     - \-
     - -0.92 after repair (estimate)
     - 0
     - 0 after the full route
     - 7,411
   * - slice-23-late, full route 2
     - 51e026e (change stage), 2aa3289 (repair and full route), 70e9afa (ECO stage)
     - l1i_slice
     - repair on the global route, full route without a marker; the ECO stage's route stopped by hand
       at round 11 (17 new markers from round 9)
     - -40.28 after the route, -23.24 after the ECO stage's repair (its estimate)
     - -136.7 after the route
     - -12.22 after the route
     - 0
     - 0 after the full route
     - 7,411
   * - slice-23-late, rip-up
     - 51e026e (change stage), 3b7a528 (ECO stage), by hand in a worktree, in slice-23's build
     - l1i_slice
     - ECO stage; the first run killed for memory at round 25, the second ended with an error after
       four routes (85 rounds, up to 9,322 nets routed again around the new markers)
     - \-
     - \-
     - \-
     - 0
     - 291 router markers, 80 new (145 before the stage)
     - 7,411
   * - slice-23-late
     - 60b72e4 (change stage) and b713078 (ECO stage), on a copy of slice-23's build
     - l1i_slice
     - change stage; the ECO stage's route ended with 417 markers, 60 of them new on changed nets
       (about 5,330 nets routed again, 1,831 kept nets changed by a rip-up round)
     - +19.6 after repair (estimate)
     - \-
     - +10.8 after repair (estimate)
     - 0
     - 417 router markers (142 before the stage)
     - 7,411
   * - slice-14-eco
     - ee81b59, ``make eco-l1i_slice`` with a 12 ps hold margin on a copy of slice-14's routed database
     - l1i_slice
     - timing ECO: repair, incremental global route, detailed route of 170 changed nets
     - +11.1 (flow extraction; +10.8 before)
     - \-
     - -0.2 (flow extraction; -0.1 before)
     - 0
     - 144 markers, all on unchanged clock wiring and present before
     - 9,705
   * - slice-22-late
     - 39c47e5 (v1 with 1ba15a7), ``make eco-change-l1i_slice`` and ``make eco-change-gds-l1i_slice``
       on a copy of slice-22's build (the late change, ``eco/``)
     - l1i_slice
     - change stage; the ECO stage stopped at ``DRT-1231`` in its first routing round. V1 reached GDS and
       sign-off (``SIGNOFF FAIL``) with its 4,968 rerouted nets left without wires
     - +18.1 (v1 sign-off, nets open)
     - \-
     - -33.6 (v1 sign-off at SS, ``dec_window_q[107]``)
     - 7 after 5 global-route rounds (trial)
     - v1: 139 router markers, none on changed nets; DRC pass, routing and LVS fail on the open nets
     - 7,411
   * - tree-15h
     - d569dd5, the tree stage and global route alone on top-14's placement with slice-14's views
     - l1i_top
     - global route
     - -101.5 (global route)
     - -6,241 (global route)
     - +8.9 (global route)
     - 0
     - \-
     - 146,553
   * - slice-24a
     - 30e592f, ``make gds-l1i_slice abstract-l1i_slice`` from an empty build (8 threads)
     - l1i_slice
     - GDS and views; the shift stage's hold buffers on two SRAM address paths
     - -80.3 (flow extraction)
     - -564.8 (flow extraction)
     - +8.5 (flow extraction)
     - 0
     - 0 (router)
     - 7,411
   * - slice-24
     - fb2a868 from the shift stage of slice-24a's build (8 threads); sign-off at 4671b0d
     - l1i_slice
     - GDS, views and full sign-off
     - +9.3 (signoff; flow extraction +12.4)
     - 0 (flow extraction)
     - +10.1 (signoff at FF; flow extraction +9.0)
     - 0
     - 0 (router), DRC pass
     - 7,411
   * - slice-24, rebuilt
     - 95165f8, ``make gds-l1i_slice abstract-l1i_slice`` from an empty build on a new machine (8
       threads); sign-off at 95165f8
     - l1i_slice
     - GDS, views and full sign-off; the same layout as slice-24
     - +9.3 (signoff; flow extraction +9.05, now read with the constraints after the extraction)
     - 0 (flow extraction)
     - +10.1 (signoff at FF; flow extraction +9.02)
     - 0
     - 0 (router), DRC pass
     - 7,411
   * - slice-24-late, full route 11
     - fb2a868, ``make eco-change-l1i_slice`` on slice-24 (6 threads)
     - l1i_slice
     - detailed route, stopped by hand in round 10 with 116 markers
     - \-
     - \-
     - \-
     - 0
     - 116 router markers
     - 7,411
   * - slice-24-late, full route 12
     - c4da46f with the stage's stall stop and clock rip-up, ``make eco-change-l1i_slice`` on slice-24
       (6 threads)
     - l1i_slice
     - detailed route: schedule stopped at 116 markers in round 9, rip-up 1 stopped by hand in its 20th
       round at 197 markers
     - \-
     - \-
     - \-
     - 0
     - 197 router markers
     - 7,411
   * - slice-24-late, full route 14
     - 7488393's late-change route (kept clock nets held as special wiring) without its marker
       deduplication, ``make eco-change-l1i_slice`` on slice-24 (8 threads)
     - l1i_slice
     - detailed route: schedule stopped at 116 markers in round 9 (5 on routed nets, 111 on held
       wiring, rails and cells), rip-up 1 left the same 5, rip-up 2 stopped by hand
     - \-
     - \-
     - \-
     - 0
     - 116 router markers
     - 7,411
   * - slice-24-late, full route 15
     - 95165f8 (the late-change route of 7488393 with its marker deduplication), ``make
       eco-change-l1i_slice`` on slice-24 rebuilt (6 threads)
     - l1i_slice
     - detailed route to a database: schedule at 116 markers, three rip-ups that left the same 5 on
       routed nets (M5 at the north pins), 231 kept clock nets unchanged; scan shift passes on it
     - \-
     - \-
     - \-
     - 0
     - 116 router markers (5 on routed nets); the router's checker 192 on the whole slice
     - 7,411
   * - slice-24-late, full route 16
     - 9beb970, ``make eco-change-l1i_slice`` on slice-24 rebuilt (the change stage at 2 threads, the
       route at 8), then ``make eco-change-gds-l1i_slice eco-change-abstract-l1i_slice`` with top-28's
       database (4 threads)
     - l1i_slice
     - GDS and views; sign-off fails routing (5 M5 spacings at the north pins) and its goals, 27
       checks pass
     - +8.3 (sign-off)
     - 0
     - +8.1 (sign-off)
     - 0
     - 117 router markers after the schedule (6 on routed nets); the router's checker 244 on the
       whole slice
     - 7,411
   * - slice-24-late, full route 17
     - b323976 (the change stage's cells removed in name order), ``make eco-change-l1i_slice`` and
       ``make eco-change-gds-l1i_slice eco-change-abstract-l1i_slice`` on slice-24 and top-28 (8
       threads), as ``make signoff`` runs them; sign-off with ``--record`` at b323976
     - l1i_slice
     - GDS and views; sign-off open on routing (the same 5 M5 spacings) and its goals, 27 checks pass;
       ``cells_moved_unresized`` -321
     - +6.8 (sign-off; final stage +6.33)
     - 0
     - +8.6 (sign-off; final stage +8.14)
     - 0
     - 117 router markers after the schedule (6 on routed nets); the router's checker 250 on the
       whole slice
     - 7,411
   * - top-23 trial
     - d6d5f25 (the first three RTL mends), ``make place-l1i_top`` with slice-24's views (4 threads)
     - l1i_top
     - placement, then stopped in global route for the next RTL
     - -1.1 (placement estimate)
     - -1.1
     - \-
     - \-
     - \-
     - 120,259
   * - top-23
     - 9476a8e, ``make gds-l1i_top`` with slice-24's views (8 threads)
     - l1i_top
     - global route with its repair; stopped at landing in the incremental route after hold repair
     - -33.4 (global route after repair; -5.4 at placement)
     - -55.4 (global route after repair)
     - +12.0 (global route after hold repair)
     - 0 (first global route)
     - \-
     - 120,259
   * - top-24
     - 1399767, ``make gds-l1i_top`` from top-23's tree database (8 threads)
     - l1i_top
     - global route with both repair rounds and the shift stage; stopped in the detailed route for the
       next RTL
     - -61.9 (global route after the second round)
     - -156.3 (global route after the second round)
     - +12.0 (global route); shift +12.1 after 2 hold buffers
     - 0
     - \-
     - 120,259
   * - top-25
     - c4da46f, ``make gds-l1i_top`` from an empty top build with slice-24's views (8 threads) to the
       swap stage; 7488393, the third ECO pass, swap, final stage and GDS (6 threads)
     - l1i_top
     - GDS; sign-off stopped with the machine after 16 passing checks
     - +10.01 (final stage after the swap stage; -128.52 after the detailed route)
     - 0 (final stage)
     - +8.93 (third ECO pass's route; the final stage's -7.72 reads the constraints before the
       extraction)
     - 0
     - 0 (router)
     - 120,259
   * - top-26
     - c9e6cfb, ``make gds-l1i_top`` from an empty build with slice-24 rebuilt (12 threads) to the
       third ECO pass; fb53b4d, the swap stage, final stage and GDS
     - l1i_top
     - GDS; sign-off at fb53b4d fails slack and electrical, 19 checks pass (LVS and DRC among them), routing, IR and levels unfinished at landing
     - -16.39 (final stage; -61.26 after the detailed route, -46.52 after the third ECO pass)
     - -20.77 (final stage)
     - -7.44 (final stage, a scan shift path; -13.82 after the third ECO pass)
     - 0
     - 0 (router)
     - 120,259
   * - top-27
     - 7379192 (its files), ``make gds-l1i_top`` from an empty build with slice-24 rebuilt (12 threads)
       to the second ECO pass; the third pass, swap stage, final stage and GDS as in top-28
     - l1i_top
     - GDS; ``make signoff`` at 068e6dd fails removal in scan shift at FF (-0.08 ps, ``core_rst_n``
       into the core reset synchronizer) and the record
     - +6.12 (final stage; -12.62 after the third ECO pass's route, -63.36 after the second's,
       -19.72 after the first's, -48.32 after the detailed route, +4.68 at global route)
     - 0 (final stage)
     - +8.87 (final stage; functional mode)
     - 0
     - 0 (router)
     - 120,259
   * - top-28
     - 9beb970, ``make gds-l1i_top`` from an empty build (12 threads), with slice-24 rebuilt from the
       files of 068e6dd, which later commits do not change for the slice; top-27 up to the swap
       stage, then the shift swap stage; the shift swap, final and GDS stages again at b323976
       (``make signoff``'s step, 8 threads), with the same two swaps and final figures; sign-off
       ``SIGNOFF PASS``, 30 checks, at b323976
     - l1i_top
     - GDS; ``SIGNOFF PASS`` (29 checks, ``--record`` at 9beb970; setup +5.36 ps at SS, hold +7.25 ps at FF, shift removal +5.08 ps at FF)
     - +6.12 (final stage)
     - 0 (final stage)
     - +8.87 (final stage); scan shift removal +3.73 after the shift swap stage, -1.37 before
     - 0
     - 0 (router)
     - 120,259
   * - make signoff at 1506210, slice
     - 1506210, ``make signoff`` in a clean clone with an empty build (12 threads)
     - l1i_slice
     - slice-24 again, its final DEF, netlist and views byte for byte; ``SIGNOFF PASS``, 28 checks
       (lock not applicable in the clone's folder)
     - +9.3 (sign-off)
     - 0
     - +10.1 (sign-off)
     - 0
     - 0 (router), DRC pass
     - 7,411
   * - make signoff at 1506210, top
     - 1506210, as above (12 threads)
     - l1i_top
     - top-28 again, its final DEF, netlist and SPEF byte for byte; ``SIGNOFF PASS``, 30 checks
     - +5.36 (sign-off; final stage +6.12)
     - 0 (final stage)
     - +7.25 (sign-off at FF; scan shift removal +5.08)
     - 0
     - 0 (router)
     - 120,259
   * - make signoff at 1506210, changed slice
     - 1506210, as above (change and route at 3 threads, the rest at 12)
     - l1i_slice
     - full route 17 again, its final DEF, netlist and views byte for byte; sign-off open on routing
       (the same 5 M5 spacings) and its goals, 28 checks pass, record among them
     - +6.8 (sign-off; final stage +6.33)
     - 0
     - +8.6 (sign-off; final stage +8.14)
     - 0
     - 117 router markers after the schedule (6 on routed nets)
     - 7,411

Records
=======

- ``l1i_slice_place.txt``: slice-1 to slice-3, the scan-enable chain and the outline correction.
- ``prefix_bytes.rst``: cell counts for each ``PREFIX_BYTES`` value.
- ``l1i_top_trial.rst``: top-1, the first top netlist, which was twelve times its planned size.
- ``l1i_top_place.rst``: top-2 and top-3, the top after the pass-control rewrite and the size cuts, and
  after registering the select stage's side outputs and the resolver's line record.
- ``l1i_slice_route.rst``: slice-5 to slice-22, the outline that routes, the slice's clock tree, SRAM
  pin access, the routed slice that went to sign-off, the repair on the last global route that took it
  to ``SIGNOFF PASS``, the SRAM arrangements at the outline of 225 rows, the fetch address share of
  slice-22, the timing ECO stage on slice-14 (slice-14-eco), the port buffers at the pins of
  slice-23, and slice-24a and slice-24, the shift stage timed with the clock gates open.
- ``l1i_slice_eco.rst``: slice-22-late, slice-23-late and slice-24-late, the late change put into the routed slice (the
  comparison of the netlists, the placement of the new cells, the cause of DRT-1231, the timing ECO
  stage's routing rounds, the padded placement, the rip-up around new markers, the full routes of the
  changed slice, the cause of the kept top's 92 ps miss, the route that keeps the clock wires, the
  outputs held to slice-23's arrivals, the sign-off of ``l1i_slice_eco`` and ``l1i_top_eco``, and
  full route 11 on slice-24 with the scan shift of its chains).
- ``l1i_top_tree.rst``: the top's clock tree trials on the placement of top-5, and trials tree-15a to
  tree-15h of the trunk and H-tree from the slices' clock pins on the placement of top-14.
- ``l1i_top_route.rst``: top-7 to top-15, the H-tree over the spine, scan chains restitched by clock
  leaf, the overflow over the north slices, the clock nets on M6 and M7, the clean rebuilds to GDS
  with their sign-off and flat timing, the GDS placement of flipped slices, the reading of top-12's
  clock paths, slews and IR drop, the copied clock gate of top-13, the estimates from top-13's
  extraction, the IR drop with the slices' own currents and trial meshes, the rebuild top-14, the
  power grid for the slices' currents, top-15 on the new outline, top-16 to top-18, top-19, the
  timing ECO stage's route on top-18 with its sign-off and flat timing, top-20, the stage as
  committed at 19926cc, top-21, its second pass and the swap stage with their sign-off and flat
  timing, top-22, the swap stage's clock swaps with their sign-off and flat timing, top-23, the
  first top with the mended store and carry table RTL, and top-24, its global route, which moved the
  resolver's input clock gate enable off the slices' stop bits, top-25 and its rebuild, top-26,
  the first top from the RTL of 4cf6ffa, with its three ECO passes and swap stage, and top-27, with
  pass control's request and engine gates enabled off the stop OR, the route's loss against the
  global route and the extracted capacitance per layer, and top-28, with the shift swap stage.
- ``make_signoff.rst``: ``make signoff`` at 1506210 from an empty build, its steps and the databases
  that it repeated.
