===============================================
Late change on the routed slice (slice-22-late)
===============================================

Run slice-22-late puts the late change (two-byte prefix, ``eco/0001-late-prefix.patch``) into the
routed database of slice-22 as a physical ECO: ``make eco-change-l1i_slice`` and then the flow's own
ECO, final, GDS and view stages in ``build/eco/l1i_slice`` (eco/README.rst, section Change on the
routed slice). Slice-22's build folder was copied unchanged from its build at 35b3516. Its stamps are
those of 35b3516, whose ``flow/pdn.tcl`` differs from the present one (1dcb621), so ``make
gds-l1i_slice`` in that folder would rebuild the slice from the power grid on; the change stage reads
the frozen route without asking make about it. Every OpenROAD session ran on 3 threads.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - comparison of the netlists (``eco_cones.py``, one thread)
     - 13 to 14 minutes, kept while neither netlist changes
   * - rest of the change stage: edits, placement, checker
     - about 3 minutes
   * - ECO stage of v1: extraction, global route, repair, detailed route, extraction
     - about 11 minutes, peak 6.2 GB
   * - final stage, GDS, views at three corners (v1)
     - 25 s, 4 s, 35 s
   * - sign-off of v1, ten checks, ``-j 2``
     - 9 minutes 55 seconds

The change stage works and the new logic is proven equal to the patched netlist, but the run did not
end in a routed slice. The timing ECO stage had never routed the nets that it takes out for routing,
and with its routing rounds corrected it stops at ``DRT-1231``. The slice after the change is
therefore not signed off, and no view or GDS of this run can be used.

Finding and placing the change
==============================

The comparison of the routed database's netlist with the patched netlist converged in five rounds of
proof (``build/eco/l1i_slice/change.log``)::

   round 1: 262 changed endpoints, 1981 cells to copy, 1624 nets of the database used, 4364 points to prove, 214 unproven, 200 counterexamples
   round 2: 410 changed endpoints, 2397 cells to copy, 2021 nets of the database used, 410 points to prove, 105 unproven, 105 counterexamples
   round 3: 410 changed endpoints, 2475 cells to copy, 2015 nets of the database used, 68 points to prove, 12 unproven, 12 counterexamples
   round 4: 410 changed endpoints, 2488 cells to copy, 2014 nets of the database used, 10 points to prove, 1 unproven, 1 counterexamples
   round 5: 410 changed endpoints, 2489 cells to copy, 2014 nets of the database used, 1 points to prove, 0 unproven, 0 counterexamples
   eco_cones: 410 changed endpoints, 13 new registers, 2489 cells to copy, 2014 nets of the database used (211 inverted)
   change: 721 old nets meet new cells and are routed again
   change: 2715 cells added, 1289 removed, 0 resized, 0 moved, 4828 nets to route

The 410 changed endpoints are the D pins of 204 opcode chain registers, 18 escape chain registers, 12
prefix registers and a state and two phase registers of the position decoders, 87 state, 40 length,
16 class, 8 branch and 4 done bits of the results, and the 13 new registers (``dec_window_q[107]``,
its eight entry copies, three escape chain bits and one prefix bit). No output port, SRAM pin or clock
gate enable changed. The patched netlist has 837 cells more than the frozen one after synthesis, and
the change copies 2,489 of its cells because ABC restructured the length decoders as a whole: 2,014
nets of the routed slice compute the same as a patched net and are reused.

Each new register hangs on the clock leaf of the nearest register behind the same clock gate (0.8 to
19.1 µm away, ``change/changes.txt``) and joins the scan chain right before it, so the chains grow
from 1,160 and 1,159 flops to 1,163 and 1,169 (``build/eco/l1i_slice/scan_chains.txt``). The clock tree gets
no new buffer. ``dec_window[107]``, which nothing read before, gets the hold cell and port buffer of
its neighbouring bits.

.. list-table::
   :header-rows: 1

   * - change stage
     - count
   * - cells added: copied, new registers, inverters, port hold cell and buffer
     - 2,715 (2,489, 13, 211, 2)
   * - cells removed, used only by the old cones
     - 1,289
   * - old cells resized or moved
     - 0 and 0 (the stage stops on any)
   * - nets to route: pins changed, new, or crossed by a new cell
     - 4,828
   * - old nets whose wires the new cells meet (``drt::check_drc``)
     - 721, most of them also with changed pins

Two placements were tried. With every new cell at the mean of its connections and then legalized, a
global route of five rounds left 953 overflows, all at x = 30 to 80 µm and y = 30 to 60 µm, the
decoders' band. A global placement of the new cells alone with every old cell locked (density 0.7 in
the trial, the flow's 0.65 in the stage) left 7 and shortened the global route from 221,243 to 189,336
units of demand, so the stage places that way.

As a check of the comparison, one ``AND2x2`` (``_08195_``) of slice-22's netlist was changed to an
``OR2x2`` in a copy, and ``eco_cones.py`` compared the copy with the original: 36 endpoints changed
and 101 cells were to copy.

The timing ECO stage
====================

Run v1 went through the whole flow with the stage scripts of 1ba15a7. The ECO stage (eco.tcl as it
stood, plus nets without wires counted as touched) repaired and routed in 11 minutes::

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 127 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   ECO: 68 cells added, 0 removed, 0 resized, 0 moved, 4968 nets routed again
   [INFO DRT-0199]   Number of violations = 139.
   ECO: 139 markers, 0 on changed nets or cells, 0 untouched nets changed

