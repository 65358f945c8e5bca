#!/usr/bin/env python3
"""Prints the [power] table of l1i_top.toml: the core's bumps on the top's M9 straps."""

# Strap centres and ends in um, from the power grid script: each rail's M8 and
# M9 straps are 50 um apart, and the VSS straps lie 25 um from the VDD ones.
PITCH = 50.0
STRAPS = {
    "VDD": {"x": 35.324, "y": 35.27, "bottom": 34.47, "top": 236.07},
    "VSS": {"x": 10.324, "y": 10.27, "bottom": 9.47, "top": 211.07},
}
COLUMNS = 12
ROWS = 5

# A bump pad of 16 um meets its M9 strap over 16 um of the strap's length. The
# sign-off command takes each point as a 1.6 um square, so nine points 1.8 um
# apart cover that length, cut where the strap ends.
OFFSETS = [1.8 * step for step in range(-4, 5)]
HALF_WIDTH = 0.8


def points(rail):
    strap = STRAPS[rail]
    result = []
    for column in range(COLUMNS):
        x = strap["x"] + PITCH * column
        for row in range(ROWS):
            centre = strap["y"] + PITCH * row
            for offset in OFFSETS:
                y = centre + offset
                if y - HALF_WIDTH >= strap["bottom"] - 1e-6 and y + HALF_WIDTH <= strap["top"] + 1e-6:
                    result.append((x, round(y, 3)))
    return result


print("[power]")
for rail in ("VDD", "VSS"):
    entries = [f'["M9", {x:.3f}, {y:.3f}]' for x, y in points(rail)]
    print(f"sources.{rail} = [")
    for first in range(0, len(entries), 5):
        print("  " + ", ".join(entries[first:first + 5]) + ",")
    print("]")
