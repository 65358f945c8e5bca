===================================
Randers-L1I interface specification
===================================

Randers-L1I stores the instruction bytes of 512 cache lines of 64 bytes and four predecode marks for
every byte. The L2 writes whole lines through the fill port, the load-store unit patches bytes of a
resident line through the store invalidation port, and the fetch unit reads 32 bytes and their marks
through the fetch port. The tag side owns the mapping of line addresses to slots, so every request names
its slot. Software reaches control, status and event counters through an AHB-Lite slave. This document
gives everything that can be seen at the ports of ``l1i_top`` and ``l1i_slice`` and in the registers.
Sizes, pipelines and the floorplan are in the Randers-L1I design plan.

Conventions
===========

A transfer on a valid/ready port takes place at a rising edge of ``core_clk`` at which both valid and
ready are high. We number cycles from the cycle in which a transfer is presented, so a request accepted
in cycle 0 is registered at edge 1. Byte *i* of a bus is at bits ``[8i+7:8i]``. Hexadecimal values are
written without a prefix in instruction examples (``0F 84``) and with ``0x`` elsewhere. Every output
of both levels is driven from a register.

Line storage
============

A slot ``slot[8:0]`` selects bank ``slot[0]`` and row ``slot[8:1]``. Slice *k* holds bytes 8k to 8k+7
of every line in one data row (64 bits, byte *i* of the slice at ``[8i+7:8i]``) and one mark row of
34 bits:

.. list-table:: Mark row
   :header-rows: 1
   :widths: 20 80

   * - bits
     - content
   * - ``4i``
     - start: an instruction begins at byte *i* of the slice
   * - ``4i+2:4i+1``
     - class of the instruction that begins at byte *i* (section Class and branch)
   * - ``4i+3``
     - branch flag of that instruction
   * - 32
     - mark-valid
   * - 33
     - parity, set so that the XOR of all 34 bits is 0

Class and branch are written at every byte as decoded there and mean something only where start is
set. Mark-valid says that the marks were computed from the bytes now in the data row with a carry that
the unit trusted. A mark-valid clear writes the whole mark row as zero and leaves the data row alone.
A line write can also write mark-valid 0 (section Special cases). With predecode enabled it then
writes the marks as the decoders found them, and marks under a mark-valid of 0 must not be used.
A fetch also returns the mark rows of a line as cleared while the carry table no longer tracks it
(section Carry table, Untracked lines).
A line write writes the data and mark rows of one bank in all eight slices at the same edge, so a read
never sees new data with old marks. A line write is done in all eight slices or in none.

Fill port
=========

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``fill_valid``
     - in
     - 1
     - a beat is presented
   * - ``fill_ready``
     - out
     - 1
     - registered
   * - ``fill_beat``
     - in
     - 1
     - 0 for bytes 0 to 31, 1 for bytes 32 to 63
   * - ``fill_data``
     - in
     - 256
     - byte *i* of the beat at ``[8i+7:8i]``
   * - ``fill_slot``
     - in
     - 9
     - slot written
   * - ``fill_line_addr``
     - in
     - 46
     - physical address bits 51 to 6 of the line
   * - ``fill_mode``
     - in
     - 2
     - code mode: 0 for 16-bit, 1 for 32-bit, 2 for 64-bit, 3 decoded as 64-bit

A line is sent as beat 0 and then beat 1, with the same slot, address and mode, and no beat of another
line between them. The beats may come back to back or with gaps. The unit sustains one line every two
cycles on realistic code. Extra decode passes use the decode cycles that fills leave free, so the fill
port goes on accepting lines while a line ahead takes them. Lines are predecoded and written in the
order in which they were accepted.

When the beat accepted right after beat 1 of line L (at the next edge) is beat 0 of line L+1 (line
address plus one, modulo 2\ :sup:`46`) in the same mode, that beat's bytes 0 to 7 complete the window of
slice 7 of L. We call L+1 the paired successor. Modes are compared by their codes, so 2 and 3 differ.
Otherwise slice 7 of L decodes without next bytes.

``fill_ready`` is low in these cases:

* while the core domain is in reset and in the first two cycles after it (section Resets),
* while every in-flight entry is taken (eight lines, counting stores and re-predecodes),
* from the edge after every place of the re-predecode queue has been taken (section Carry table),
* in the cycles in which a store or a queued re-predecode takes the line slot of the pipeline, and
  while a store that can start waits for it (section Store invalidation port).

``fill_ready`` can fall between beat 0 and beat 1 of a line.

Length decoding
===============

Every byte position of a line is decoded as if an instruction started there. The unit implements the
subset of the x86 encoding given in this section, and the reference model must follow it exactly,
including the limits of section Passes.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 18 18 20

   * - mode
     - operand size
     - address size
     - with ``66``
     - with ``67``
     - with REX.W
   * - 0 (16-bit)
     - 16
     - 16
     - operand 32
     - address 32
     - not a prefix
   * - 1 (32-bit)
     - 32
     - 32
     - operand 16
     - address 16
     - not a prefix
   * - 2, 3 (64-bit)
     - 32
     - 64
     - operand 16 unless REX.W
     - address 32
     - operand 64

Several ``66`` or ``67`` bytes have the effect of one.

Prefixes and opcode maps
------------------------

The prefix bytes are ``26 2E 36 3E 64 65 66 67 F0 F2 F3`` in every mode, and ``40`` to ``4F`` (REX) in
64-bit mode. In 16-bit and 32-bit mode ``40`` to ``4F`` are one-byte opcodes. A REX counts only when it
is the last prefix before the opcode, so a legacy prefix after a REX cancels its W. When several REX
bytes come in a row, the last one counts.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - map
     - opcode bytes
     - class
   * - 0
     - one byte
     - 0
   * - 1
     - ``0F`` xx
     - 1
   * - 2
     - ``0F 38`` xx
     - 2
   * - 3
     - ``0F 3A`` xx
     - 2

VEX and EVEX are not recognized, and ``C4``, ``C5`` and ``62`` decode as their map 0 forms in every mode.
The frozen design does not recognize the two-byte late prefix either and decodes ``D5`` as its map 0
form in every mode. With the late change, ``D5`` in 64-bit mode begins that prefix (section Late change:
two-byte prefix).

ModRM
-----

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - map
     - opcodes followed by a ModRM byte
   * - 0
     - ``00-03 08-0B 10-13 18-1B 20-23 28-2B 30-33 38-3B 62 63 69 6B 80-8F C0 C1 C4-C7 D0-D3 D8-DF
       F6 F7 FE FF``
   * - 1
     - every opcode except ``04-0B 0C 0E 30-37 39 3B 3C-3F 77 80-8F A0-A2 A8-AA C8-CF``
       (``38`` and ``3A`` are the escapes to maps 2 and 3)
   * - 2, 3
     - every opcode

.. list-table:: SIB and displacement
   :header-rows: 1
   :widths: 18 12 22 48

   * - address size
     - mod
     - rm
     - SIB and displacement bytes
   * - 16
     - 00
     - 110
     - no SIB, 2
   * - 16
     - 00
     - other
     - no SIB, 0
   * - 16
     - 01
     - any
     - no SIB, 1
   * - 16
     - 10
     - any
     - no SIB, 2
   * - any
     - 11
     - any
     - no SIB, 0
   * - 32, 64
     - 00
     - 100
     - SIB, then 4 if SIB.base is 101, else 0
   * - 32, 64
     - 00
     - 101
     - no SIB, 4
   * - 32, 64
     - 00
     - other
     - no SIB, 0
   * - 32, 64
     - 01
     - 100 or other
     - SIB when rm is 100, then 1
   * - 32, 64
     - 10
     - 100 or other
     - SIB when rm is 100, then 4

Immediates
----------

The code is the value of the ``imm`` field of the decoder state (section Passes).

