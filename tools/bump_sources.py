#!/usr/bin/env python3
"""Writes the [power] source points of signoff/ebp.toml from the bump model.

Each rail has a 16 um square pad every 40 um in both directions (VDD at
10 + 40i, 20 + 40j and VSS at 30 + 40i, 40 + 40j from the die's corner). A
pad feeds the M9 straps of its own rail that run under it, so every such
strap gets four points along the pad.
"""

import sys

BUMP_PITCH = 40.0
PAD = 16.0
STRAP_PITCH = 5.0
STRAP_WIDTH = 1.5
CORE = (2.16, 2.16, 162.0, 203.04)
DIE = (164.16, 205.2)
RAILS = {
    # bump origin, centre of the first strap of the rail's M9 set
    "VDD": ((10.0, 20.0), 5.0),
    "VSS": ((30.0, 40.0), 7.5),
}


def straps(first):
    x = first
    while x + STRAP_WIDTH / 2 <= CORE[2]:
        if x - STRAP_WIDTH / 2 >= CORE[0]:
            yield x
        x += STRAP_PITCH


def bumps(origin):
    x0, y0 = origin
    i = -1
    while x0 + i * BUMP_PITCH - PAD / 2 < DIE[0]:
        j = -1
        while y0 + j * BUMP_PITCH - PAD / 2 < DIE[1]:
            yield x0 + i * BUMP_PITCH, y0 + j * BUMP_PITCH
            j += 1
        i += 1


def points(rail):
    origin, first = RAILS[rail]
    result = []
    for bx, by in bumps(origin):
        for x in straps(first):
            if abs(x - bx) > PAD / 2 - STRAP_WIDTH / 2:
                continue
            for dy in (-6.0, -2.0, 2.0, 6.0):
                y = by + dy
                if CORE[1] + 0.5 <= y <= CORE[3] - 0.5:
                    result.append((x, y))
    return result


def main():
    print("# written by tools/bump_sources.py")
    for rail in RAILS:
        found = points(rail)
        if not found:
            sys.exit(f"no source point for {rail}")
        rows = [f'["M9", {x:.2f}, {y:.2f}]' for x, y in found]
        print(f"sources.{rail} = [")
        for start in range(0, len(rows), 4):
            print("    " + ", ".join(rows[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
