#!/usr/bin/env python3
"""Prints the [power] table of signoff/l1i_top.common.toml: the core's bump pads on the top's M9 pairs.

Run in OpenROAD's Python on the top's power grid:
    openroad -python -no_init -exit signoff/bumps.py build/l1i_top/pdn.odb
"""

import math
import sys

import odb

SLICE = "l1i_slice"
SRAM = "fakeram_256x64"
RAILS = ("VDD", "VSS")

# Pads of 16 um, their centres at least 25 um apart, so that neighbouring pads
# of the two rails keep 9 um between them
PAD = 16.0
PITCH = 25.0

# The spine draws about a twentieth of the SRAM bands' current density, so its
# pad rows may stand twice as far apart
SPINE_ROW_PITCH = 2 * PITCH

# The sign-off command takes each point as a 1.6 um square, so nine points
# 1.8 um apart cover a pad's length of its M9 strap, cut where the strap ends
OFFSETS = [1.8 * step for step in range(-4, 5)]
HALF_POINT = 0.8


def fail(message):
    print(f"bumps.py: {message}", file=sys.stderr)
    sys.exit(1)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None:
        fail(f"{path} holds no design")
    return db, chip.getBlock()


def m9_straps(block, rail, scale):
    net = block.findNet(rail)
    if net is None:
        fail(f"no net {rail}")
    straps = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == "M9":
                straps.append(((box.xMin() + box.xMax()) / 2 / scale, box.yMin() / scale, box.yMax() / scale))
    if not straps:
        fail(f"{rail} has no M9 straps")
    return sorted(straps)


def pad_rows(block, db, scale):
    core = block.getCoreArea()
    bottom, top = core.yMin() / scale, core.yMax() / scale
    sram = db.findMaster(SRAM)
    if sram is None:
        fail(f"no master {SRAM}")
    band = sram.getHeight() / scale

    # Two rows over the SRAM band of each slice row, centred on the SRAMs
    slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == SLICE]
    if len(slices) != 8:
        fail(f"expected eight slices, found {len(slices)}")
    centres = set()
    for inst in slices:
        box = inst.getBBox()
        if inst.getOrient() == "R0":
            centres.add(box.yMin() / scale + band / 2)
        elif inst.getOrient() == "MX":
            centres.add(box.yMax() / scale - band / 2)
        else:
            fail(f"{inst.getName()} has orientation {inst.getOrient()}")
    if len(centres) != 2:
        fail(f"the slices' SRAM bands lie at {sorted(centres)}, not along two edges")
    south, north = sorted(centres)
    rows = [south - PITCH / 2, south + PITCH / 2, north - PITCH / 2, north + PITCH / 2]
    if rows[0] - PAD / 2 < bottom or rows[-1] + PAD / 2 > top:
        fail("the band rows reach past the core")

    # Spine rows spread evenly between the inner band rows
    span = rows[2] - rows[1]
    count = math.ceil(span / SPINE_ROW_PITCH - 1e-6)
    spine = [rows[1] + span * step / count for step in range(1, count)]
    return sorted(rows + spine)


def pads(block, db):
    scale = block.getDbUnitsPerMicron()
    straps = {rail: m9_straps(block, rail, scale) for rail in RAILS}
    core = block.getCoreArea()
    left, right = core.xMin() / scale, core.xMax() / scale

    # A pad column on every second M9 pair, 25 um apart. A strap at the die's
    # edge whose partner did not fit stays without pads.
    pairs = []
    for power in straps["VDD"]:
        ground = min(straps["VSS"], key=lambda strap: abs(strap[0] - power[0]))
        if abs(ground[0] - power[0]) < PAD / 2:
            pairs.append((power, ground))
    if len(pairs) < 2:
        fail("the M9 straps of the two rails form no pairs")
    pitch = pairs[1][0][0] - pairs[0][0][0]
    step = round(PITCH / pitch)
    if abs(step * pitch - PITCH) > 1e-3:
        fail(f"the M9 pairs stand {pitch} um apart, which does not divide {PITCH} um")
    columns = [pair for pair in pairs if min(s[0] for s in pair) - PAD / 2 >= left
               and max(s[0] for s in pair) + PAD / 2 <= right][::step]

    # Rails alternate along each row and from row to row
    result = {rail: [] for rail in RAILS}
    for row, y in enumerate(pad_rows(block, db, scale)):
        for column, pair in enumerate(columns):
            rail = RAILS[(row + column) % 2]
            x, bottom, top = pair[RAILS.index(rail)]
            points = [round(y + offset, 3) for offset in OFFSETS
                      if y + offset - HALF_POINT >= bottom - 1e-6 and y + offset + HALF_POINT <= top + 1e-6]
            if len(points) <= len(OFFSETS) // 2:
                fail(f"the {rail} pad at ({x:.3f}, {y:.3f}) meets its strap over less than half its length")
            result[rail].extend((x, point) for point in points)
    return result


def main():
    if len(sys.argv) != 2:
        fail("usage: openroad -python -exit signoff/bumps.py PDN_ODB")
    db, block = load(sys.argv[1])
    points = pads(block, db)
    print("[power]")
    for rail in RAILS:
        entries = [f'["M9", {x:.3f}, {y:.3f}]' for x, y in points[rail]]
        print(f"sources.{rail} = [")
        for first in range(0, len(entries), 5):
            print("  " + ", ".join(entries[first:first + 5]) + ",")
        print("]")


main()