.. list-table::
   :header-rows: 1
   :widths: 16 6 22 38 18

   * - kind
     - code
     - bytes
     - map 0 opcodes
     - map 1 opcodes
   * - none
     - 0
     - 0
     - all others
     - all others, map 2
   * - imm8
     - 1
     - 1
     - ``04 0C 14 1C 24 2C 34 3C 6A 6B 70-7F 80 82 83 A8 B0-B7 C0 C1 C6 CD D4 D5 E0-E7 EB``
     - ``70-73 A4 AC BA C2 C4 C5 C6``, every map 3 opcode
   * - imm16
     - 2
     - 2
     - ``C2 CA``
     -
   * - immz
     - 3
     - 2 at operand size 16, else 4
     - ``05 0D 15 1D 25 2D 35 3D 68 69 81 A9 C7``
     -
   * - immv
     - 4
     - 8 with REX.W in 64-bit mode, else as immz
     - ``B8-BF``
     -
   * - imm16+imm8
     - 5
     - 3
     - ``C8``
     -
   * - moffs
     - 6
     - address size in bytes (2, 4 or 8)
     - ``A0-A3``
     -
   * - far
     - 7
     - immz + 2
     - ``9A EA``
     -
   * - rel
     - 8
     - 4 in 64-bit mode whatever the prefixes, else as immz
     - ``E8 E9``
     - ``80-8F``
   * - group 3 imm8
     - 9
     - 1 when ModRM.reg is 0 or 1, else 0
     - ``F6``
     -
   * - group 3 immz
     - 10
     - immz when ModRM.reg is 0 or 1, else 0
     - ``F7``
     -

Class and branch
----------------

The length is the sum of the prefixes, opcode bytes, ModRM, SIB, displacement and immediate. The class is
that of the opcode map (table above). An instruction is invalid when its length would exceed 15, when
15 bytes are consumed before the prefixes and opcode are complete, or when it is still unfinished after
the last pass (section Passes). An invalid instruction has length 15, class 3 and branch 0.

.. list-table:: Branch flag
   :header-rows: 1
   :widths: 15 85

   * - map
     - opcodes with the branch flag set
   * - 0
     - ``70-7F 9A C2 C3 CA CB CC CD CE CF E0-E3 E8 E9 EA EB``, and ``FF`` when ModRM.reg is 2 to 5
   * - 1
     - ``05 07 34 35 80-8F``
   * - 2, 3
     - none

.. list-table:: Examples
   :header-rows: 1
   :widths: 42 8 8 7 7 28

   * - bytes
     - mode
     - length
     - class
     - branch
     - note
   * - ``48 8B 45 08``
     - 64
     - 4
     - 0
     - 0
     - REX.W, ModRM mod 01, disp8
   * - ``0F 84 10 00 00 00``
     - 32
     - 6
     - 1
     - 1
     - rel at operand size 32
   * - ``66 0F 84 10 00``
     - 32
     - 5
     - 1
     - 1
     - rel at operand size 16
   * - ``FF 15 00 10 00 00``
     - 64
     - 6
     - 0
     - 1
     - mod 00 rm 101, reg 2
   * - ``F7 C0 01 00 00 00``
     - 32
     - 6
     - 0
     - 0
     - group 3 with reg 0 takes immz
   * - ``F7 D8``
     - 32
     - 2
     - 0
     - 0
     - group 3 with reg 3 takes none
   * - ``66 2E 2E 2E 2E B8 34 12``
     - 32
     - 8
     - 0
     - 0
     - immv at operand size 16
   * - ``66 66 66 66 66 66 2E 0F 1F 84 00 00 00 00 00``
     - 32
     - 15
     - 1
     - 0
     - SIB and disp32
   * - ``C4 E2 79 18``
     - 64
     - 2
     - 0
     - 0
     - decoded as map 0 ``C4`` with ModRM ``E2`` (mod 11)

Passes
======

Each slice decodes its eight positions from a 16-byte window: its own eight bytes (window bytes 0 to 7)
and the next eight (window bytes 8 to 15). The next eight are the next slice's bytes, and for slice 7 the
paired successor's bytes 0 to 7 when there is one. Position *j* sees window bytes *j* to 15, or *j* to 7
in slice 7 without a paired successor.

Deciding bytes are the prefixes, the opcode bytes, the ModRM and the SIB. Once they are known the
length is known, so displacement and immediate bytes need not be in the window. One pass of a decoder
consumes at most ``PREFIX_BYTES`` prefix bytes (a package parameter, 2 to 4, default 4). A position stops
unfinished when it has consumed ``PREFIX_BYTES`` prefixes in this pass and the next byte is another
prefix, or when its next deciding byte lies past the last byte of its window. It then returns the window
index of the next byte to decode, the number of bytes consumed in this pass, and the decoder state at
that byte. A stop is allowed after any byte.

.. list-table:: Decoder state (``l1i_pkg::dec_state_t``, 19 bits, first field at the top)
   :header-rows: 1
   :widths: 16 8 10 66

   * - field
     - bits
     - position
     - meaning
   * - ``phase``
     - 3
     - 18:16
     - 0 prefix or opcode next, 1 after ``0F``, 2 after ``0F 38`` or ``0F 3A``, 3 ModRM next,
       4 SIB next. Codes 5 to 7 are not used.
   * - ``opsize``
     - 1
     - 15
     - ``66`` seen
   * - ``adsize``
     - 1
     - 14
     - ``67`` seen
   * - ``rex_w``
     - 1
     - 13
     - REX.W in effect
   * - ``map``
     - 2
     - 12:11
     - opcode map
   * - ``imm``
     - 4
     - 10:7
     - immediate kind of the opcode in phases 3 and 4 (codes in section Immediates)
   * - ``grp5``
     - 1
     - 6
     - opcode ``FF``, so the branch flag depends on ModRM.reg
   * - ``branch``
     - 1
     - 5
     - branch flag of the opcode in phases 3 and 4
   * - ``disp``
     - 3
     - 4:2
     - phase 4: displacement bytes from the ModRM (0, 1 or 4)
   * - ``sib_base_chk``
     - 1
     - 1
     - phase 4: mod was 00, so SIB.base 101 adds 4
   * - ``imm_grp3_on``
     - 1
     - 0
     - phase 4: the group 3 immediate applies (ModRM.reg 0 or 1)

The mode comes with the line and is not part of the state. The top keeps, for every origin position, the
bytes consumed so far.

Pass 1 decodes all 64 positions from phase 0 with no prefix seen. One pass decides at most
``PREFIX_BYTES`` + 5 bytes (its prefixes, up to three opcode bytes, ModRM and SIB), at most 9, and
from each of its positions a window holds at least 9 bytes or every byte up to the line end. Inside the
line a position therefore stops only after exactly ``PREFIX_BYTES`` prefixes, and otherwise only at byte 64 or beyond.
An origin *p* still unfinished in pass *k* is decoded at byte *p* + (*k* − 1) × ``PREFIX_BYTES`` and has
consumed (*k* − 1) × ``PREFIX_BYTES`` bytes. The request of pass *k* + 1 at byte *q* is the result of pass
*k* at byte *q* − ``PREFIX_BYTES``, a fixed shift, so no two origins ever need the same byte in one pass.

* An origin whose consumed count reaches 15 without finishing finishes as invalid.
* An origin whose next byte is 64 or more is crossing, unless the rule above has finished it. It stays
  unfinished in this line.
* At most ``MAX_PASSES`` = 8 passes are run. A position still unfinished then finishes as invalid.
* A continuation carried in from the previous line is decoded in passes of its own (section Resolver
  and carry).

For example, with ``PREFIX_BYTES`` = 4 the bytes ``66 2E 2E 2E 2E B8 34 12`` at byte 0 in 32-bit mode
stop after ``66 2E 2E 2E`` with next byte 4, 4 bytes used and the state ``opsize`` = 1. Pass 2 decodes
``2E B8`` at byte 4 with that state and returns a remaining length of 4, so the instruction is 8 bytes
long.

