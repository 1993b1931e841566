#!/usr/bin/env python3
import sys

# GRID
# M9 straps, 2.0 um wide, run north to south with their west edges at x = 9.48 + 10.08 k for VDD
# and x = 6.48 + 10.08 k for VSS. A rail's bumps stand on every fourth one of its straps, 40.32 um
# apart, and every 40.32 um up the die, the other rail's half a step away in both directions, and
# each pad touches its strap over 16 um.
STRAP_PITCH = 10.08
FIRST_STRAP = {"VDD": 9.48, "VSS": 6.48}
BUMP_STEP = 40.32
PAD = 16.0
POINTS = 5
DIE = (332.64, 697.68)
CORE_MARGIN = 2.16
STRAP_WIDTH = 2.0
MARGIN = 12.0

lines = ["[power]"]
for rail, phase in (("VDD", 0.0), ("VSS", 0.5)):
    points = []
    x = FIRST_STRAP[rail] + (1 if phase else 0) * round(BUMP_STEP / 2 / STRAP_PITCH) * STRAP_PITCH
    while x + STRAP_WIDTH / 2 <= DIE[0] - CORE_MARGIN:
        y = MARGIN + phase * BUMP_STEP
        while y < DIE[1] - MARGIN:
            for index in range(POINTS):
                offset = -PAD / 2 + index * PAD / (POINTS - 1)
                points.append(f'["M9", {x:.2f}, {y + offset:.2f}]')
            y += BUMP_STEP
        x += BUMP_STEP
    lines.append(f"sources.{rail} = [")
    lines.extend(f"  {point}," for point in points)
    lines.append("]")
sys.stdout.write("\n".join(lines) + "\n")
