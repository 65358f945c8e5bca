=====================================
``make signoff`` from an empty build
=====================================

Make signoff at 1506210
=======================

We cloned main at 1506210 into a new folder, with no ``build/``, and ran ``THREADS=12 SIDE_THREADS=3
SIGNOFF_JOBS=6 make signoff`` there from 16:23 to 21:03. 1506210 is the first commit at which
``tests/signoff.sh`` runs in two streams. The slice's change stage and full route run beside the top's
layout, and the ECO's sign-offs beside the top's, so the run took 4 hours 40 minutes where its steps'
own times add up to 8 hours 30 minutes. Since b323976 only ``tests/signoff.sh``, the changed slice's
rows of ``runs/signoff.csv`` and documents have changed.

.. list-table::
   :header-rows: 1

   * - step
     - stream
     - start
     - end
     - result
   * - layout-slice
     - first
     - 16:23
     - 16:40
     - slice-24 to GDS and views
   * - signoff-slice
     - second
     - 16:40
     - 17:02
     - ``SIGNOFF PASS``, 28 checks; ``lock`` not applicable (below)
   * - layout-top
     - first
     - 16:40
     - 19:10
     - top-28 to GDS: final setup +6.12 ps, hold +8.87 ps, the same 2 shift swaps
   * - eco-copies
     - second
     - 17:02
     - 17:02
     - the patched copies
   * - eco-route-slice
     - second
     - 17:02
     - 19:17
     - the change and full route at 3 threads: 117 markers after the schedule, 6 on routed nets
   * - eco-slice
     - second
     - 19:17
     - 19:21
     - full route 17's swap, shift swap, final, GDS and view stages
   * - eco-top
     - second
     - 19:21
     - 19:21
     - the kept top's GDS with the changed slice
   * - signoff-slice-eco
     - second
     - 19:21
     - 19:36
     - ``SIGNOFF OPEN``, 28 checks pass, record among them (-321); routing (the 5 M5 spacings) and
       goals open
   * - signoff-top
     - first
     - 19:10
     - 20:18
     - ``SIGNOFF PASS``, 30 checks: setup +5.36 ps at SS, hold +7.25 ps at FF, removal in scan shift
       +5.08 ps at FF; bench 16 of 16, the same six mutant survivors
   * - flat-timing
     - first
     - 20:18
     - 20:23
     - fails: setup -2.8 ps at SS, 7,284 of 8,146 slice-pin slacks more than 5 ps from hierarchical
       timing (row ``flat_timing``)
   * - ir-top
     - first
     - 20:23
     - 20:28
     - passes, 0.91% on VDD and VSS
   * - scan-shift-slice, scan-shift-top
     - first
     - 20:28
     - 20:32
     - pass, 2 of 2 and 20 of 20 chains
   * - four-state
     - first
     - 20:32
     - 20:32
     - passes
   * - targets
     - first
     - 20:32
     - 20:32
     - passes, 26 of 26
   * - signoff-top-eco
     - second
     - 19:36
     - 20:48
     - ``SIGNOFF OPEN``, 29 checks pass; levels (the slice's run is open) and record (no row) open
   * - flat-timing-eco
     - second
     - 20:48
     - 20:53
     - fails: setup -3.0 ps at SS on the same two input paths, 7,281 slice-pin slacks more than 5 ps
       from hierarchical timing (row ``late_change_eco``)
   * - ir-top-eco
     - second
     - 20:53
     - 20:59
     - passes, 0.91%
   * - scan-shift-slice-eco, scan-shift-top-eco
     - second
     - 20:59
     - 21:03
     - pass, 2 of 2 and 20 of 20 chains
   * - four-state-eco
     - second
     - 21:03
     - 21:03
     - passes
   * - targets-eco
     - second
     - 21:03
     - 21:03
     - 25 of 26: the changed slice's utilization, 55.0% against 53% ± 1 (row ``late_change_eco``)

The verdicts and the last line, from the run's output::

    SIGNOFF PASS l1i_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS l1i_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN l1i_slice_eco (not signed off): 28 passed; open: routing, goals; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN l1i_top_eco (not signed off): 29 passed; open: levels, record; not applicable: antenna, rebuilt, faults
    17 passed, 5 failed

Every step that fails or stays open does so on rows of ``signoff/pending`` alone:
``flat_timing`` (frozen flat timing), ``late_change_eco`` (flat timing and utilization after the
change), ``l1i_slice_eco:routing:rules/Metal_Spacing/M5`` and the three goals rows (the changed
slice), and ``l1i_top_eco:levels:*`` and ``l1i_top_eco:record:*`` (the kept top).

The databases repeat
--------------------

Every layout of the run is the same as the earlier build of it, byte for byte in its final DEF and
netlist, and in its SPEF but for the date line:

.. list-table::
   :header-rows: 1

   * - database
     - earlier build
     - this run
     - also identical
   * - slice-24
     - 9beb970, 8 threads
     - 12 threads
     - the LEF and the SS and FF timing views
   * - top-28
     - 9beb970, 12 threads; shift swap, final and GDS stages at b323976, 8 threads
     - 12 threads
     - every stage's log apart from times and thread counts, floorplan to the third ECO pass
   * - full route 17
     - b323976, change and route at 8 threads
     - change and route at 3 threads, swap to views at 12
     - the reroute log, round by round, and the LEF and the SS and FF timing views

The run's layouts are therefore the pictures of top-28 and full route 17, drawn from those builds:

.. image:: l1i_top28_final.png

.. image:: l1i_slice_eco_route17.png

The changed slice's record check passes again (``cells_moved_unresized`` -321 against the recorded
-321), so the change stage's order by cell name holds at a third thread count. The top took 2 hours
30 minutes from its synthesis to its GDS, against about 4 hours for top-28 itself, which shared the
machine with other runs.

Not as in a checkout beside the locked limits
---------------------------------------------

The folder of the clone had no copy of the locked limits beside it when the slice's sign-off ran, so
that run reports ``lock`` as not applicable and passes 28 checks where the working checkout passes 29.
We put the copy beside the folder at 17:12, before any other sign-off run started. ``signoff lock``
then passed in the clone, and the top's and the ECO's runs include the lock check.