Resolver and carry
==================

After the last pass every position is finished (a length of 1 to 15, a class and a branch flag) or
crossing (a state, a next byte 0 to 14 in the next line, and a consumed count). For each entry offset
*e* from 0 to 15 the resolver walks *e*, *e* + len(*e*), and so on while below 64, and sets those start
bits. The walk gives the carry out of the line:

* an offset carry, equal to the last start plus its length minus 64 (0 to 14, and 0 when the chain ends
  exactly at byte 64), or
* a continuation carry, when the chain reaches a crossing position. It holds the next byte in the next
  line, the state, and the bytes consumed from the origin.

The carry into the line selects one of the 16 results. Every line, whether fill, store or re-predecode,
takes it by the first rule that applies:

#. A line that is the sequential successor (same mode code, so 2 and 3 differ, and line address plus
   one modulo 2\ :sup:`46`) of the line resolved just before it in the pipeline takes that line's carry
   out. That line is kept through a flush, and a line written with predecode disabled counts as one.
   Only a core reset clears it.
#. Otherwise the carry table is searched by line address, and a hit gives its carry.
#. On a miss, a store takes the first start in bytes 0 to 14 of the old marks when the old mark rows of
   slices 0 and 1 were both valid and hold such a start. Every other miss gives offset 0.

A store therefore uses its old marks only when the table no longer knows the line. The table's carry is
newer, because the old marks may have been written before the carry into the line changed.

A line does not trust its carry when it is a store that section Special cases writes with mark-valid
clear (Store before the first start, Store into a carried instruction), when it takes a stale table
entry by rule 2, or when it takes by rule 1 the carry out of a line that did not trust its own. Such a
line is written with mark-valid clear in all eight slices, and its carry out is stale: the table takes
it with the stale bit set, and a sequential successor does not trust it either.

A carry in of kind continuation adds passes after pass 1, which decode only the carried state from the
carried byte on, under the rules of section Passes. They return the
remaining length *r* of the carried instruction. The total length of that instruction is the carried
count plus *r*, capped at 15, so the line's first start is next + min(*r*, 15 − count). The result lies
in 0 to 14, and entry offset 15 never occurs.

The carry in the package (``l1i_pkg::carry_t``, 28 bits) holds ``cont`` (1 for a continuation),
``offset`` (the first start for an offset carry, the next byte for a continuation), ``count`` (bytes
consumed from the origin) and ``state``.

For example, line X ends with ``48 8B`` at bytes 62 and 63 and line X+1 begins with ``45 08``. If X+1
is the paired successor, slice 7 finishes byte 62 with length 4, and the carry out is the offset 2. If
X+1 comes later, byte 62 is crossing with next byte 0, state phase 3 with ``rex_w`` = 1, and count 2.
X+1 then decodes ``45 08`` from that state, finds *r* = 2, and starts at byte 2. Likewise, a line that
ends with opcode ``81`` at byte 63, followed by ``C0 01 00 00 00``, gives a continuation in phase 3 with
the immz kind, and the next line's first start is 5 in 32-bit mode.

Late change: two-byte prefix
============================

This section is a late change to the length decoding, made as an ECO in the slice's length decoders
after the RTL freeze. The frozen design does not implement it. Where the section differs from sections
Prefixes and opcode maps and Passes, it applies to the changed design only. Nothing else in this
specification changes, and the slice and top ports stay as they are.

Encoding
--------

In 64-bit mode (modes 2 and 3) the byte ``D5`` begins a two-byte prefix, the late prefix. Its second
byte, the payload, follows directly, and the byte after the payload is the opcode. Two payload bits
matter for the length:

.. list-table:: Payload byte
   :header-rows: 1
   :widths: 15 10 75

   * - bits
     - name
     - meaning
   * - 7
     - M
     - opcode map of the opcode byte: 0 for map 0, 1 for map 1
   * - 3
     - W
     - REX.W
   * - 6:4, 2:0
     -
     - register extensions, no effect on the length

The opcode is then decoded as a map 0 or map 1 opcode of section Length decoding, with W in place of
REX.W: its ModRM, SIB and displacement, its immediate, its class (0 or 1) and its branch flag. The
length counts ``D5``, the payload and everything after it. M takes the place of the ``0F`` escape, so
an instruction with the late prefix never reaches maps 2 and 3.

In 16-bit and 32-bit mode ``D5`` keeps its old meaning, a map 0 opcode with an imm8, so ``D5 0A`` is 2
bytes long there.

Other prefixes
--------------

The late prefix is always the last prefix of an instruction.

* Legacy prefixes can come before it and keep their effect. ``66`` gives operand size 16 when W is 0,
  and in 64-bit mode W = 1 gives operand size 64 whatever the prefixes, as REX.W does. ``67`` gives
  address size 32.
* A REX before it is taken as a prefix but has no effect, because W replaces REX.W. This holds with or
  without legacy prefixes between the REX and ``D5``.
* No prefix and no escape is recognized after the payload. The byte after the payload is the opcode
  whatever its value. ``D5 00 66`` is map 0 opcode ``66`` (no ModRM, no immediate), ``D5 00 0F`` is map 0
  opcode ``0F`` (no ModRM, no immediate) and ``D5 80 0F`` is map 1 opcode ``0F`` (with ModRM). With
  M = 1, ``38`` and ``3A`` are map 1 opcodes with a ModRM and no immediate, not the escapes to maps 2
  and 3.

A prefix, ``0F``, ``38`` or ``3A`` after the payload is not a legal instruction, and the core's
decoder faults on it. The unit still gives these forms a length, so that the marks around them are
defined.

Passes and windows
------------------

The pair does not count against ``PREFIX_BYTES``. It is decided together with its opcode, the way
``0F 38`` is, and ``D5`` is not a prefix for the stop rule of section Passes. Inside the line a
position therefore never stops in front of ``D5`` or between ``D5`` and its payload. A pass that has
consumed ``PREFIX_BYTES`` prefixes and finds ``D5`` next takes the pair, the opcode, the ModRM and the
SIB in the same pass. That is at most ``PREFIX_BYTES`` + 5 deciding bytes, the bound of section
Passes, so a window with next bytes always holds the whole pair, including a ``D5`` at slice position 7
whose payload is window byte 8. The requests of the next pass stay a fixed shift of ``PREFIX_BYTES``.

This is needed because a stop inside the line passes on only phase 0 with ``opsize``, ``adsize`` and
``rex_w``. A stop between the bytes of the pair, or after it, would lose the map and W.

Only the end of a window without next bytes separates the pair, which happens in slice 7 without a
paired successor. A position whose ``D5`` is byte 63 stops at byte 64 in phase 5, and a position whose
payload is byte 63 stops at byte 64 in phase 6. Such a position is crossing like any other, with next
byte 0 in the next line and a count of the bytes consumed up to byte 64. Its continuation carry holds
the state, and the carried pass of the next line decodes from byte 0 (section Resolver and carry). The
mark rows are written as for every unfinished last instruction (section Special cases). The count rule
of section Passes comes first, so a position that has consumed 15 bytes when it reaches byte 64
finishes as invalid and does not cross. For example, with ``PREFIX_BYTES`` = 4, a line in mode 2 that
holds ``90`` at bytes 0 to 48, ``2E`` at bytes 49 to 62 and ``D5`` at byte 63 and is entered at offset 0
has its origin at byte 49 finish in pass 4 with length 15 and class 3, with or without a paired
successor. Every mark row of the line is then written valid, and the carry out of the line is offset 0. With a paired successor, slice 7 sees bytes 64
to 71 and finishes the pair in the pass that reaches ``D5``.

Decoder state
-------------

The change uses phase codes 5 and 6 of ``dec_state_t``. Code 7 stays unused. ``STATE_W`` stays 19.

