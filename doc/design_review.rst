=========================
Randers-L1I design review
=========================

The plan was reviewed against the requirements by working concrete cases through it, and each fault
below was shown by such a case. Rows DR come from the first review and SR from a second reading of the
plan, and rows D are later changes to the architecture, each with the case that motivated it. Rows F
are counterexamples found by the Murphi model of the slot protocol and the Murphi model of the
predecode pipeline (``make model`` runs both) with the rule in question taken out. Row B1 comes from the
first bench run, rows R from later synthesis, placement and bench runs, and rows C from the results of
the first full pass of both levels.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - DR1
     - Line X ends with ``48 8B`` at bytes 62 and 63, and its ModRM ``45`` is byte 0 of X+1. Slice 7
       cannot see it, no carry is recorded, and X+1 is resolved from offset 0 with mark-valid set,
       although the true carry is 2.
     - high
     - Slice 7 gets bytes 0 to 7 of a paired successor. Without one, the line ends with a continuation
       carry that the successor finishes in one more pass.
     - Bench run decode with the deciding bytes of the last instruction in the next line, back to back,
       with a gap, and with the successor filled later.
     - passes (bench run decode, commit 14512e1)
   * - DR2
     - Two stores to chunks 2 and 5 of one slot, one line slot apart. The second reads the row before
       the first is written and drops it. Likewise a store to a line whose fill was just accepted merges
       into the evicted line and writes that over the fill.
     - high
     - A store waits while a line write to its slot is staged or in flight.
     - Bench run carry, cases A (two stores to one slot) and B (a store right after a fill), and the
       slot-protocol model.
     - passes (bench run carry, commit 14512e1)
   * - DR3
     - A fill of slot S is accepted in cycles 0 and 1, a fetch of S is accepted in cycle 3 and reads in
       cycle 5, and the write lands in cycle 11. The fetch returns the evicted line with mark-valid set.
     - high
     - The arbiter holds a request for a slot with a line write pending until it has landed.
     - Bench run fetch with fetches of S in every cycle around a fill of S and around a store to it.
     - passes (bench run fetch, commit 14512e1)
   * - DR4
     - A store re-predecodes line X with offset 0 after X's table entry was replaced, over marks that
       were right. X+1 filled before X keeps the marks it got from offset 0.
     - medium
     - A store takes its carry from the first start of the old marks. A line resolved after a miss leaves
       an entry with its slot, and a changed carry queues a re-predecode of that slot.
     - Bench run carry, cases A and B, with B also back to back, and the slot-protocol model.
     - passes (bench run carry, commit 14512e1)
   * - DR5
     - A store changes the carry into A+1 from 3 to 5 and the table keeps both. A later fill of A+1 hits
       twice and the AND-OR select gives 7. A change to 0 leaves the stale 3 alone.
     - high
     - One entry per address, updated in place.
     - The carry table's assertion that a search never hits twice, and bench run carry with the carry
       going from 3 to 5 and then to 0.
     - passes (bench run carry, commit 14512e1)
   * - DR6
     - A 15-byte NOP starting at byte 15 needs its ModRM at byte 24, past slice 1's window. Prefix runs
       of 9 to 14 bytes need more than two passes. A second pass that forgets the counted prefixes makes
       ``66 2E 2E 2E 2E B8 34 12`` 10 bytes long instead of 8 in 32-bit code.
     - high
     - An unfinished position returns its next byte and decoder state, and further passes finish it in
       the slice that holds that byte.
     - Bench run decode, cases A to C, every length at every position and across the line end, and prefix
       runs of 0 to 14 bytes. Only ``PREFIX_BYTES`` = 4 is run.
     - passes (bench run decode, commit 14512e1)
   * - DR7
     - Software clears parity check enable, then only ``core_rst_n`` is pulsed. The core copy returns to
       1 while the register reads 0, and nothing sends it again.
     - medium
     - Control bits cross as levels through one synchronizer each, and counters as a snapshot under a
       handshake.
     - Bench run regs with a core reset alone and a fabric reset alone, and bench run resets with each
       reset alone and both together at minimum length.
     - passes (bench runs regs and resets, commit 14512e1)
   * - DR8
     - The far slice clock pin is about 700 µm from the corner. With RVT repeaters the trunk takes 330 to
       350 ps, the branch points about 40 ps and the slice tree 180 to 240 ps, 550 to 660 ps against the
       595 ps cap.
     - high
     - LVT or SLVT clock buffers at both levels, an own trunk on M6 and M7, and a split of 380 ps to the
       slice pin and 190 ps inside the slice.
     - Insertion from the corner pin to every register on the flat routed design at SS, and each level
       against its share.
     - open: flat insertion 674.3 ps at SS and 485.0 ps at FF, slice clock pins reached at 420.3 to
       443.8 ps (top-14; 668.8 ps in top-13, 721.6 ps in top-12); the slice's own latency is 192.1 ps in
       sign-off (slice-14)
   * - DR9
     - A trunk built from a list of tap nets leaves gated branches unbalanced, which uses most of the
       100 ps skew before the slice's own skew and the error of its abstract latency are added.
     - medium
     - Skew split as 30 ps in the slice and 60 ps at the top, gated branches balanced with free ones,
       skew measured flat.
     - Flat skew measurement on the routed design.
     - open: flat skew 132.7 ps at SS and 104.2 ps at FF (top-14; 131.8 ps in top-13, 179.2 ps in
       top-12); 48.9 ps inside the slice (slice-14 sign-off)
   * - DR10
     - The slice outline used the Liberty area of the SRAMs (2,107 µm²) instead of their LEF footprints
       (2,155 µm²) and left out taps, hold buffers and the clock tree, for about 56% on the final layout
       against 53%.
     - medium
     - Core of 139.32 µm × 69.66 µm sized for 50% before those additions, and a top of 607 µm × 240 µm.
       After the first synthesis the slice core was corrected to 139.32 µm × 53.46 µm and the top core to
       609.88 µm × 207.9 µm (design plan, sections Slice outline and Top outline).
     - Utilization on the final slice layout.
     - 40.5% on the final layout (slice-14) at the 258-row outline, after the 198-row outline failed
       to route in three attempts; open
   * - DR11
     - The read command runs 530 to 620 µm from the request register to the SRAM address pins of slice 0
       or 7. On M4 with BUFx4 the stage needs about 1,267 ps against 1,250 ps at SS.
     - medium
     - Read command and read buses on M6 and M7 with strong repeaters and a wide rule (about 1,040 ps),
       read pins at the east end of the slice's port edge. The SRAMs stood in the east half of the slice
       until slice-20, whose arrangement spreads them across its width (row C1), so the slice keeps
       200 ps of the read command and the top 865 ps.
     - Placed timing of the read command and gather paths at SS. In run slice-3 the slice side has -4.3 ps
       from ``rd_row`` to the SRAM address, within the target of -62 ps.
     - passes flat on the routed design: fetch address setup +237.0 ps and gather +427.6 ps at SS
       (top-14)
   * - DR12
     - A budget of 750 ps for the top and 500 ps for the slice leaves nothing for 40 ps uncertainty, up
       to 100 ps skew between the levels and clock OCV, so a path that uses both shares fails flat timing
       by about 130 ps.
     - low
     - 55% for the top, 30% for the slice and 15% kept, with the read command as a named exception.
     - Flat timing of every boundary path.
     - open: flat boundary setup -141.1 ps at SS into ``u_slice7/dec_state[15]``, whose driver at the
       top sees 1.0 fF in the slice's timing view and drives 42.6 fF with 674.5 ps of slew flat;
       boundary hold +5.3 ps at FF (top-14; the scan ports' functional budget, which gave -90.0 ps in
       top-13, is gone since they carry data only in shift)
   * - SR1
     - A line ends with opcode ``81`` at byte 63 and the next begins ``C0 01 00 00 00``. A continuation
       that carries only sizes, REX and map either decodes ``C0`` as an opcode (next start 3, not 5) or
       points at byte 63, which slice 7 cannot finish. The late prefix fails the same way when its first
       byte is byte 63.
     - high
     - Adopted as D3 for stops after the opcode, ModRM and SIB. The late prefix is open until its ECO.
       Phase codes 5 to 7 of the state are unused, so the ECO can encode a pending second byte without
       changing the slice pins.
     - Bench run decode, this case back to back and with another line between, and every length across the
       line end.
     - passes (bench run decode, commit 14512e1), late prefix open
   * - SR2
     - Slot 5 holds line X. Beat 0 of line Y for slot 5 and a store for X in slot 5 are accepted together.
       The store waits for Y's write, then merges X's bytes into Y with mark-valid set.
     - high
     - Adopted as D6.
     - Bench run carry, case 2 with the store one cycle before beat 0 and with the new line accepted while
       the store waits.
     - passes (bench run carry, commit 14512e1)
   * - SR3
     - Line A ends with ``8B`` at byte 63 and B begins with ModRM ``C0``, so B's first start is 1. A store
       changes B's byte 0 to ``80``, which moves the start to 5, but the re-predecode takes 1 from the
       old marks and writes it with mark-valid set.
     - high
     - Adopted as D7.
     - Bench run carry, case 3.
     - passes (bench run carry, commit 14512e1)
   * - SR4
     - Line A is filled alone and an instruction starts at its byte 63 with ``0F``. B brings ``84``, which
       makes it a branch, but A's row was written valid without the branch flag and is never written
       again.
     - medium
     - Adopted as D8. The specification also clears the slice that holds the origin when that is slice 6.
     - Bench run decode, case 4, and a store to the first line afterwards.
     - passes (bench run decode, commit 14512e1)
   * - SR5
     - A and B are filled back to back with carry 0, so B has no entry, and a store to A makes the carry
       2 without a slot to re-predecode. Or B's entry (carry 3) names slot 11, a refill of slot 11 deletes
       it, and B filled later into slot 12 is resolved from 0.
     - high
     - Adopted as D4.
     - Bench run carry, case 5 in both forms.
     - passes (bench run carry, commit 14512e1)
   * - SR6
     - After an odd number of flushes the flush toggle is 1 in both domains. A fabric reset alone returns
       it to 0, the core sees a change and flushes the table, and a later line B misses the carry 3 that
       A had left.
     - high
     - Adopted as D5.
     - Bench run regs, case 6.
     - passes (bench run regs, commit 14512e1)
   * - D1
     - A pass of two cycles would put the length decode and both slice boundary crossings between two
       top registers, which the boundary budget of DR12 does not allow.
     - low
     - Each extra pass costs five cycles through registered slice pins. Single-pass throughput is
       unchanged.
     - Bench run workload at 2.000 fill cycles per line. The latency of multi-pass lines is not measured.
     - passes (bench run workload, commit 14512e1)
   * - D2
     - The NOP of DR6 starting at byte 15 (slice 1) is finished by a second pass in slice 2, which finds
       its class, but the class belongs in slice 1's mark row.
     - medium
     - Class and branch return to the slices with the start bits.
     - Bench run decode, DR6 case A with the class checked at the origin.
     - passes (bench run decode, commit 14512e1)
   * - D3
     - Case SR1. Also, a prefix run longer than ``PREFIX_BYTES`` needs further passes, and those need a
       bound.
     - high
     - The state carries the opcode's ModRM and immediate kind, so a stop is allowed after any byte.
       Passes end after eight. Inside the line a position stops only after exactly ``PREFIX_BYTES``
       prefixes, so the next pass's requests are a fixed shift of the stopped positions and two origins
       never meet on one byte. The collision rule of the first version is dropped.
     - As SR1 and DR6, with ``PREFIX_BYTES`` = 4 only.
     - passes (bench run decode, commit 14512e1), late prefix open
   * - D4
     - Case SR5.
     - high
     - Entries with offset 0 are kept with their slots, and a refill clears only an entry's slot field.
     - As SR5.
     - passes (bench run carry, commit 14512e1)
   * - D5
     - Case SR6.
     - high
     - The flush crosses as a level request with an acknowledge and happens on the rising edge of the
       synchronized request.
     - As SR6.
     - passes (bench run regs, commit 14512e1)
   * - D6
     - Case SR2.
     - high
     - A store that waits for a fill to its slot with a different line address is discarded.
     - As SR2.
     - passes (bench run carry, commit 14512e1)
   * - D7
     - Case SR3.
     - high
     - A store that touches bytes before the old first start writes mark-valid clear in every slice.
     - As SR3.
     - passes (bench run carry, commit 14512e1)
   * - D8
     - Case SR4.
     - medium
     - The slice row that holds an unfinished last instruction is written with mark-valid clear and is
       not completed later.
     - As SR4.
     - passes (bench run decode, commit 14512e1)
   * - F1
     - Slot 5 holds X. Fills of X and then Y to slot 5 are in flight when a store for Y is accepted. The
       rule of D6 also compares the store with the older fill of X and discards it, so slot 5 ends with
       Y without the store's bytes.
     - high
     - The store is compared with the newest fill to its slot that is staged or in flight, including one
       accepted while it waits.
     - Directed case in the bench run carry.
     - passes (bench run carry, commit 14512e1)
   * - F2
     - A store for X in slot 5 is presented but not accepted when beat 0 of Y for slot 5 is accepted. Y is
       written before the store is accepted, so no fill is pending to compare with, and X's bytes are
       merged into Y.
     - high
     - An interface rule on the tag side: it withdraws a store for a line once beat 0 of the line's
       replacement has been presented, and ``inv_valid`` may fall before the store is accepted.
     - Directed case in the bench run carry.
     - passes (bench run carry, commit 14512e1)
   * - F3
     - A store for X waits in slot 5 for the fill of X when a refill of X to slot 5 is accepted. The store
       must come after the refill but was accepted before it, and no rule gave the order.
     - low
     - The store waits for the refill and is merged into the refilled line, which holds the same bytes.
     - Directed case in the bench run carry.
     - passes (bench run carry, commit 14512e1)
   * - F4
     - Slot 1 holds line 2 with a table entry. A fill of line 0 to slot 1 is accepted, and a line
       resolved ahead of it changes the carry into line 2 and queues slot 1. The re-predecode runs after
       the fill and decodes line 0's bytes as line 2.
     - high
     - A queue entry holds slot, line address and mode. No entry is queued while a line write to the slot
       has yet to resolve, a fill's table update or a store's acceptance drops the slot's entries, and a
       re-predecode starts only when no line write to its slot is staged or in flight. A store no longer
       waits for queued re-predecodes.
     - Directed case in the bench run carry.
     - passes (bench run carry, commit 14512e1)
   * - F5
     - Lines X and X+1 are resident. A store to X changes X's carry out, and a store to X+1 follows. The
       second store takes its carry from X+1's old marks, which predate the change, and writes them with
       mark-valid set.
     - high
     - A store takes the table's carry on a hit and the old marks only on a miss.
     - Directed case in the bench run carry.
     - passes (bench run carry, commit 14512e1)
   * - F6
     - The table is full and the entry of resident line X, with a valid slot field, is replaced. A later
       change of the carry into X no longer reaches it, and X keeps marks from the old carry with
       mark-valid set.
     - medium
     - A replacement makes the slot it names untracked: a flag per slot, set by the replacing update
       and cleared by the slot's next line write that finds a carry. Fetches return an untracked slot's
       mark rows as cleared (interface specification, section Carry table). A mark-valid clear written
       to the SRAMs was not taken, because nearly every fill of a sequential stream replaces such an
       entry and, with the banks alternating at one line every two cycles, each clear would delay a
       fill. A store to an untracked line still takes the first start of its old marks (DR4), so a
       carry change missed while the line was untracked survives a store.
     - Directed case in the bench run carry.
     - fixed in RTL, bench case pending (commit 553c602)
   * - F7
     - After a flush, a change of the carry into a resident line finds no entry, and the line keeps marks
       from a carry that is no longer known with mark-valid set.
     - low
     - None in the hardware. A flush, like a core reset, empties the table and leaves every slot
       tracked. The interface specification (section Carry table) tells software to flush or reset the
       core only when it needs no further carry corrections of resident lines, or to refill them
       afterwards.
     - Directed case in the bench run carry.
     - rule stated in the specification, bench case pending (commit 23f26b3)
   * - F8
     - The queue has one free entry, and two lines already past the fill port each change the carry of a
       resident line at their table update. The second change finds the queue full, and its
       re-predecode is lost.
     - high
     - As built, the carry select stage holds a line whose table update could queue an entry while
       every place of the queue is taken (its input register included), and the fill port stops only
       then, so a push never finds the queue full and the fill rate stays at one line every two cycles.
       The old text, which reserved an entry at the fill port for every line ahead of its update, was
       never built. Reading the RTL against it showed a hang: a fill to the queue head's slot, accepted
       in the cycles before the store path closes the fill port, made the head wait for it, and three
       more carry changes filled the queue while the fill was held at the select stage. A fill now drops
       its slot's entries while it is in fill staging (interface specification, section Carry table).
     - Directed case in the bench run carry, and bench run workload at 2.000 cycles per line.
     - passes (bench run carry, commit 14512e1); hang fixed in RTL, bench case pending (commit edc6f65)
   * - B1
     - A fetch held behind a line write to its slot returned the data of a write to that slot accepted
       after the fetch, where the bench expected the last one accepted before it.
     - high
     - An interface rule on the tag side: no beat 0 of a fill is presented to a slot while a fetch of
       that slot is outstanding. A held fetch returns the newest write landed when it reads, which is at
       least the last fill or store accepted before it.
     - Bench run fetch, with the bench's tag side following the rule.
     - fixed by the interface rule, passes (bench run fetch, commit 14512e1)
   * - R1
     - The first top netlist (run top-1) had 177,720 cells, twelve times the planned 15,000, and a line
       that needed a second pass cost about 20 fill cycles, so realistic code ran at 4.142 cycles per line
       against 2.0.
     - high
     - Continuation requests move by exactly ``PREFIX_BYTES`` bytes per pass inside a line, so pass
       control is a fixed shift, extra passes take the decode cycles that fills leave free, and the
       resolver composes only the carry for the sixteen entry offsets (run record Top trial placement of
       the first RTL).
     - Bench run workload, and the top's cell count after synthesis.
     - throughput passes (bench run workload, commit 14512e1), size open at 64,129 to 67,671 cells against
       45,000
   * - R2
     - The store merge wrote the merged chunk over a variable part-select of the line. Yosys reads that as
       a shift, and Verilator simulates the netlist Yosys writes with the chunk always at bits 0 to 63, so
       the design as Yosys reads it failed eight of the nine bench runs.
     - medium
     - Each chunk of the line is selected in place, either the merged chunk or the read data (commit
       a909678). The new form is proved equivalent to the old by ``equiv_simple``.
     - The nine bench runs on the RTL and on the design as Yosys reads it.
     - passes in both readings (commit a909678)
   * - R3
     - A fetch of a slot with a queued re-predecode was held only while the queue entry existed. The
       entry leaves when the re-predecode starts its read, but the line is pending in pass control only
       from its load, so fetches accepted 10 to 12 cycles after the carry table update read the old marks.
     - high
     - The store path holds the slot of a queue job from its read until pass control takes the line, and
       the fetch arbiter compares that slot with the pending line writes.
     - Bench run queued_fetch, which compares fetches from the cycle of the table update.
     - passes (bench run queued_fetch)
   * - R4
     - An instruction that starts in slice 6 (bytes 50 to 55) runs into the next line. The resolver and
       the reference model clear mark-valid in slice 7 only, so slice 6 is written valid against D8.
     - medium
     - The resolver also clears mark-valid in the slice that holds the crossing origin, and the reference
       model likewise. The run decode expected slice 6 valid in the same cases (mark-valid
       ``01111111`` against ``00111111``), and its expectations were corrected from the specification.
     - Bench run crossing, and the run decode with the corrected expectations.
     - fixed in the RTL, bench result in the README