Sign-off of v1 (``signoff run ... --only placement,routing,antenna,slack,clocks,electrical,equiv,frozen,drc,lvs``
on a scratch configuration with files.synth the patched ``synth.v`` and a ``[frozen]`` table on
slice-22's ``final.odb``, keeping pins, pin order and outline) then showed what the stage had not::

   PASS  placement    4 of 4 items passed, 10 s
   PASS  frozen       3 of 3 items passed, 27 s
   FAIL  lvs          6 of 7 items passed, 44 s
           fail opens: 4968 of 13121 nets open: dec_window[107] (late_input_0/A on M1 at 51.877 42.192 um does not reach port dec_window[107]), ...
   FAIL  routing      4 of 5 items passed, 139 s
           fail opens: 4968 of 13119 signal nets open: ...
   FAIL  slack        30 of 36 items passed, 229 s
           fail hold/func/SS: -0.033631 ns (at least 0), dec_window[107] to dec_window_q[107]$_DFF_P_/D; 1 of 4912 endpoints miss, by 0.03363 ns in all
   PASS  electrical   13 of 13 items passed, 229 s
   PASS  equiv        6 of 6 items passed, 306 s
           note: compared only with scan_en = 0
   PASS  clocks       10 of 10 items passed, 357 s
   PASS  drc          3 of 3 items passed, 592 s
   SIGNOFF FAIL scratch_eco_v1 (not signed off): 6 passed; failed: routing, lvs, slack

Every one of the 4,968 nets that the stage took out for routing was left without a wire: its
detailed route opened with a repair round in the router's DRC mode and then ran an incremental round,
and the router takes nets into its workers from their guides in its first round alone
(``FlexDRWorker::initNetObjs``, ``isInitDR``). Its marker count cannot show an open net, so the stage
reported success. The same schedule served slice-14-eco, whose 170 rerouted nets were never signed
off, so that run most likely left them open too.

The stage now routes in three incremental rounds, the first of which takes the nets from their
guides, and stops when a touched net has no wire. On the late change the first round then stopped::

   [INFO DRT-0195] Start 0th optimization iteration.
   [ERROR DRT-1231] Pin entry\[595\]$_DFF_P_/SE does not have access point

``entry[595]`` is an old register, and none of its nets (``scan_en_buffer_0_70_net`` on SE, its
clock leaf, D and QN) is among the nets to route, so the router stops on the access points of an old
pin whose wires it keeps. Three more runs of the ECO stage stopped at the same pin: one with pin access
run after the kept wires had returned, one on a placement that kept a free site on both sides of every
new cell, and one in which the new registers took their scan enable from a buffer of their own, so
that no scan-enable branch was routed again. None of these changes was kept. A trial route of the
change inside the change stage, meant to find old nets that the new routes short, stopped there as
well and was dropped. The pin has one access point in slice-22's route and one after ``pin_access``
on the changed database (a scratch session on the change stage's result), so the router does not
find an access point that the database holds. The cause is not known. Slice-14-eco met ``DRT-1231`` at another scan-enable
pin, ``entry[190]$_DFF_P_/SE``, and its workaround, pin access before the wires return, only held
because its first round routed nothing.

Cause of DRT-1231
=================

The router stops with ``DRT-1231`` when a worker takes in a pin through a wire that ends on the pin
inside the worker's box, and none of the pin's access points lies in that box
(``FlexDRWorker::initNet_term_helper`` keeps only the access points inside the box). The scan
flops of ASAP7 (``SDFHx1``) carry M2 shapes in their scan enable, data and scan input pins. The kept
wire of ``scan_en_buffer_0_70_net`` runs on M2 along the M2 shape of ``entry[595]``'s scan enable
from 55.845 to 55.860 um and on toward 56.133 um, and the pin's only preferred access point is on its
M1 shape at 54.873 um. A gcell is 0.57 um wide and x = 55.860 um is the edge of a worker of seven
gcells (gcell 98). The worker to its right clips the wire at its edge, finds the pin at the clipped
end, and has no access point for it. The earlier attempts changed nothing about that wire, which is
why they all stopped at the same pin.

``flow/pin_contacts.tcl`` now finds every kept net whose wire or via meets a pin shape above M1
outside the gcell of that pin's access point, or across a gcell line, and the ECO stage routes those
nets again with the touched ones (60b72e4). On slice-22-late that was 717 nets (720 of 13,053 nets
of the change's route when read alone, 2.2 seconds), ``scan_en_buffer_0_70_net`` among them, and
the first routing round then passed the worker that had stopped it::

   ECO: 717 kept nets routed again for a wire along a pin
   [INFO DRT-0199]   Number of violations = 13178.
   [INFO DRT-0199]   Number of violations = 2785.

Those two incremental rounds were a trial in a scratch folder and were stopped there, because an
incremental round repairs little: the stage now follows them with the router's own repair rounds.

Slice-23-late
=============

Slice-23-late is the same change put into slice-23's routed database, the slice of the release, in a
copy of the build (``make eco-change-l1i_slice``, then ``make eco-change-gds-l1i_slice
eco-change-abstract-l1i_slice``, 6 threads). The change stage ran at 60b72e4 in 17.5 minutes on one
thread and ended as on slice-22::

   change: 714 old nets meet new cells and are routed again
   change: 2715 cells added, 1289 removed, 0 resized, 0 moved, 4830 nets to route

The timing ECO stage then ran four times on it as the stage changed (trials 1 to 4 of the stage, the
last at b713078). The last reached the end of its route::

   ECO: 46 cells added, 0 removed, 0 resized, 0 moved, 4922 nets routed again
   ECO: 342 kept nets routed again for a wire along a pin
   ECO: 66 kept nets routed again for a wire over a changed cell
   ECO: detailed route ended after 21 rounds with 417 markers
   ECO: 142 markers before, 417 after, 60 new on changed nets or cells, 1831 untouched nets changed

Setup was +19.6 ps and hold +10.8 ps after repair, on estimated wires for the changed nets. The
router's markers fell from 12,680 after the first round to 218 after the sixteenth, and its
seventeenth round, which rips up every net in its workers, took them to 620 and changed 1,831 kept
nets; five rounds later the stage stopped at 417. About 5,330 of the slice's 13,100 nets are routed
again here, in a slice at 53% utilization, and the repair rounds do not clear the last markers among
the kept wires. No routed slice with the change exists, so its final stage, GDS, views, sign-off and
the top with its views were not reached. What could be tried next: repair rounds without the
rip-up-all rounds, a cap that keeps the best round's route, and fewer nets to route (the change copies
2,489 cells, where a smaller patch of the changed cones would touch fewer old nets).

Slice-23-late, second placement
===============================

The ECO stage's route of slice-23-late was taken up again with the stage as it stood at 6ed10e9 to
733ec3c (6 threads, the change stage's route of 60b72e4 first). The router now writes a marker
report after every round (``-drc_report_iter_step 1``), and the stage reads it, so the route can stop
on what the markers are rather than on their number. Three things came out of those reports.

First, 125 of the markers that stay to the end are ``Metal Spacing`` on M1 and M2 between the slice's
clock nets (``clknet_0_clock_gated_7`` and others, rule ``CTS_NDR_0`` at double spacing) and the VDD
and VSS rails, with 4 more between the clock gates and their own output nets. They are there from the
first report on, among kept wires alone, and the router's checker on the database before the stage
does not read them: the full route had tapered the rule at the pins. The stage counts only markers on
changed nets and cells, and later (19926cc) every marker that is not in the first report among kept
wires alone.

Second, blockages beside the kept wires of rule nets, written to hold other nets at the rule's
spacing, did nothing in the first trial: the router reads the design once, for pin access, and the
blockages went in after it (the round counts were those of b713078 to the marker). Put in before pin
access, they gave 7,155 markers after the first rounds instead of 2,863, nearly all shorts between
the clock nets' own wires and the blockages around them, because the router takes a kept wire as a net
of its own and not as a fixed shape. The blockages were dropped, and the top's wide trunk nets are now
routed again instead (``runs/l1i_top_route.rst``, section Top-20).

Third, the markers that stay are shorts and end-of-line keep-outs on M2 between kept wires and the
nets of the change, in the densest 10 µm squares of the decoders. The change stage had put the new
cells into squares already at 70 to 78% cell area. It now keeps one site free on either side of each
new cell (51e026e, ``-pad_left 1 -pad_right 1`` and the same padding for legalization), and the
squares came out at 69 to 71%, with more of the new cells in the column at x = 70 to 80 µm
(21 to 59%). Placement moved them 0.1 µm on average and 4.1 µm at most.

.. list-table:: Router markers after each round (own markers in brackets where counted)
   :header-rows: 1

   * - round
     - placement of 60b72e4 (b713078)
     - padded placement of 51e026e (733ec3c)
   * - 2
     - 2,863
     - 2,472 (2,337)
   * - 3
     - 1,334
     - 1,059 (924)
   * - 5
     - 644
     - 489 (354)
   * - 9
     - 347
     - 244 (109)
   * - 12
     - 268
     - 212 (77)
   * - 16
     - 218
     - about 205 (63 to 79 from round 12 to 21)
   * - 17
     - 620 after the rip-up-all round
     - no rip-up-all rounds
   * - 22, 23, 24
     - \-
     - 94 (53), 87 (46), 87 (46)

The padded run was stopped after its 24th round: the script had been edited while it ran, and
OpenROAD reads a script as it goes, so the run could not have ended cleanly (the same thing stopped a
top trial with ``extra characters after close-quote``). Its last 46 own markers were shorts on M2
(53 of 85 in round 12) between a kept net and a net of the change, at pins of old cells that the
change's nets reach. Routing again every kept net with an M1 or M2 wire over a cell that has a pin on
a changed net would take 3,345 more of the 8,240 kept nets (read on the change stage's route), most of
the slice, so that was not done. The stage now repeats the schedule's last eight rounds while they
lower the count (19926cc), since the last rounds took the markers from 205 to 87.

The stage at 19926cc then ran on the padded placement from a worktree of that commit. Its rounds
repeat those above to the marker, since only the rule for what counts changed; counted its way, 75
of the 87 markers after round 24 are new (the round that rips up nets near markers, the 22nd, had
also routed the clock nets of the 125 rule markers again, which makes them changed kept nets). Its
25th round ran for 21 minutes at 25 GB beside the top's sign-off, with 70 markers at 70% of its
workers, and was stopped by hand to keep the sign-off's memory. So the late change still has no
routed slice, and its sign-off, views and the top with them were not reached.

Figures
=======

.. image:: l1i_slice_eco_v1.png

The picture is v1's GDS (``make eco-change-picture-l1i_slice``), in which the 4,968 nets to route have
no wires. The new cells stand in the band above the SRAMs and in the channel between the mark SRAMs.

Slice-22's figures are its sign-off at 3633f86. Those of v1 are its sign-off above. Timing of v1 is
not a routed slice's: 4,968 nets have no wires and so no parasitics, which flatters setup.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-22
     - slice-22-late v1
   * - setup at SS / FF
     - +8.7 ps / +73.1 ps
     - +18.1 ps / +77.5 ps (open nets)
   * - hold at SS / FF
     - +34.1 ps / +11.0 ps
     - -33.6 ps / -29.2 ps at ``dec_window_q[107]``
   * - clock latency and skew at SS
     - 185.9 ps, 50.0 ps
     - 181.3 ps, 49.4 ps
   * - utilization
     - 52.7%
     - 54.8%
   * - placed cells
     - 11,234
     - 12,727
   * - wire length
     - 95,429 µm
     - 66,456 µm (open nets)
   * - sign-off's frozen figures
     - \-
     - cells_added 2,782, cells_removed 1,289, cells_resized 0, cells_moved 0, nets_rerouted 3,496

Utilization of 54.8% lies within the plan's 53% and its tolerance in ``tests/targets`` only if the
tolerance is at least 1.8 points; ``tests/targets`` reads ``build/l1i_slice`` alone and was not run on
the ECO build. The hold miss at ``dec_window_q[107]`` came from the new port path, which had a port
buffer but no hold cell: repair lifted it from -37.7 ps to -19.6 ps only. The stage now gives the port
the hold cell and buffer of its neighbours (``hold1715`` and ``input176`` at ``dec_window[106]``), and that
was not timed, since no later run reached the final stage.

Slice-23-late, rip-up around the new markers
============================================

The third attempt at the change's route kept the padded placement of 51e026e and changed the route
(3b7a528, from a worktree at 6 threads in slice-23's build). When three rounds pass without a new low
of new markers, every net with a wire on M1 to M3 within 2 µm of a new marker loses its wires, a kept
net gets back the guides of the stage's global route, and the router routes them all again; the spot
grows to 4 and 6 µm in the next two routes, and the last route runs the whole schedule. The first run
of it was killed by the kernel for memory at its 25th round (25.7 GB, beside the top's second ECO
pass); the second set the stall rule above and ran alone with the top's pass at first.

.. list-table:: New markers by route (router markers in all in brackets)
   :header-rows: 1

   * - route
     - nets routed again
     - after round 5
     - after round 9
     - at the end
   * - 0, the change's nets and the kept nets that the stage takes with them
     - 4,924, and 411 kept nets
     - 354 (489)
     - 109 (244)
     - 70 (205), round 21
   * - 1, spots of 2 µm
     - 3,772 more
     - 139 (335)
     - 88 (284)
     - 78 (274), round 14
   * - 2, spots of 4 µm
     - 7,547
     - 85 (296)
     - 80 (291)
     - 79 (290), round 14
   * - 3, spots of 6 µm, whole schedule
     - 9,322
     - \-
     - \-
     - 80 (291), round 36

The stage ended with an error after 85 rounds: 291 markers, 80 of them new (57 shorts, 214 spacing,
9 end-of-line keep-outs, 2 end-of-line spacing and 9 rechecks over all markers, 214 of them on M2).
Routing again most nets of the slice around the spots (9,322 of the 13,164 that the stage routed or
kept), from the stage's own global route, left as many new markers as routing the change's nets alone,
so the kept wires are not what holds them. They
stay in the decoder squares that the change filled, at the pins of old and new cells, which points at
pin access in the change's placement. A placement of the change with more room around its cells, or
the change spread over more of the free rows, is the next attempt; it has not been made.
The run shows one more cost of the rip-up: the spots take in long nets that only pass through, 276
nets for one marker on the top and 9,322 for 79 on the slice.

Slice-23-late, full route
=========================

After three incremental routes of the change that ended with new markers (the change's own placement,
the padded placement and the rip-up around the markers), the change's database loses every signal
and clock wire and the slice is routed again in full on the change's placement
(``flow/eco_reroute.tcl``, 6 threads, in slice-23's build, the change stage's result of 51e026e copied
as ``change.odb``). The first run (198875c) routed it as the flow's route stage does::

   reroute: 8240 nets lose their wires
   [INFO GRT-0096] Final congestion report:
   Total           530245        192873           36.37%             0 /  0 /  0
   reroute: 0 markers after the detailed route

The detailed route took 27.5 minutes and ended without a marker, where the incremental routes had left
60 to 80 new ones. The change's cells then read -381.3 ps of setup and slews up to 505.9 ps, since
they come in without repair. The timing ECO stage on that route (70e9afa) repaired it to +4.81 ps of
setup and -0.92 ps of hold in its estimate (157 cells added, 72 resized, 451 nets touched, 323 kept
nets routed again for a wire along a pin and 379 for a wire over a changed cell), but its route held 5
new markers from round 10 to round 20, shorts within 2 by 7 µm at x = 66 µm, y = 48 to 55 µm, and 42
after the rounds that rip up around markers; it was stopped by hand at round 24.

The second run (2aa3289) repairs the change's logic on the global route, with every old cell locked,
before the detailed route. That took the estimate from -359.8 ps to +17.1 ps of setup (108 buffers in
49 nets for slew, 22 buffers and 46 resized cells for setup), and the detailed route again ended
without a marker in 27.0 minutes. Its extraction in the timing ECO stage read -40.28 ps of setup,
-12.22 ps of hold and eight pins over the slew limit, and the stage's repair reached -23.24 ps and
+5.64 ps (138 cells added, 63 resized, 10 moved, 404 nets touched, 330 and 319 kept nets routed
again). Its route held 17 new markers from round 9 to round 11 and was stopped by hand there.

The third run (8badc5d) repairs twice on the global route, as the flow's global-route stage does, and
leaves the timing ECO stage out: the swap stage reads the full route directly. The second round found
what the first had left on the routes that the detailed route follows::

   slack_repaired.txt (placement estimate, after the first round)   setup +17.12 ps, hold +11.16 ps
   slack_before_second_round.txt (global route)                     setup -27.28 ps, hold -8.48 ps
   slack_second_round.txt (global route)                            setup  -8.15 ps, hold +12.00 ps

The first round inserted 108 buffers for slew and 22 for setup and resized 48 cells, the second 23
buffers for slew and setup, 131 for hold, and resized 86 cells. The detailed route again ended
without a marker in about 27 minutes. The swap stage (b6c2f66) read -11.10 ps of setup and +7.92 ps
of hold on the route's extraction, made 4 setup swaps and 31 hold swaps, and the final stage's
extraction reads +10.85 ps of setup and +9.31 ps of hold with no pin over its slew or capacitance
limit. That is the slice of the late change used from here on (``build/eco/l1i_slice``), with its
GDS and its views at SS, TT and FF.

.. image:: l1i_slice23_late_final.png
   :alt: The changed slice after its full route and the swap stage (slice-23-late, full route 3)

A first run of the swap stage on this route, at 8badc5d, used the resizer's threshold repair, which
takes the wires off the nets of the cells it swaps (``runs/l1i_top_route.rst``, section Top-21); its
result was replaced before any sign-off read it.

Sign-off of the changed slice
=============================

``signoff run signoff/l1i_slice_eco.toml -j 4 --record`` on the third full route with the swap
stage of b6c2f66::

   FAIL  clocks       8 of 10 items passed, 686 s
           fail slew/func/TT: 89.981 ps (at most 60), dec_source_q[5]$_DFF_P_/CLK; 5 of 2332 pins over
   FAIL  goals        2 of 5 items passed, 0 s
           fail cells_added: 3003 (at most 1800)
           fail cells_removed: 1304 (at most 900)
           fail nets_rerouted: 12857 (at most 3600)
   SIGNOFF FAIL l1i_slice_eco (not signed off): 27 passed; failed: clocks, goals; not applicable: antenna, rebuilt, levels, faults, record

Setup is +11.0 ps at SS and hold +10.1 ps at FF, and the frozen check (pins, pin order, outline,
ports), DRC, LVS, routing, IR, electrical, bench (15 of 15), the 24 gate-level runs, coverage and
mutants pass. ``cells_moved_unresized`` is -90: no cell that kept its master moved. The goals fail by
the size of the change and by the full route. The clock slew fails at five clock pins at TT: the full
route gave the clock nets of the change's placement new wires, and no clock cell was added or moved
for them; it was not looked into further.

The top with the changed slice
==============================

``make eco-change-l1i_top`` copied top-21's database into ``build/eco/l1i_top`` and streamed its GDS
with the changed slice. The whole sign-off of ``l1i_top_eco`` (``-j 4 --record``) passed 16 checks,
among them the frozen check (25 of 25: netlist, placement, pins, outline and clock tree of the top
kept), bench, gate-level runs, coverage and mutants, and was then killed by the kernel for memory
(``oom_reaper: reaped process 699 (python3)``) while two other sign-off runs, ``tests/flat`` and a CI
dry run were going. A run of the timing checks and LVS alone (``--only
slack,electrical,corners,clocks,levels,goals,lvs`` into ``build/signoff/l1i_top_eco_timing``) read::

   PASS  lvs          7 of 7 items passed, 1391 s
   FAIL  electrical   11 of 13 items passed, 1606 s
           fail slew/func/SS: 4 pins over; worst u_slice7/dec_window[107] 0.1386 ns (at most 0.1), u_slice5/dec_window[107] 0.1155 ns (at most 0.1)
   FAIL  slack        41 of 42 items passed, 1614 s
           fail setup/func/SS: -0.09224 ns (at least 0), u_slice3/res_done[1] to u_predecode.u_resolver.u_r0_gate.u_icg_copy0/ENA; 1238 of 28653 endpoints miss, by 39.11 ns in all

The changed slice meets its own port budgets, yet the top misses by 92.2 ps where it missed by 7.9 ps
with the frozen slice, so the top's slack rested on the frozen slice being faster than its budget at
``res_done``. The frozen slice left window bit 107 unread and the change reads it, so the top's
drivers of that bit meet a slice pin limit for the first time. The clocks, levels and goals checks of
that run had not ended after 46 minutes, and the run was stopped by hand before landing.

Why the top missed by 92 ps with the changed slice
==================================================

The changed slice's views were compared with slice-23's pin by pin (the delay of each output at
5.76 fF of load, at SS). 124 of the 357 outputs, all ``res_*``, left the slice 110 to 122 ps later
(``res_done[1]`` 307.1 ps against 422.8 ps, ``res_branch[0]`` 310.1 ps against 432.2 ps). None of
their registers had moved and their clock arrived as before (``res_done[1]$_DFF_P_/CLK`` at 102.0
and 102.7 ps at FF), but each now drove its output through a hold cell (``hold2750``,
``HB4xp67_ASAP7_75t_R``) that the second round of repair in the full route had put in: that round
found 132 endpoints under the hold margin and inserted 131 cells, the last at ``res_state[71]``.

The outputs' budgets count from the register nearest the mean clock latency, and the full route had
moved that mean. It gave every clock net new wires, and ``clock_root_net`` grew from 164.4 to
204.6 µm, 39 µm of it on M5, so that the first buffer of the decoders' gate
(``clock_delay_9239_1_0``) took 83.2 ps at SS instead of 54.9 ps, and every register behind that gate
came 26 to 29 ps later. The mean latency over the slice's registers rose from 188.9 to 208.4 ps at SS,
and the view's latency from 175.5 to 195.0 ps. The result registers, whose branch of the tree had not
changed, then lay that much further below the register that the budgets count from, their outputs
missed the hold margin, and hold repair delayed them. The top's database is kept, so it takes every
slice output as slice-23's view gives it.

Slice-23-late, full route 4: the clock wires kept
=================================================

The full route now keeps the wires of every clock net that the change left routed (271 of 283) and
routes every signal net again (``flow/eco_reroute.tcl``, b99ee3f, 8 threads). The clock nets are
routed globally with the rest, so that their tracks count, and get their own wires back before the
detailed route. The constraints are read again on the global route's estimate, so that the budgets
count from a register chosen on that estimate rather than on the netlist without wires. A first
version, which read the kept wires' extraction after each estimate, was stopped after its repair:
reading that SPEF left every other net without parasitics (+51.1 ps of setup before repair).

A plain detailed route broke the kept clock nets in its first round (``DRT-0206``, connectivity
errors on 25 of them, in a trial in a scratch folder), because its first rounds rip up every net of
a worker. The route therefore runs in single rounds, as the ECO stage does: two incremental rounds
route every net without wires, and the repair rounds of the ECO stage's schedule follow. Eight clock
nets whose kept wire runs along a pin outside the gcell of its access point were routed again, since
such a wire stops the router (``DRT-1231``).

::

   reroute: 7969 nets lose their wires, 271 clock nets keep theirs
   reroute: mean clock latency 202.9 ps at SS on the estimate
   reroute: 263 clock nets keep their wires, 8 routed again for a wire along a pin: ...
   reroute: round 1, 8515 markers
   reroute: round 2, 1380 markers
   reroute: round 7, 135 markers
   reroute: round 24, 12 markers
   reroute: 11 markers after 28 rounds, 38 kept clock nets changed by the repair rounds

Repair found 7 hold endpoints in each of its rounds, where full route 3 had found 8 and then 132,
and inserted 6 hold cells. The 11 markers left are shorts and spacing among clock nets on M1 to M3,
most of them between nets whose kept wires the repair rounds had changed in part. The swap stage
made 4 setup and 23 hold swaps, and the final stage's extraction reads +15.78 ps of setup and +9.66 ps
of hold. The slice's latency in its views is 177.6, 138.1 and 116.6 ps at SS, TT and FF, against
slice-23's 175.5, 136.5 and 115.2 ps. Of the 357 outputs, 22 leave the slice more than 5 ps later
than in slice-23's view at 5.76 fF, and one more than 20 ps (``res_branch[7]``, 386.6 against
421.3 ps).

Sign-off's DRC and LVS alone on this route (``--only drc,lvs``) found two of the shorts::

   fail shorts: 2 shorts: clknet_0_clock_gated_10 to clknet_0_clock_gated_13, clknet_4_7_0_clock_gated_10 to clknet_4_7_0_clock_gated_13

and a timing run of ``l1i_top_eco`` (top-22's database with these views, ``--only
slack,electrical``) read::

   OPEN  electrical   11 of 13 items passed, 1664 s
           fail slew/func/SS: 3 pins over; worst u_slice7/dec_window[107] 0.1406 ns (at most 0.1), u_slice5/dec_window[107] 0.1166 ns (at most 0.1)
   OPEN  slack        41 of 42 items passed, 1665 s
           fail setup/func/SS: -0.000196 ns (at least 0), u_slice3/res_done[5] to u_predecode.u_resolver.u_r0_gate.u_icg_copy0/ENA; 1 of 28653 endpoints miss, by 0.000196 ns in all

So keeping the clock wires took the kept top from -92.2 ps on 1,238 endpoints to -0.2 ps on one
(``res_done[5]`` now 3.6 ps later than in slice-23), with hold at +7.1 ps. Three faults were left, and
each got a fix.

- The input ``dec_window[107]``, which the frozen slice did not read, takes 7.74 fF where its
  neighbours take 0.87 fF. The change stage had given it the neighbouring bit's chain of a hold cell
  and a buffer, but placed that chain with the change's other cells, 27 µm from the pin (36.3 µm of
  wire). The stage now puts each cell of such a chain where the neighbour's cell lies, shifted by the
  distance between the two pins; in the new change database the hold cell lies about 3 µm from the
  pin.
- The outputs move by a few picoseconds with their new wires, and the kept top cannot absorb it. A
  table of slice-23's output arrivals (latest at SS, earliest at FF, ``flow/port_arrivals.tcl``, in
  the session of a flow stage) and one of the kept top's hold slack at every slice output at FF
  (``flow/port_context.tcl``, the least over the eight instances, in a session with FF alone) now
  go to the swap stage, which gives an output that leaves later than in slice-23 faster cells on its
  path while its earliest arrival stays above slice-23's less the top's hold slack beyond the margin
  (12 ps). On this route that step made 249 swaps and left 2 of 353 outputs later (``res_tag[0]``
  by 3.3 ps and ``res_tag[2]`` by 1.8 ps) and ``res_done[5]`` at 368.7 ps against 377.4 ps. With
  slice-23's earliest arrivals alone as the floor it made 48 swaps and could not move
  ``res_done[5]``, whose path is as fast at FF as before; the top's hold slack there is 81.8 ps.
- The markers left after the schedule now start a rip-up of the nets named in them, whose global
  routes are given back, and only those nets are routed again; a second and third attempt add the
  nets within 1 and 2 µm. Ripping up every net within 2 µm at once (692 nets around 6 markers, in a
  run stopped by hand) had started again from 3,673 markers.

The port step on full route 4
=============================

The swap stage with both tables (b6e697b, 4 threads) ran on full route 4 again, followed by the final
stage, GDS and views::

   swap: outputs later than the reference 247, under their floor 2; 249 swaps; still later 2, still under 2
   swap: 59 hold paths under the margin, 23 swaps to a slower cell on them
   swap: 272 cells take another threshold variant

In the new views two outputs leave later than in slice-23's (``res_tag[0]`` by 3.0 ps and
``res_tag[2]`` by 1.6 ps, which the top does not time), and ``res_done[5]`` leaves 8.4 ps earlier. The
final stage reads +15.78 ps of setup and +9.71 ps of hold, and the views' latency is unchanged. The
timing checks of ``l1i_top_eco`` on top-22 with these views::

   OPEN  electrical   11 of 13 items passed, 1615 s
           fail slew/func/SS: 3 pins over; worst u_slice7/dec_window[107] 0.1406 ns (at most 0.1), u_slice5/dec_window[107] 0.1166 ns (at most 0.1)
   FAIL  slack        42 of 43 items passed, 1616 s
           fail pending/*: nothing fails under the pending row l1i_top_eco:slack:*: remove the row
   figures: period_ns=1.25 setup_slack_ns=0.011159 hold_slack_ns=0.007069

.. list-table::
   :header-rows: 1

   * - ``l1i_top_eco``, timing checks alone
     - full route 3 (top-21)
     - full route 4 (top-22)
     - full route 4 with the port step (top-22)
   * - setup at SS
     - -92.2 ps on 1,238 endpoints
     - -0.2 ps on 1 endpoint
     - +11.2 ps
   * - hold at FF
     - met
     - +7.1 ps
     - +7.1 ps
   * - slice input pins over 100 ps of slew
     - 4 (138.6 ps)
     - 3 (140.6 ps)
     - 3 (140.6 ps)

The pending row of that slack is removed. The slew at ``dec_window[107]`` needs the corrected change
stage, and the shorts need the rip-up.

.. image:: l1i_slice23_late_route4.png
   :alt: The changed slice after full route 4, which keeps the clock wires, and the swap stage with the port step

Full route 5
============

Full route 5 is the change stage with the port chain beside its pin (fe8195f) and the full route with
the rip-up of the nets named in the markers (801364b), 8 threads, in a scratch folder. Its schedule
repeated full route 4's figures to 8,474, 1,311 and 292 markers in its first three rounds and ended
with 6 after 28 rounds, all of them shorts and spacing among clock nets. Its first rip-up routed the
10 nets named in them again::

   reroute: rip-up 1, 10 nets at 6 markers routed again
   reroute: round 1, 429 markers
   reroute: round 8, 31 markers
   reroute: round 12, 22 markers
   reroute: round 15, 20 markers

Each round of the rip-up still reads the whole slice and took 3 to 8 minutes beside two sign-off runs,
and the run was stopped by hand at landing after its 15th round with 20 markers, so full route 5 has
no database. The markers that remain after such a rip-up are again among clock nets with the wider
rule, which the repair rounds route in part; a rip-up that routes those nets with their whole
global route in a round of its own, before the other nets, is the next thing to try.

A first version of the rip-up took every net with a wire on M1 to M3 within 2 µm of a marker (692
nets around the same 6 markers, in a run stopped by hand after 6 rounds at 74 markers).

Full route 6
============

The markers that full routes 4 and 5 left were all between two clock nets, both of which had kept
their signed-off wires. The router's repair rounds rip up every net of a worker that a marker touches,
kept clock nets included, and route them again in pieces with the wider rule, and two such pieces
then ended up too close. Full route 6 (b14b9d8, 8 threads, in a scratch folder, from full route 5's
change database) marks the kept clock wires FIXED for the detailed route. The router treats a net whose
wire is FIXED as fixed, so it routes the signal nets around the clock wires and never rips them up.
Afterwards the wires go back to ROUTED and must match the signed-off wires exactly. On full route 4's
database, three repair rounds with the clock wires fixed left all 283 clock nets unchanged. They also
reported no marker, so that test did not see route 4's two clock shorts, which lie between two fixed
nets. Here that is safe only because the fixed wires are the signed-off slice's
own, and sign-off's DRC and LVS read the whole layout afterwards.

The schedule then converged much faster than in full route 5::

   reroute: 263 clock nets keep their wires, 8 routed again for a wire along a pin
   reroute: round 1, 8040 markers
   reroute: round 3, 137 markers
   reroute: round 8, 2 markers
   reroute: round 22, 1 markers
   reroute: round 28, 1 markers

The last marker was a short on M2 between ``net2654``, the net of a buffer that the stage's own repair
had added, and the fixed wire of ``clknet_4_14_0_clock_gated_9``. The buffer had been placed under
that wire, so its pin had no access that missed it. Routing ``net2654`` again (rip-up 1) gave the same
short, and the run was stopped by hand in rip-up 2. For full route 7, kept clock wires on M1 or M2
over a cell that the stage's repair adds or resizes were routed again, as the ECO stage does for the
kept wires of other nets (a3396f5).

Full route 7
============

Full route 7 is full route 6 with the clock nets over repaired cells routed again (a3396f5, 8 threads,
from the same change database), followed by the swap stage with both port tables, the final stage, GDS
and the views. The stage's repair added 150 buffers and resized 3 cells on the global route, and 29
kept clock nets had a wire on M1 or M2 over one of them. With the 8 whose wire runs along a pin, 37
clock nets were routed again, among them ``clknet_0_clock_gated_11`` and ``clknet_2_2_0_clock_free_net``
above the leaves, and 234 kept their signed-off wires::

   reroute: 234 clock nets keep their wires, 37 routed again for a wire along a pin or over a repaired cell
   reroute: round 1, 8145 markers
   reroute: round 3, 135 markers
   reroute: round 5, 13 markers
   reroute: round 7, 0 markers
   reroute: 0 markers after 7 rounds, 234 clock nets kept unchanged

The schedule stopped at its seventh round without a marker, so no rip-up ran. The swap stage and the
final stage then read::

   swap: outputs later than the reference 252, under their floor 1; 265 swaps; still later 2, still under 1
   swap: 53 hold paths under the margin, 15 swaps to a slower cell on them
   swap: 270 cells take another threshold variant
   worst slack max 11.75
   worst slack min 9.50

The views give a clock latency of 177.4 ps at SS, 138.0 ps at TT and 116.5 ps at FF, against 175.5,
136.5 and 115.2 ps in slice-23's.

The sign-off run of ``l1i_slice_eco`` on it (0f94438's configuration, stopped by hand after 15
checks) passed slack (36 of 36), electrical (13 of 13), frozen, corners, grid, placement and
structure, and found the clock slew at TT met, so its pending row has nothing left to cover. LVS
failed on two shorts that the router had not reported::

   FAIL  lvs          6 of 7 items passed, 103 s
           fail shorts: 2 shorts: clknet_leaf_9_clock_gated_4 to scan_en_buffer_0_86_net, clknet_leaf_14_clock_gated_4 to scan_en_buffer_0_66_net

At the first, the kept M2 wire of ``clknet_leaf_9_clock_gated_4`` runs from x = 71.685 to 72.261 µm at
y = 45.585 µm over the M2 scan enable pin of a scan flop that the change placed. The router treats a
cell's pins as fixed too, and it reports no marker between two fixed objects, so neither the schedule
nor the box test saw it. The stage now runs the router's own checker (``drt::check_drc``) on the kept
clock wires after pin access, before any signal net has wires, and routes again every clock net that
its markers name. It runs the checker on the routed slice again at the end (0f94438).

.. image:: l1i_slice23_late_route7.png
   :alt: The changed slice after full route 7, the swap stage and the final stage

Full routes 8 to 10
===================

Full route 8 (0f94438) dropped the box test for clock wires over repaired cells in favour of the
checker's reading. The checker found 11 markers on the kept clock wires: the two shorts above (three
markers) and metal spacing and end-of-line errors of ``clknet_leaf_20_clock_gated_4`` and
``clknet_4_10_0_clock_gated_7`` beside new cells, which sign-off's DRC would also have to read.
The run was stopped by hand because the repair buffer of full route 6 breaks no rule until the route,
and the box test came back beside the checker (41b3949).

Full route 9 (41b3949, 8 threads) routed again the 37 nets of the box test and the 3 that the checker
named, all three leaf nets of ``clock_gated_4`` with 31 registers each in the decoders. The schedule
then held 117 to 121 markers from its 4th round to its 21st, dropped to 5 in its 22nd round (the
round that rips up the nets near each marker), and ended there::

   reroute: 7 markers on the kept clock wires, 3 of their nets routed again
   reroute: 231 clock nets keep their wires, 40 routed again for a wire along a pin, over a repaired cell or in a marker
   reroute: round 5, 118 markers
   reroute: round 21, 112 markers
   reroute: round 28, 5 markers
   reroute: rip-up 1, 0 nets at 5 markers routed again
   [ERROR DRT-0626] Guide loading failed.

Four of the five markers are end-of-line errors on M2 at (20.56, 44.66) µm between two kept wires,
``clknet_4_4_0_clock_gated_13`` and ``clknet_0_clock_gated_10``, and one is metal spacing on M2
between ``clknet_0_clock_gated_13`` and ``VSS``. The checker finds nothing in either place on
slice-23's final database, and the stage did not get as far as comparing the kept wires, so it is not
known whether the repair rounds changed them. The rip-up found no net that it may route again and
started the router without guides, which stopped the run without a database. A rip-up attempt with no
net now goes on to the next, wider one (57175ec).

Full route 10 kept the wires of the nets that the checker names but did not fix them, so that the
repair rounds could move them where they must, instead of routing those leaf nets again from their
global route. It ran with 6 threads from an uncommitted copy of 6ebf550 with that change, and went the
way of full route 9::

   reroute: 7 markers on the kept clock wires, 3 of their nets not fixed
   reroute: round 8, 121 markers
   reroute: round 21, 120 markers
   reroute: round 22, 10 markers
   reroute: round 28, 8 markers
   reroute: rip-up 1, 0 nets at 8 markers routed again
   [ERROR DRT-0626] Guide loading failed.

Its eight markers are again between kept clock wires, this time on M4 beside the clock gates at
about (36 to 38, 33.5 to 33.9) µm, two of them shorts (``clknet_0_clock_gated_13`` to
``clock_gated_11``, ``clknet_0_clock_gated_7`` to ``clock_gated_7``), and the same spacing to
``VSS`` as in full route 9. The M4 places were not read with the checker on slice-23's final
database. If slice-23 has no marker there either, then either the router changed kept wires despite
their FIXED type, or a clock net among the 37 routed again lies there. Neither run reached
the stage's comparison of the kept wires, so this is open. The next attempt should compare the kept
wires right after the schedule and stop there with a database. Full route 7, which ended without a
marker, stays the late change's database.

Not run or not checked
======================

- An incremental route of the change that keeps the frozen slice's wires: three attempts ended with
  new markers, so every signal net of the slice is routed again.
- The timing ECO stage on the fully routed slice: its incremental route left 5, then 17, new markers
  and was stopped by hand both times, so the swap stage alone finishes the change.
- The whole sign-off of ``l1i_slice_eco`` and ``l1i_top_eco`` on full route 4. Full routes 5, 6, 8, 9
  and 10 left no database.
- Whether the repair rounds of full routes 9 and 10 changed kept clock wires that were FIXED: neither
  run reached the stage's comparison.
- A route of the changed slice whose layout passes sign-off's LVS and routing checks.

Run on full route 7 and not listed above: the sign-off of ``l1i_slice_eco`` (section Full route 7),
scan shift through both chains of the changed slice (134 and 128 bits) and all 20 chains of the top
with it, and the four-state check on the patched RTL, all passing.

The kept top with full route 7's views (top-22-late, ``l1i_top_eco --release`` at 57175ec) passes 29
checks, among them slack (setup +8.7 ps at SS, hold +7.1 ps at FF), electrical (no slice pin over its
slew limit, where full route 4 had 140.6 ps at ``dec_window[107]``), LVS, DRC, routing, IR, frozen (25
of 25) and its goals. It fails levels, because the slice's own run fails, and record, which has no row
for this level yet::

   FAIL  levels       0 of 1 items passed, 0 s
           fail l1i_slice: build/signoff/l1i_slice_eco/report.json says FAIL
   PASS  goals        8 of 8 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   figures: ... setup_slack_ns=0.008709 hold_slack_ns=0.007069 ...

Flat timing after the change (``tests/flat`` on it, at 27dc186) reads setup -4.0 ps at SS, skew 104.9 ps,
insertion 526.7 ps and hold +32.7 ps at SS and +7.1 ps at FF. The worst path runs from the input
``fill_line_addr[17]`` through two hold cells into ``u_predecode.issue_next_valid`` in the top alone.
Its input delay counts from the mean clock latency of all registers, which the changed slice moved,
so it is 1.7 ps worse than top-22's flat worst. ``tests/ir`` reads 0.91% on both rails, and
``tests/targets`` on ``build/eco`` passes 23 of 26: the changed slice's utilization is 55.0% against
53% ± 1, since the change adds its cells inside the kept outline, and flat skew fails in both modes.