.. list-table:: Phases of the late prefix
   :header-rows: 1
   :widths: 10 30 60

   * - phase
     - next byte
     - fields
   * - 5
     - payload
     - ``opsize`` and ``adsize`` from the legacy prefixes before ``D5``, every other field 0
   * - 6
     - opcode after the payload
     - ``opsize``, ``adsize``, ``rex_w`` = W, ``map`` = M, every other field 0
   * - 3, 4
     - ModRM, SIB
     - as for the other maps, with ``rex_w`` = W and ``map`` = M

Only a stop at byte 64 yields these phases, so the top carries them into byte 0 of a line and nowhere
else. A slice therefore decodes them at its position 0 only, and a request in phase 5 or 6 at positions
1 to 7 gives an unspecified result. In phase 5 the slice takes W and M from its byte 0 and ignores
``rex_w`` and ``map`` of the state.

The carry table is searched by line address alone, so such a carry can enter a line of another mode.
The carried phase is decoded all the same. Byte 0 is the payload in phase 5 and the opcode in phase 6,
and M selects the map. W acts as REX.W does in the mode of the line being decoded, which outside
64-bit mode is not at all. For example, line A in mode 2 ends with ``66 D5`` at bytes 62 and 63 and has
no paired successor, so A+1's entry holds phase 5 with ``opsize`` = 1. When A+1 is filled later in
mode 1 and begins ``08 05 34 12``, the payload ``08`` sets W, which mode 1 ignores, ``05`` takes a
2-byte immediate because ``66`` gives operand size 16, and the first start of A+1 is 4.

Examples
--------

In the table, mode 64 is mode 2 and the results are those of an origin at the first byte shown.

.. list-table:: Examples
   :header-rows: 1
   :widths: 38 8 8 7 7 32

   * - bytes
     - mode
     - length
     - class
     - branch
     - note
   * - ``D5 08 B8 88 77 66 55 44 33 22 11``
     - 64
     - 11
     - 0
     - 0
     - W = 1, immv of 8 bytes
   * - ``D5 00 B8 44 33 22 11``
     - 64
     - 7
     - 0
     - 0
     - W = 0, immv of 4 bytes
   * - ``48 D5 00 B8 44 33 22 11``
     - 64
     - 8
     - 0
     - 0
     - the REX before the prefix has no effect
   * - ``66 D5 00 B8 22 11``
     - 64
     - 6
     - 0
     - 0
     - ``66`` gives operand size 16
   * - ``66 D5 08 B8 88 77 66 55 44 33 22 11``
     - 64
     - 12
     - 0
     - 0
     - W overrides ``66``
   * - ``D5 80 AF C1``
     - 64
     - 4
     - 1
     - 0
     - M = 1, map 1 opcode ``AF``
   * - ``D5 81 B6 04 4B``
     - 64
     - 5
     - 1
     - 0
     - map 1 with SIB
   * - ``D5 01 FF D0``
     - 64
     - 4
     - 0
     - 1
     - ``FF`` with ModRM.reg 2
   * - ``D5 00 0F 0B``
     - 64
     - 3
     - 0
     - 0
     - ``0F`` is a map 0 opcode here, ``0B`` is not part of the instruction
   * - ``D5 80 38 C0``
     - 64
     - 4
     - 1
     - 0
     - ``38`` is a map 1 opcode with ModRM here
   * - ``D5 00 66 90``
     - 64
     - 3
     - 0
     - 0
     - ``66`` is the opcode here
   * - ``D5 D5 D5 0A``
     - 64
     - 4
     - 1
     - 0
     - payload ``D5`` (M = 1, W = 0), then map 1 opcode ``D5`` with ModRM
   * - ``66 67 F2 F3 D5 08 8B 84 24 00 01 00 00``
     - 64
     - 13
     - 0
     - 0
     - with ``PREFIX_BYTES`` = 4, one pass decides 9 bytes, the pair after four prefixes
   * - ``2E`` × 12, ``D5 00 90``
     - 64
     - 15
     - 0
     - 0
     - the pair counts toward the 15 bytes
   * - ``2E`` × 13, ``D5 00 90``
     - 64
     - 15
     - 3
     - 0
     - invalid, 16 bytes
   * - ``D5 0A``
     - 16, 32
     - 2
     - 0
     - 0
     - ``D5`` with imm8 outside 64-bit mode

The first example placed at a slice boundary shows the results at every position. A line in 64-bit mode
holds ``90`` at bytes 0 to 14, ``D5 08 B8 88 77 66 55 44 33 22 11`` at bytes 15 to 25 and ``90`` from
byte 26 on, and it is entered at offset 0. ``D5`` is slice 1's position 7 and its payload is slice 2's
byte 0 (window byte 8 of slice 1), so slice 1 finishes byte 15 in pass 1. The positions behind it are
decoded as if an instruction began there. Each cell gives length, class and branch.

.. list-table:: Every position around a slice boundary
   :header-rows: 1
   :widths: 10 10 20 10 50

   * - byte
     - value
     - result
     - start
     - decoded as
   * - 0 to 14
     - ``90``
     - 1, 0, 0
     - 1
     - ``NOP``
   * - 15
     - ``D5``
     - 11, 0, 0
     - 1
     - the late prefix with W = 1
   * - 16
     - ``08``
     - 6, 0, 0
     - 0
     - ``08 B8`` with disp32
   * - 17
     - ``B8``
     - 5, 0, 0
     - 0
     - immv of 4
   * - 18
     - ``88``
     - 3, 0, 0
     - 0
     - ModRM ``77``, disp8
   * - 19
     - ``77``
     - 2, 0, 1
     - 0
     - rel8 branch
   * - 20
     - ``66``
     - 2, 0, 0
     - 0
     - ``66 55``
   * - 21
     - ``55``
     - 1, 0, 0
     - 0
     -
   * - 22
     - ``44``
     - 3, 0, 0
     - 0
     - REX, ``33`` with ModRM ``22``
   * - 23
     - ``33``
     - 2, 0, 0
     - 0
     - ModRM ``22``
   * - 24
     - ``22``
     - 2, 0, 0
     - 0
     - ModRM ``11``
   * - 25
     - ``11``
     - 6, 0, 0
     - 0
     - ModRM ``90``, disp32
   * - 26 to 63
     - ``90``
     - 1, 0, 0
     - 1
     - ``NOP``

At the line end the pair can fall into two lines. Line X holds ``90`` at bytes 0 to 62 and ``D5`` at
byte 63, and line X+1 begins with ``08 8B 45 08 C3``, so the instruction at byte 63 is ``D5 08 8B 45 08``
(W = 1, ModRM mod 01 with disp8), 5 bytes. In the second case of the table X holds ``D5 80`` at bytes 62
and 63 and X+1 begins with ``AF C1 C3``, so the instruction at byte 62 is ``D5 80 AF C1``, 4 bytes of
class 1.

.. list-table:: Late prefix at the line end (mode 64, X entered at offset 0)
   :header-rows: 1
   :widths: 18 41 41

   * - case
     - X+1 is the paired successor
     - X+1 comes later
   * - ``D5`` at byte 63
     - Slice 7 finishes byte 63 with length 5, class 0, branch 0. The carry out of X is offset 4.
     - Byte 63 is crossing with next byte 0, count 1 and phase 5, every other field 0. Slice 7's mark
       row of X is written with mark-valid clear. The carried pass of X+1 reads payload ``08`` at byte 0
       and finds *r* = 4, so the first start of X+1 is 4.
   * - ``D5 80`` at bytes 62 and 63
     - Slice 7 finishes byte 62 with length 4, class 1, branch 0. Byte 63 (``80``) is decoded as a map 0
       opcode with ModRM ``AF``, 7 bytes, and is not a start. The carry out of X is offset 2.
     - Byte 62 is crossing with next byte 0, count 2 and phase 6, ``map`` = 1 and ``rex_w`` = 0. Slice
       7's mark row is written with mark-valid clear. The carried pass of X+1 decodes ``AF C1`` and finds
       *r* = 2, so the first start of X+1 is 2.