Closure findings
================

Rows C come from reading the results of runs top-14 and slice-14, the first full pass of both levels.
Each names the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - C1
     - Slice utilization 40.5% against 53% (slice-14). The south-west quarter of the slice held no
       logic, and the three attempts at 198 rows kept one SRAM arrangement, all four in a row in the
       east half with every SRAM net leaving northward into an 11.5 µm band.
     - high
     - A die of 122.634 x 61.29 µm (225 rows) with data SRAM 0 at the west edge, data SRAM 1 across
       a 57.5 µm middle gap, and the two mark SRAMs facing each other across a 12 µm channel at the
       east end under the read ports (slice-20). Five other arrangements overflowed (slice-15 to 19).
       The fetch address share inside the slice grew from 150 to 200 ps, since the west SRAM is 48 µm
       from the address pins.
     - Runs slice-15 to slice-22, utilization on the final layout, and the die-area goal of sign-off.
     - met: die 7,516.2 µm² (sign-off's goal of 7,520) and 52.7% on the final layout
       (slice-22, ``tests/targets``)
   * - C2
     - Flat insertion 674.3 ps against 595 ps and flat skew 132.7 ps against 100 ps (top-14). The tree
       reached the slice pins at 420 to 444 ps, six or seven levels below the spine centre, and
       balanced every group to the request gate's group, whose registers span 400 µm.
     - high
     - A trunk of BUFx16f SLVT drivers from the corner pin with a double-width, double-spacing rule on
       M6 and M7, an H-tree along the spine to a tap per column, each tap driving the slice pins and
       the column's registers and gates, gates whose registers span more than 150 µm copied per column,
       and every group balanced to the latest slice pin (trials tree-15a to 15h).
     - tests/flat at SS and FF in both modes, and the clock slew at TT at every register clock pin.
     - met: flat insertion 524.2 ps at SS and 370.0 ps at FF, skew 99.7 ps and 69.5 ps in both modes,
       and the clock slew at TT passes sign-off (top-20, whose ECO stage routes the trunk again; top-19
       had 501.4 ps and 94.4 ps). Top-18 had reached 106.4 ps at SS, because two pool gates came out of
       the routed tree at 394.8 and 395.6 ps, and the ECO stage gives each of them one delay buffer.
       The slice's own skew of 49.2 ps stays over its 30 ps share
   * - C3
     - Static drop at the top 3.17% and 3.27% in sign-off and 5.85% and 6.76% in tests/ir, with each
       slice's current where it draws it, against the top's share of 2.5% (top-14).
     - high
     - M7 pairs over every slice strap pair, an M8 and M9 mesh of VDD and VSS pairs (M8 pairs at most
       6.25 µm apart, M9 pairs 12.5 µm), 16 µm pads of both rails over each slice's SRAM band, and the
       M6 and M8 pitches fitted to the core height (064b183 to 1dcb621). ``tests/ir`` reads the supply
       from the typical corner and the share from the limits (962d130).
     - Sign-off's ir check and tests/ir.
     - met: ``tests/ir`` 0.91% on both rails and sign-off's ir check passes (top-15)
   * - C4
     - Flat setup -141.1 ps into u_slice7/dec_state[15] (top-14): a top NOR2x1 drove 42.6 fF with
       674.5 ps of slew into a slice pin. The slice's view has no slew axis and no limit on its input
       pins, so neither the top's repair nor its sign-off checked the slew there, and on top-14's global
       route 732 slice pins were over 320 ps.
     - high
     - The views are taken at 100 ps of input slew (10 ps for hold) and carry 100 ps as
       ``max_transition`` on every data input, which the top's repair and sign-off hold (4916f76,
       a60246f). Flat and hierarchical slack of every slice pin are compared in tests/flat (bd08845).
     - tests/flat, table ``hier/boundary_compare.txt`` of each mode and corner.
     - open: the views limit the outputs' slew too (805eb81) and the slice's port buffers stand at
       the pins (slice-23), so no slice pin is over 100 ps in top-18's sign-off. Top-19's ECO stage
       split the nets into slice 1's inputs with BUFx2 repeaters (up to 246.6 ps in its sign-off); the
       stage now leaves those nets out of electrical repair, and top-20 reads up to 117.5 ps there;
       flat setup is -23.0 ps and 6,537 of 8,148 slacks still differ by more than 5 ps, worst 29.8 ps
       (top-20)
   * - C5
     - Top setup -55.4 ps on 112 endpoints (top-14): ``fill_beat`` through the beat-0 accept term and
       four buffers across the spine into the select of the 64 ``window_next`` registers.
     - medium
     - The successor's bytes load unconditionally with the window, and slice 7's are zeroed under the
       pairing flag registered at the same edge, so ``fill_beat`` reaches no select (3acd49a).
     - Bench runs, tests/xprop, and the top's setup in sign-off.
     - fixed for ``fill_beat``; the beat gates' enables from the fill port (-11.0 ps at top-16's
       global route) come from staging registers since a737000; the top's setup is -21.3 ps on 51
       endpoints after the ECO stage (top-20; -16.3 ps in top-19, -34.6 ps in top-18), listed
   * - C6
     - Hold -6.4 ps at FF at the fill data ports and removal -13.2 to -17.1 ps in shift at the fabric
       reset synchronizer (top-14), a path of the scan bypass that the flow, which repaired ``func``
       only, never timed.
     - medium
     - A stage after global route repairs hold in ``shift`` (flow/shift.tcl), and hold repair keeps
       12 ps instead of 9.
     - Sign-off's slack check in both modes and tests/flat.
     - met: removal in shift, sign-off hold at FF (+2.3 ps) and flat hold (+2.3 ps at FF) after the
       ECO stage's hold repair (top-20; +8.9 ps flat in top-19, -6.5 ps and -5.3 ps in top-18)
   * - C7
     - Slew over 320 ps at 117 pins of the top (top-14), small inverters behind the window and write
       registers driving slice pins over 180 to 310 µm of M6.
     - medium
     - The slice pins' limit of C4 makes repair buffer those nets.
     - Sign-off's electrical check.
     - open: 27 pins over their limit at SS after the ECO stage, worst 402.8 ps, on nets that its
       route made longer after repair, and slice inputs up to 117.5 ps (top-20; 41 in top-19, 35 over
       320 ps, worst 387.3 ps, in top-18, 117 in top-14)
   * - C8
     - The timing ECO on the routed database stopped at RSZ-0074, and with extracted parasitics its
       detailed route rerouted every net.
     - medium
     - The stage copies the routed wires, routes every net globally so that repair has routes, reads
       the extraction back for the nets it keeps, repairs, legalizes only new and resized cells, puts the
       untouched nets' wires back and routes only the changed nets (aebdf14, ee81b59). The route takes
       two incremental rounds and then the router's repair rounds, also routes kept nets whose wires
       meet a pin above M1 off its access point or lie over a changed cell and the nets of a wide rule,
       and judges the router's markers of every round against the checker's reading before the stage
       and the router's first reading of the kept wires (60b72e4 to 19926cc).
     - ``make eco-LEVEL`` on the slice.
     - open: on the top the stage as committed (19926cc) completes its route and top-20's sign-off
       passes DRC and routing: 804 touched nets, 2,740 kept nets whose wires met a scan flop's M2 pin
       off its access point, 778 over changed cells and the ten trunk nets routed again, 7 router
       markers left, all from the router's reading of one kept net, which got its own wires back.
       Setup after the route is 31 ps below the estimate after repair (-21.3 ps), and the stage has no
       repair after its route. On the late change's slice its route still ends with 46 to 75 new
       markers (slice-23-late, padded placement)
   * - C9
     - Finding F6, open since the protocol model: a replaced carry table entry leaves its resident line
       with marks from the old carry and mark-valid set once the carry changes.
     - medium
     - One untracked flag per slot, set by the replacing update, and fetches of an untracked slot
       read its marks as cleared (553c602, 40fbaf0; row F6).
     - Directed case in the bench run carry.
     - met: the F6 case of the run carry passes (sign-off bench at 8298e0b on top-15's build)
   * - C10
     - The specification held the fill port while the re-predecode queue had fewer free entries than
       lines ahead of their update and gave one line every 2.5 cycles, while the RTL holds the carry
       select stage only when the queue is full and measures 2.000.
     - medium
     - The specification and row F8 describe what the RTL does (23f26b3). Reading it found a hang,
       fixed in edc6f65: a fill to the queue head's slot accepted just before the store path closed
       the fill port made the head wait for it while the queue filled.
     - Bench run admission: every line changes its successor's carry at the full rate.
     - specification follows the RTL (23f26b3, 80c6b58); the run admission passes, with every
       queued re-predecode done (56 and 52), at 8.446 and 8.071 cycles per line, about 6.5 cycles of fill
       port per re-predecode against the plan's two, which is open
   * - C11
     - ``PREFIX_BYTES`` 2 and 3 were synthesized but never simulated.
     - low
     - ``make sim`` also runs every bench run at 2 and 3.
     - ``make sim``.
     - met: ``tb/run.sh`` passed its 36 runs, twelve at each of 4, 3 and 2, on the RTL of 122ea15
       and the bench of c3fcc88 (Randers-L1I verification checks, section Results on the RTL)
   * - C12
     - Pass control stored 17 ``act_cross`` bits that are constant by construction, and the RTL
       comparison passed only through synthesis's reading of them. The four-state check never looked
       at the ready outputs in reset or at the first core_clk edge.
     - low
     - The bits are rebuilt from their constant sources (37ad7c5), and tests/xprop checks
       ``fill_ready``, ``inv_ready``, ``fetch_req_ready`` and ``fetch_rsp_valid`` at every edge in reset
       (6fa9601). ``ahb_hreadyout`` and ``ahb_hresp`` reset synchronously and are unknown until the
       first fabric_clk edge in reset, which is listed, not fixed.
     - Bench runs, tests/xprop, sign-off's RTL comparison.
     - met for the bits and the four ready outputs (bench and RTL comparison in the top-19 sign-off,
       ``tests/xprop`` at a737000); the AHB outputs in reset are open

Late change: two-byte prefix
============================

The late change (Randers-L1I interface specification, section Late change: two-byte prefix) gets the
same review. We worked these cases through the section by hand, and each came out as the section says.
The first four were also run through the patched slice's decode stage alone, the line-end cases as the
stop in slice 7 and the carried pass at byte 0. The bench now covers the change with patches 0003 and
0004 in ``eco/`` (the late-prefix cases of bench run decode, ``eco/README.rst``).

* ``D5`` at slice position 7 (byte 15) with its payload in the next slice, finished by slice 1 in pass 1.
* Four prefixes and then the pair at slice position 7, nine deciding bytes, exactly the window.
* Twelve ``2E`` and then ``D5 00 90``, where pass 3 takes the pair after its four prefixes (15 bytes),
  and thirteen, which is invalid.
* ``D5`` at byte 63 and ``D5 80`` at bytes 62 and 63, each with and without the paired successor. The
  continuation in phase 5 or 6 gives the same first start of the next line as the paired decode.
* A store that writes ``D5`` to byte 63 of a resident line. The line is decoded without successor, its
  slice 7 row is written with mark-valid clear, and the changed carry into the next line queues that
  line's re-predecode when the table holds its slot.

This first reading found one fault (row L1). It is not new with the late change, but the payload's M
and W add to it. A second review of the section worked byte sequences through it from the
requirements, the plan and the specification alone, recomputed every row of its examples and its
line-end table, and found four more faults (rows L2 to L5), all in the wording of the specification.
The patched model and RTL already gave the results that the corrected section states.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - L1
     - Line X ends with ``D5`` at byte 63 and its paired successor X+1 begins ``08 8B 45 08``, so X's
       last instruction is 5 bytes of class 0 and the carry into X+1 is 4. A store writes ``88`` to
       byte 0 of X+1. M is now 1, the instruction is map 1 ``8B`` with rel32 (7 bytes, class 1, branch
       1) and the first start of X+1 is 6. X+1 is written with mark-valid clear (D7), but X keeps
       class 0 and branch 0 at byte 63 with mark-valid set, and the table keeps carry 4 for X+1, so a
       later refill of X+1 that is not a sequential successor is resolved from 4 with mark-valid set.
       The frozen design keeps a stale carry in the same way when ``8B`` is at byte 63 and a store
       changes its ModRM ``C0`` at byte 0 of X+1 to ``80``.
     - medium
     - In the top, for the frozen design too: the table entry of X+1 keeps X's slot as its source when
       X was decoded with its paired successor and ends with an offset carry. A store to X+1 that takes
       that carry and writes a byte below it makes X untracked, is written with mark-valid clear, and
       marks the entry stale, so a later line of that address is written with mark-valid clear until
       X is resolved again (interface specification, section Special cases, Store into a carried
       instruction).
     - Bench run ``carried_store`` (this case, W changed instead of M, the mode 1 form ``0F 84`` to
       ``0F 05`` and the frozen ``8B C0`` case), also inside run ``carry``, and the late-prefix store
       case of patch 0006
     - met (bench at 38637aa)
   * - L2
     - Line A in mode 2 ends with ``66 D5`` at bytes 62 and 63 without a paired successor, so A+1's table
       entry holds phase 5 with ``opsize`` = 1. A+1 is filled later in mode 1 and begins ``08 05 34 12``.
       The table is searched by address alone, and the section did not say in which mode a carried phase
       is decoded. Read as "W = 1 gives operand size 64 whatever the prefixes", the first start of A+1 is
       6. Read with section Sizes, it is 4.
     - medium
     - The section states that a carried phase 5 or 6 is decoded in the mode of the line it enters,
       where W acts as REX.W does, so not at all outside 64-bit mode, with this case as its example.
     - Directed case in the late-prefix cases of bench run decode (patch 0005), in modes 1 and 0.
     - met: first start 4 in mode 1 and 6 in mode 0 (run late_prefix_end, case 1, on the patched RTL)
   * - L3
     - Mode 2, ``PREFIX_BYTES`` = 4, no paired successor: ``90`` at bytes 0 to 48, ``2E`` at 49 to 62 and
       ``D5`` at 63. The origin at 49 has consumed 15 bytes when it reaches byte 64. The late section made
       it a crossing continuation with slices 6 and 7 written with mark-valid clear, and section Passes
       made it invalid, without saying which of the two rules comes first.
     - low
     - Section Passes states that the count rule comes first, and the late section gives this case:
       length 15, class 3, valid rows and a carry out of offset 0, with or without the successor.
     - Directed case in bench run decode (patch 0005).
     - met: length 15 and class 3 at byte 49, every row valid, carry 0, with and without the successor
       (run late_prefix_end, case 2)
   * - L4
     - In the line-end table's column "X+1 comes later", the closing sentence gave start bits at bytes 0
       to 63 of X, but slice 7's mark row is written with mark-valid clear and so reads as zero.
     - low
     - The sentence now separates the resolver's start bits from the stored row, and gives the bytes of
       X before the pair. The first correction said that the row reads as zero, and the directed case
       failed on it: slice 7 reads ``11111111`` (``01111111`` for ``D5 80``) with mark-valid 0, since a
       line write with mark-valid 0 writes the marks as decoded in the frozen design too, while predecode
       is enabled. Section Line storage now says so, and marks under mark-valid 0 must not be used.
     - Directed case in bench run decode (patch 0005): a fetch of X without successor.
     - met: the corrected case passes in bench run decode of ``l1i_slice_eco``'s sign-off at 02c923a
       (997 late-prefix lines); before it, run late_prefix_end failed 4 checks against the first
       correction's zero row
   * - L5
     - ``PREFIX_BYTES`` = 2, ``66 66 66 66`` at bytes 59 to 62 and ``D5`` at 63, with a paired successor
       that begins ``08 8B 45 08``. The origin at 59 takes the pair in pass 2, where the section said
       that slice 7 finishes the pair in pass 1.
     - low
     - The section says that slice 7 finishes the pair in the pass that reaches ``D5``. Lengths and
       starts were right, so nothing else changes.
     - None needed: the wording only. The late-prefix cases already run at ``PREFIX_BYTES`` 2.
     - fixed in the specification

Stores, re-predecodes and the queue
===================================

Four faults were found in the RTL after the closure: a hang between a store in the sequencer and a
line held for queue space, slot fields kept by a fill with predecode disabled, stores that searched the
table before taking the carry of the line resolved just before them, and row L1. The RTL was mended for
each (bench runs ``store_queue_full``, ``predecode_off_fill``, ``store_successor`` and
``carried_store``), and random refills with stores found a second hang, in which a queue head waited
for an earlier re-predecode of its own slot that was the held line. The rules that the mends added to
the specification (sections Special cases, Carry table and Store invalidation port) were then reviewed
from the requirements, the plan and the specification alone, with byte sequences and cycle orders
worked by hand. That review found the seven faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - test or run
     - state
   * - S1
     - Lines A, B and C filled back to back as paired successors, A ending in ``D5`` and B beginning
       ``08 8B 45 08``. A store of ``04 05 90`` to bytes 1, 3 and 4 of B is found by the store rule,
       but B's carry out, computed from the stale carry 4, is written into C's entry as trusted, and C
       is re-predecoded with starts at 1, 4 and 10 onward and mark-valid set, where its true first
       start is still 0. Store before the first start leaked in the same way.
     - high
     - A line that does not trust its carry in writes its carry out as stale, a sequential successor
       does not trust it either, and a change of the stale bit queues a resident successor (section
       Resolver and carry).
     - Bench case appended to run ``carried_store``
     - met (bench at 7579b24)
   * - S2
     - Mode 1, X ends with ``66 66`` and its paired successor begins ``66 66 66 90``. The carry out of X
       is a continuation with next byte 2 that used bytes of X+1, but only offset carries were paired,
       so a store of ``90`` to byte 0 of X+1 left a later refill of X+1 with first start 4 and
       mark-valid set.
     - high
     - A continuation carry out whose next byte is above 0 is paired too, and the store rule is bounded
       by its next byte.
     - Bench case appended to run ``carried_store``
     - met (bench at 7579b24)
   * - S3
     - With predecode disabled, a store writes ``B0`` to byte 63 of X. No carry is written, so the
       resident X+1 keeps marks from the old carry with mark-valid set, and enabling predecode again
       corrects nothing.
     - medium
     - Every line write with predecode disabled (fill, store or re-predecode) marks the entry for its
       address plus one stale and makes that entry's slot untracked, unless the slot is its own. The
       line still takes its carry by the usual rules, continuation passes included, and passes its true
       carry out to a sequential successor (interface specification, section Special cases, Predecode
       disabled).
     - Bench runs ``predecode_off_store`` and ``predecode_off_carry``, also inside run ``carry``
     - met (bench at 4cf6ffa)
   * - S4
     - A store under a stream of fills in which every line queues a re-predecode: queued re-predecodes
       went first whenever the sequencer was idle, and the fill port opened between jobs, so the store
       could wait for as long as the L2 kept sending.
     - medium
     - A store that can start holds the fill port closed and goes before a queue head once it has room,
       so its wait ends when the lines ahead and their re-predecodes have drained.
     - Bench case appended to run ``store_queue_full``
     - met (bench at 7579b24)
   * - S5
     - The store's room count holds only if no line enters between the count and the load. The
       specification did not say that the fill port stays closed there, and read literally it let two
       fills in behind the count, which hangs the unit as in the first fault.
     - medium
     - Section Store invalidation port states the closed fill port, the empty resolver before the
       mark-valid clear and the bound of the wait, and section Fill port lists the case.
     - Wording, with row S4's case
     - fixed in the specification
   * - S6
     - The queue rules said that a second re-predecode of a slot runs after the first has been written,
       while the new start rule lets it read while the first is still in flight.
     - low
     - The second now resolves after the first, which is what both rules give.
     - None needed: the wording only
     - fixed in the specification
   * - S7
     - A flush in the cycle of a store into a carried instruction, and "until X is written again" against
       a re-predecode that leaves the untracked flag set, had no stated outcome.
     - low
     - The meeting case says that the line before still becomes untracked, and the rule refers to the
       untracked flag's own clearing rules.
     - None needed: the wording only
     - fixed in the specification