Bytes 0 to 62 of X hold ``90`` in the first case and bytes 0 to 61 in the second. The resolver sets the
start bits of X at bytes 0 to 63 in the first case and at bytes 0 to 62 in the second. In the column
"X+1 comes later" slice 7's mark row of X is written with mark-valid 0, so a fetch of X returns
mark-valid 0 for slice 7 and its marks must not be used. In both cases the first start of X+1 is the
same with and without the paired successor.

Carry table
===========

The table has 16 entries. An entry holds a valid bit, a line address (46 bits), the carry into that line
(kind, offset or continuation with next byte, state and count), a slot valid bit, a slot (9 bits), the
code mode (2 bits) and its age. For the rule of section Special cases, Store into a carried
instruction, it also holds a paired bit, a source valid bit with a source slot (9 bits) and a stale
bit. The rules:

* A search never hits more than one entry.
* When line L is resolved with carry in *c*, the entry for L's address is written with *c*, L's slot and
  L's mode, and created if absent. The entry for the address plus one (modulo 2\ :sup:`46`) is written
  with L's carry out, created if absent, and keeps its slot field. Entries with offset 0 are kept with
  their slots.
* The write of L's carry out sets the paired bit and the source slot (L's slot) of the entry for the
  address plus one when L was decoded with its paired successor and its carry out is an offset above 0
  or a continuation whose next byte is above 0, and clears both otherwise. It sets the stale bit when
  L did not trust its carry (section Resolver and carry) and clears it otherwise. The write of L's own
  entry keeps all three.
* A line written with predecode disabled makes no write. It sets the stale bit of the entry for its
  address plus one, where there is one, and leaves the carry, slot and source fields as they are
  (section Special cases, Predecode disabled).
* When a write changes the carry of an entry whose slot is valid, that slot is queued for a re-predecode.
  A write that sets or clears the stale bit counts as a change. The write of L's own entry never
  queues L's slot.
* A fill into slot S clears the slot field and the source field of every entry that names S, at the
  fill's carry table update, or with predecode disabled when the fill leaves the carry select stage.
  The carry stays.
* When all 16 entries are valid, a new entry replaces the one created earliest. When one line creates
  two entries, it replaces the two created earliest, and the line's own entry counts as created first.
  When it creates one and the entry created earliest is its other one, that entry counts as created
  just before the new entry, and the new entry replaces the next earliest, so an update never replaces
  its own partner. A resident line whose entry is replaced becomes untracked (below), and so does
  the source slot of a replaced entry, since no later store can find that line.
* A flush empties the table (section Registers) and nothing else, and so does a core reset. Resident
  lines keep their marks and mark-valid, also where these were computed from a carry that the flush or
  reset removed, and no slot becomes untracked. Software must therefore flush or reset the core only
  when it needs no further carry corrections of the resident lines, or refill those lines afterwards.
  After a flush a store can no longer find the line before it either (section Special cases, Store
  into a carried instruction).
* The event counter CARRY_HITS counts searches that hit.

The re-predecode queue has four entries. Each holds the slot, line address and mode of the entry whose
carry changed. The queue follows these rules:

* No entry is queued for a slot while a fill, store or re-predecode of that slot is staged or has not
  yet reached its carry table update, because that line resolves with the new carry.
* A slot that is already queued is queued again when the carry into its line changes again. The first
  re-predecode resolves with the newest carry, and the second resolves after the first.
* A fill drops the entries queued for its slot in every cycle in which it waits in fill staging, and a
  store drops them at its acceptance.
* Entries leave in order. A queued re-predecode starts only when no fill or store of its slot is staged
  or in flight and no line write to its slot is in the write command or SRAM write stage. An earlier
  re-predecode of the same slot may still be in flight before those stages, because it leaves the bytes
  as they are and resolves first. It leaves the queue when it starts its read, then is decoded without
  successor bytes, as stores are, resolves like any other line and ends with a line write.
* A push waits one cycle in an input register, and enters the queue only when the carry has changed.
  A place counts as taken from the push until the re-predecode in it starts its read, or until the head
  has passed it when its entry was dropped.
* While every place is taken, a line whose table update could queue a re-predecode (the entry for its
  successor's address names a slot) is held in the carry select stage, and the fill port takes no new
  line from the next edge on. Only an update queues an entry, so a push never finds the queue full and
  no re-predecode is lost.

The held line waits only for the head to start its read, and the head waits only for fills and stores of
its slot and for lines that have been resolved. None of those fills and stores can be staged or in
flight behind the held line, because a fill or store of the slot drops its entries when it is staged or
accepted, and no entry is pushed for a slot while a fill or store of it is staged or in flight. A store
in the sequencer does not stand in the head's way either, since it starts its read only when every line
ahead of it can still find a free place (section Store invalidation port). One in-flight entry is kept
for re-predecodes while the queue is not empty, so the head's line is loaded once it has been read. The
fill port thus stops for admission only while the queue is full. Each re-predecode also takes the
pipeline for its own pass, and the fill port pauses meanwhile. When every line queues one, the port
takes a line every 8.4 cycles, so a re-predecode costs about 6.5 cycles of fill port there (bench run
admission, the run of this section's admission rule at the full rate). The same run's second form,
rounds of 14 lines at falling addresses whose first line queues nothing, takes a line every 8.1 cycles.

Untracked lines
---------------

Later changes of the carry into a line whose entry has been replaced no longer reach it, so the unit
stops trusting its marks. It keeps one untracked flag per slot, and the SRAM rows are not written:

* The carry table update that replaces an entry whose slot field is valid sets that slot's flag,
  unless the slot is the updating line's own, and so does it for the entry's valid source slot. A
  fill's update clears the slot and source fields that name its slot first, so a fill never marks its
  own slot.
* The update of a store into a carried instruction sets the flag of its entry's source slot (section
  Special cases).
* A line write with predecode disabled sets the flag of the slot named by the entry for its address
  plus one, unless that slot is its own (section Special cases, Predecode disabled).
* A fetch of an untracked slot returns ``fetch_rsp_marks`` and ``fetch_rsp_mark_valid`` as 0 in every
  slice, as after a mark-valid clear. The data, and ``fetch_rsp_parity_error``, are those of the rows
  read.
* A fetch reads the flag together with its mark rows, one cycle after it leaves the request or skid
  register. A fetch accepted in cycle *n* that nothing holds returns the rows as cleared when the
  replacing update was made in cycle *n* + 1 or earlier, and as stored when it was made later. A held
  fetch reads the flag when it reads its rows.
* A store to an untracked line reads its rows as stored, so its carry (section Resolver and carry) and
  the rule of section Special cases, Store before the first start, use its old marks as they were
  written. A change of the carry into the line that came while it was untracked is therefore not seen
  by the store either.
* The line write of a fill or a store clears the flag when the line is resolved (at its carry table
  update), and so does a re-predecode that took its carry from the line resolved just before it or from
  a table hit. A re-predecode that found no carry, because the entry that queued it was replaced
  meanwhile, leaves the flag set. Fetches of the slot are held while the write is pending, so none of
  them reads the slot between the update and the landing of the write.
* A fill or store of the slot that is staged or in flight when the flag is set is written with its own
  marks and clears the flag at its update. The tag side presents no beat 0 while a fetch of the slot is
  outstanding, so no fetch returns the new line as untracked.
* A core reset clears every flag. A flush does not change them.

For example, lines A to P fill the table and line X in slot 20 was resolved with its carry from the
table before that. When the fill of a new line Q replaces X's entry at its update in cycle 9 after Q's
beat 0, a fetch of slot 20 accepted in cycle 8 or later returns mark-valid 0 for every slice. A later
store to X misses the table, takes the first start of its old marks, and writes X with mark-valid set
unless the rule for bytes before the first start applies. Its update creates an entry for X with slot
20, and fetches see X's marks again.

Store invalidation port
=======================

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``inv_valid``
     - in
     - 1
     - a store is presented
   * - ``inv_ready``
     - out
     - 1
     - registered, low while the staging register is occupied
   * - ``inv_slot``
     - in
     - 9
     - slot of the stored line
   * - ``inv_line_addr``
     - in
     - 46
     - physical address bits 51 to 6 of the stored line
   * - ``inv_chunk``
     - in
     - 3
     - 8-byte chunk, equal to the number of the slice that holds it
   * - ``inv_byte_en``
     - in
     - 8
     - bytes of the chunk written. A store with no bit set re-predecodes the line unchanged and counts in
       REPREDECODES.
   * - ``inv_data``
     - in
     - 64
     - byte *i* of the chunk at ``[8i+7:8i]``
   * - ``inv_mode``
     - in
     - 2
     - code mode for the re-predecode, coded as ``fill_mode``

One store is taken per handshake into one staging register. The store waits there while a fill of its
slot is staged or a line write to its slot is in flight, so that it reads the newest bytes. It does not
wait for queued re-predecodes, because its acceptance drops them. A store that can start holds
``fill_ready`` low from then until its line has been loaded into the pipeline, so no line enters
ahead of it. It starts its read once the lines in flight and the taken places of the re-predecode
queue number four or fewer, and until then queued re-predecodes go first. Each line ahead then finds a
place for the one entry that its update can push, so none of them is held in the carry select stage
while the store waits for the resolver to empty before its mark-valid clear. The wait is bounded,
because no new line enters: at most eight lines drain, and the re-predecodes that they and their
re-predecodes queue end within the 16 table entries (section Carry table). Then the unit:

#. reads the data and mark rows of the slot in all eight slices,
#. writes mark-valid clear in all eight slices,
#. merges the enabled bytes into the chunk,
#. sends the line through the predecode pipeline without successor bytes, with the carry of section
   Resolver and carry,
#. writes the merged data and the new marks as one line write.

A store waiting or in flight counts as a line write pending to its slot for later stores,
re-predecodes and fetches. REPREDECODES counts the line writes of stores and queued re-predecodes.

The tag side presents a store for a line only once beat 0 of its fill has been accepted, since a store
accepted before that beat would read the old line, and its bytes would be lost when the fill lands.
Unlike the other valid/ready ports, ``inv_valid`` may fall before the store has been accepted. The tag
side withdraws a store for a line once beat 0 of that line's replacement has been presented on the fill
port, and sends none after that. The unit keeps no line addresses in its arrays, so a store accepted
after the replacement has been written would be merged into the new line.

Fetch port
==========

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - width
     - meaning
   * - ``fetch_req_valid``
     - in
     - 1
     - a request is presented
   * - ``fetch_req_ready``
     - out
     - 1
     - registered, low while the skid register holds a request
   * - ``fetch_req_slot``
     - in
     - 9
     - slot read
   * - ``fetch_req_half``
     - in
     - 1
     - 0 for bytes 0 to 31 (slices 0 to 3), 1 for bytes 32 to 63 (slices 4 to 7)
   * - ``fetch_rsp_valid``
     - out
     - 1
     - response in this cycle
   * - ``fetch_rsp_data``
     - out
     - 256
     - byte *i* of the half at ``[8i+7:8i]``
   * - ``fetch_rsp_marks``
     - out
     - 128
     - marks of byte *i* of the half at ``[4i+3:4i]`` as {branch, class[1:0], start}, the
       concatenation of bits 31 to 0 of the four mark rows
   * - ``fetch_rsp_mark_valid``
     - out
     - 4
     - bit *k* is the mark-valid bit of slice 4 × half + *k*, 0 for an untracked slot (section Carry
       table)
   * - ``fetch_rsp_parity_error``
     - out
     - 1
     - parity check enable is set and one of the four mark rows has odd parity; low whenever
       ``fetch_rsp_valid`` is low

A request accepted in cycle 0 is answered in cycle 5 when nothing holds it (the stages are in the design plan,
section Pipelines). One request per cycle is taken when nothing holds them, and responses come back in
request order. Each response counts once in FETCHES.

The arbiter holds a request in the skid register, so its latency exceeds 5, in two cases:

* its bank is written or read by the predecode side in the cycle in which it would read,
* a line write to its slot is pending, from the acceptance of a fill's beat 0 or a store until the
  write has landed, including a store waiting in staging and a queued re-predecode of the slot.

A fill, store or re-predecode accepted or queued in the same cycle as the fetch counts as earlier.
A fetch therefore returns at least the last fill or store to its slot accepted before it. A held fetch
reads once nothing holds it and returns the newest line write landed by then, which can include a store
accepted after the fetch. The tag side presents no beat 0 of a fill to a slot while a fetch of that slot
is outstanding (accepted and not yet answered), because a held fetch would return the new line.
The predecode side uses a bank at most one cycle in two, so a held fetch gets its bank within two cycles
once its slot is free. No access class waits forever.

A response with ``fetch_rsp_parity_error`` set also counts in PARITY_ERRORS and is recorded in
PARITY_INFO with its slot and the lowest slice whose mark row has odd parity. Parity covers the mark
rows only.

Special cases
=============

* **Unfinished last instruction.** When the chain of the line reaches a crossing position, the mark rows
  of the slice that holds its origin and of slice 7 are written with mark-valid clear, and the other
  slices are written normally. The continuation carry is recorded for the next address. These rows are
  not completed later.
* **Store before the first start.** When the old marks were valid (the mark rows of slices 0 and 1 both
  valid with a start in bytes 0 to 14, as in rule 3 of section Resolver and carry) and the byte mask
  touches a byte below the old first start, or when the old marks were not valid and the mask touches a
  byte of slice 0 or 1, the re-predecoded line is written with mark-valid clear in all eight slices. The
  carry into it can no longer be trusted.
* **Store into a carried instruction.** Slice 7 of a line X that was decoded with its paired successor
  X+1 may finish its last instruction, or carry it on, from bytes 0 to *c* − 1 of X+1, where *c* is the
  offset carry into X+1 or the next byte of a continuation carry. A store to X+1 that takes such a carry
  from the table (the entry is paired, section Carry table) and whose byte mask touches a byte below *c*
  changes an instruction that began in X. The store is written with mark-valid clear in all eight
  slices, its entry is marked stale, and the slot of X becomes untracked at the store's carry table
  update, so a fetch of X returns its mark rows as cleared until its untracked flag is cleared (section
  Carry table, Untracked lines). Lines that later take the stale carry, and the lines that follow them,
  do not trust it (section Resolver and carry). The entry is trusted again once a line with X's address
  is resolved from a trusted carry and writes its carry out into it, and that write queues a
  re-predecode of a resident X+1. For example, X ends with ``D5`` at byte 63 and X+1 begins ``08 8B 45
  08``, so the carry into X+1 is 4. A store of ``88`` to byte 0 of X+1 makes the instruction map 1
  ``8B`` with rel32, 7 bytes, class 1 and branch 1, which X's slice 7 decoded as 5 bytes of class 0. A
  fetch of X then returns mark-valid 0 in every slice, and a later fill of X+1 that is not a sequential
  successor is written with mark-valid clear.
* **Store and fill on one slot.** A store is compared with the newest fill to its slot that is staged
  or in flight, including a fill accepted while the store waits. Older fills do not count. When the line
  address of that fill differs from ``inv_line_addr``, the store was meant for the evicted line and is
  discarded. It was acknowledged at the port, nothing is written and nothing is counted. When the
  address is equal (a refill of the same line), the store waits for the fill and is merged into the
  refilled line, which is harmless because the refill brings the same line.
* **Predecode disabled.** With predecode enable at 0, every line write (fill, store or re-predecode)
  writes all marks 0 with mark-valid clear, no carry is written to the table, and CARRY_HITS does not
  count. The line still takes its carry by the rules of section Resolver and carry, with the passes of
  a continuation carry, so a sequential successor that takes its carry out by rule 1 gets the true
  one, or a stale one when the line did not trust its own carry. Because that carry out never reaches
  the table, the write instead sets the stale bit of the entry for its address plus one, where the
  table holds one, and makes that entry's slot untracked unless it is the line's own. For example, X
  and X+1 (all ``90``) are resident and a store with predecode disabled writes ``B0`` to byte 63 of X,
  which moves the first start of X+1 to byte 1. A fetch of X+1 then returns mark-valid 0, and a later
  fill of X+1 that is not a sequential successor is written with mark-valid clear until X is written
  again with predecode enabled. A fill still clears the slot and source fields that name its slot and
  removes its slot from the re-predecode queue. A store still searches the table for the rule of a
  store into a carried instruction, and marks the entry stale and the line before it untracked where
  that rule applies.

Meeting cases
=============

The table gives the outcome wherever two kinds of work meet on one slot, bank or table entry. "Free" means
that the order is not specified and either outcome is correct.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - Fill and fetch on one slot, fetch outstanding
     - Not allowed. The tag side presents beat 0 only after the fetch has been answered.
   * - Fill and fetch on one slot, fetch accepted in the cycle of beat 0 or later, before the write has
       landed
     - The fetch is held and returns the new line.
   * - Two fills to one slot
     - Both are written in acceptance order, and the second stays. The second fill's table update
       clears the slot field that the first one wrote.
   * - Store and fetch on one slot
     - A fetch accepted while the store waits or is in flight is held and returns the merged line.
       A fetch accepted earlier and not held returns the line before the store. A fetch accepted earlier
       and held by another line write to the slot returns the newest line landed when it reads, which
       can include the store.
   * - Two stores to one slot
     - The second is accepted after the first leaves staging and waits until the first has been written.
       Both are applied, and where they overlap the later one's bytes stay.
   * - Store and fill on one slot, the newest staged or in-flight fill has the store's line address
     - The store waits until that fill has been written, then merges into the filled line. This includes
       a refill of the line accepted while the store waits.
   * - Store and fill on one slot, the newest staged or in-flight fill has another line address,
       accepted before, in the same cycle as, or while the store waits
     - The store is discarded and the fill's line stays as sent.
   * - Store presented and not yet accepted, beat 0 of the line's replacement presented
     - The tag side withdraws the store.
   * - Store that has started its read, then a fill of its slot with a different address
     - The store's line write lands first, then the fill's. The slot ends with the fill's line.
   * - Store after the fill's write has landed
     - With an equal address it is applied normally. With a different address it is not allowed at the
       port, and the unit would merge the bytes into the resident line.
   * - Store accepted while re-predecodes of its slot are queued
     - The queued entries are dropped. The store resolves with the carry of section Resolver and carry.
   * - Re-predecode from a carry change and a fetch of that slot
     - A fetch accepted from the cycle in which the slot is queued is held and returns the new marks.
       A fetch accepted earlier returns the old marks.
   * - Second carry change of an entry whose slot is already queued
     - A second entry is queued. The first re-predecode resolves with the newest carry, and the second
       repeats it and resolves after the first.
   * - Carry change while a fill, store or re-predecode of the entry's slot is staged or ahead of its
       table update
     - Nothing is queued, and that line resolves with the new carry.
   * - Fill of a slot whose re-predecodes are queued
     - The fill drops them while it is in fill staging, and its table update clears the slot field. No
       entry for the slot is queued while the fill is staged or in flight, and an update from a line
       behind the fill finds the slot field cleared and queues nothing.
   * - Carry change with every place of the re-predecode queue taken
     - The line whose update makes it waits in the carry select stage until the head has started its
       read (section Carry table).
   * - Store ready for its read while lines in flight and taken queue places number more than four
     - The store waits with the fill port held, and queued re-predecodes start before it (section Store
       invalidation port).
   * - Entry of a resident line replaced, with a fetch, fill or store of its slot in flight
     - The slot becomes untracked at the replacing update. A fetch accepted in the cycle before that
       update or later returns the mark rows as cleared, an earlier one as stored. A fill or store in
       flight writes its own marks and tracks the slot again (section Carry table).
   * - Sequential successor and a table entry for the same line
     - The carry out of the line resolved just before wins, and the entry is overwritten with it.
   * - Flush and a table update in the same cycle
     - The flush wins. The table is empty after that cycle and the update queues nothing. A store into
       a carried instruction resolved in that cycle still makes the line before it untracked.
   * - Flush and queued re-predecodes
     - The queue is kept. Each queued re-predecode resolves with the carry found after the flush.
   * - Fetch and a line write or a predecode read on one bank in one cycle
     - The predecode side goes first and the fetch waits one cycle.
   * - Fetch and a line write on different banks, or the other half's slices
     - No interaction.
   * - Event in the cycle of a snapshot
     - Free. It is in this snapshot or in the next one.
   * - Write of 1 to a CMD bit while its handshake is busy
     - The write has no effect. Software waits until the STATUS busy bit is clear.
   * - Core reset during a line write
     - A line write whose command is already in the slices' write registers lands in all eight slices.
       Every earlier fill, store and re-predecode is lost, and the row keeps its old contents.

Registers
=========

The AHB-Lite slave runs on ``fabric_clk``, takes word transfers only and answers with zero wait states.
Addresses are decoded from ``ahb_haddr[11:2]``. A transfer with ``ahb_hsize`` other than word, or a write
to CMD while STATUS reports the core in reset, gets a two-cycle ERROR response and has no effect. Other
offsets read 0 and ignore writes, and writes to read-only registers are ignored, both with an OKAY
response.

.. list-table::
   :header-rows: 1
   :widths: 9 17 8 66

   * - offset
     - name
     - access
     - fields
   * - 0x000
     - ID
     - RO
     - 0x4C314901
   * - 0x004
     - CTRL
     - RW
     - bit 0 predecode enable (reset 1), bit 1 parity check enable (reset 1). When predecode enable
       changes, each line takes the value that its carry select stage sees, for its marks and its table
       update.
   * - 0x008
     - CMD
     - RW
     - bit 0 flush request, bit 1 snapshot request. Writing 1 sets a bit, writing 0 has no effect, and
       the bit clears itself when the core acknowledges.
   * - 0x00C
     - STATUS
     - RO
     - bit 0 core in reset, bit 1 flush busy, bit 2 snapshot busy
   * - 0x010
     - LINES_FILLED
     - RO
     - fill lines written, at the last snapshot
   * - 0x014
     - SECOND_PASSES
     - RO
     - line writes (fill, store or re-predecode) made with predecode enabled that took a second pass or
       the passes of a carried continuation, at the last snapshot
   * - 0x018
     - REPREDECODES
     - RO
     - line writes of stores and queued re-predecodes, at the last snapshot
   * - 0x01C
     - FETCHES
     - RO
     - fetch responses, at the last snapshot
   * - 0x020
     - PARITY_ERRORS
     - RO
     - responses with a parity error, at the last snapshot
   * - 0x024
     - CARRY_HITS
     - RO
     - carry table searches that hit, at the last snapshot
   * - 0x028
     - PARITY_INFO
     - RO
     - at the last snapshot: bit 31 valid, bits 11:3 slot, bits 2:0 slice of the last parity error

The counters are 32 bits wide, live in the core domain, wrap, and are cleared by a core reset, and so
is PARITY_INFO. A busy
bit in STATUS is set from the write of its CMD bit until the core's acknowledge has been seen low again.

Each control bit crosses to ``core_clk`` as a level through its own ``l1i_sync``. The flush request is a
level as well. The core flushes the table on the rising edge of its synchronized copy and raises an
acknowledge that crosses back. The fabric side clears the request when it sees the acknowledge, and the
core drops the acknowledge when the request falls. A snapshot uses the same handshake. The core copies
the counters and PARITY_INFO into holding registers, then raises its acknowledge, and the fabric side
copies the held values, which stay stable while the acknowledge is up.

.. list-table:: AHB-Lite ports
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - meaning
   * - ``ahb_hsel``
     - in
     - 1
     - slave selected
   * - ``ahb_haddr``
     - in
     - 12
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - IDLE and BUSY transfers are answered OKAY with no effect
   * - ``ahb_hwrite``
     - in
     - 1
     - write transfer
   * - ``ahb_hsize``
     - in
     - 3
     - 2 (word) only
   * - ``ahb_hwdata``
     - in
     - 32
     - write data in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - previous transfer complete on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - low only in the first cycle of an ERROR response
   * - ``ahb_hrdata``
     - out
     - 32
     - read data in the data phase
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR

Clocks, resets and scan
=======================

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - 800 MHz in ``func``, 100 MHz in ``shift``
   * - ``fabric_clk``
     - in
     - 1
     - 400 MHz in ``func``, 100 MHz in ``shift``, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - active low, asserted asynchronously
   * - ``fabric_rst_n``
     - in
     - 1
     - active low, asserted asynchronously
   * - ``scan_en``
     - in
     - 1
     - shift enable of every chain
   * - ``scan_mode``
     - in
     - 1
     - opens the clock gates and bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 20
     - bits 15:0 slice chains (slice *k* at 2k+1:2k), bits 18:16 ``core_clk`` chains of the top,
       bit 19 the ``fabric_clk`` chain
   * - ``scan_out``
     - out
     - 20
     - same order

Resets
------

Each reset is released through its own ``l1i_reset_sync`` and asserts at once. With ``scan_mode`` at 1
the synchronizer passes the reset port straight through.

A core reset alone clears the pipeline, fill staging, store staging, the re-predecode queue, the carry
table, the untracked flags, the event counters and the fetch path. Lines whose fill or store was
accepted but not yet written are lost (section Meeting cases). The SRAMs are not cleared. The fabric
side sees the core in reset through a synchronizer, reports it in STATUS bit 0, and answers a write to
CMD with ERROR while it is set. CTRL keeps its value, and the core copies of its bits equal it again
before the fill, store and fetch ports accept their first transfer. A flush or snapshot request still up
when the core leaves reset is carried out then.

A fabric reset alone returns CTRL and CMD to their reset values (predecode enable 1, parity check enable
1, no request), and the core copies follow through their synchronizers. A flush or snapshot handshake in
progress is withdrawn and the core drops its acknowledge. A fabric reset never flushes the carry table
and never clears a counter.

No port accepts a transfer while the logic behind it is in reset. ``fill_ready``, ``inv_ready`` and
``fetch_req_ready`` have an asynchronous clear and fall together with ``core_rst_n``. ``fetch_req_ready``
rises at the third rising edge of ``core_clk`` after ``core_rst_n`` rises, or the fourth with a late
release. ``fill_ready`` and ``inv_ready`` are also gated by a register set one cycle after the
synchronized reset ends, so they rise one edge later, at the fourth (or fifth) rising edge.
``fetch_rsp_valid`` is 0 in reset. During a fabric reset the AHB-Lite slave drives
``ahb_hreadyout`` = 1, ``ahb_hresp`` = 0 and ``ahb_hrdata`` = 0, as AHB-Lite requires, and a transfer
presented then has no effect. Its first transfer after reset is handled normally.

Each reset must be held low for at least 20 ns, which is 8 ``fabric_clk`` periods or 16 ``core_clk``
periods, with both clocks running. The longest thing a reset must clear is the flush or snapshot
handshake, whose far side sees it through a two-flop synchronizer:

.. list-table:: Minimum reset length (``fabric_rst_n``, the longer case)
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - periods
     - ns
   * - the request flop takes its reset at the next ``fabric_clk`` edge
     - 1 fabric
     - 2.5
   * - the core's ``l1i_sync`` sees the request low (two flops plus one for the phase)
     - 3 core
     - 3.75
   * - the core drops its acknowledge
     - 1 core
     - 1.25
   * - the fabric's ``l1i_sync`` sees the acknowledge low, so no stale acknowledge clears a request
       written right after the reset
     - 3 fabric
     - 7.5
   * - total
     -
     - 15.0

A core reset needs 1 ``core_clk`` period for the synchronous clear and 3 ``fabric_clk`` periods for the
fabric side to see the core in reset and the acknowledge low, 8.75 ns in all. The longest core
pipeline, 12 stages from fill acceptance to the SRAM write, would also drain within 15 ns. The 20 ns minimum
covers both cases with 5 ns to spare.

Slice ports
===========

Every slice input except the read command is registered right behind its pin, and every output comes
from a flop. Per-position fields are packed with position *j* in the *j*-th lowest group of bits (for
``res_len``, bits ``[5j+4:5j]``). ``STATE_W`` is 19. The top never reads and writes one bank of a slice in
the same cycle. A slice keeps eight in-flight entries, each with its 16-byte window, mode and next-valid
flag, and frees an entry after its write.

.. list-table::
   :header-rows: 1
   :widths: 20 7 13 60

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - ``core_clk``
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset from the top
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - two chains, ``scan_out`` tied 0 in the RTL
   * - ``dec_valid``
     - in
     - 1
     - a decode pass
   * - ``dec_load``
     - in
     - 1
     - pass 1: load the window into entry ``dec_tag`` and decode every position from phase 0
   * - ``dec_tag``
     - in
     - 3
     - in-flight entry
   * - ``dec_mode``
     - in
     - 2
     - code mode
   * - ``dec_next_valid``
     - in
     - 1
     - window bytes 8 to 15 present, always 1 for slices 0 to 6
   * - ``dec_window``
     - in
     - 128
     - window bytes 0 to 15, with ``dec_load``
   * - ``dec_req``
     - in
     - 8
     - pass > 1: positions to decode
   * - ``dec_state``
     - in
     - 8 × 19
     - start states of the requested positions
   * - ``res_valid``
     - out
     - 1
     - three cycles after ``dec_valid`` at the pin (input register, decode stage, output register)
   * - ``res_tag``
     - out
     - 3
     - entry of the result
   * - ``res_pos``
     - out
     - 8
     - positions decoded in this result
   * - ``res_done``
     - out
     - 8
     - position finished
   * - ``res_len``
     - out
     - 8 × 5
     - finished: bytes from the decoded byte to the end of the instruction
   * - ``res_class``
     - out
     - 8 × 2
     - finished: class
   * - ``res_branch``
     - out
     - 8
     - finished: branch flag
   * - ``res_next``
     - out
     - 8 × 5
     - unfinished: window index of the next byte (up to 16)
   * - ``res_used``
     - out
     - 8 × 4
     - unfinished: bytes consumed in this pass
   * - ``res_state``
     - out
     - 8 × 19
     - unfinished: state at ``res_next``
   * - ``wr_valid``
     - in
     - 1
     - write command, registered in the slice, the SRAMs written in the next cycle
   * - ``wr_marks_only``
     - in
     - 1
     - 1 for a mark-valid clear (mark row written 0, data row untouched)
   * - ``wr_tag``
     - in
     - 3
     - entry whose own eight bytes are written as data
   * - ``wr_bank``, ``wr_row``
     - in
     - 1, 8
     - row written
   * - ``wr_start``, ``wr_class``, ``wr_branch``
     - in
     - 8, 16, 8
     - marks written
   * - ``wr_mark_valid``
     - in
     - 1
     - mark-valid written
   * - ``rd_valid``
     - in
     - 1
     - read command, not registered, straight to the SRAM address multiplexer
   * - ``rd_bank``, ``rd_row``
     - in
     - 1, 8
     - row read
   * - ``rd_data``
     - out
     - 64
     - read register, valid two cycles after the read command at the pin
   * - ``rd_marks``
     - out
     - 34
     - mark row read, with ``rd_data``
