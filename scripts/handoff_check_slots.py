"""Read-back of the abstract in the chip's slots.

The layout's supply pins are the segments of its own-rail M9 straps under
each bump pad of the block's grid, and the abstract's supply pins are the
whole M8 and M9 straps. This check first finds every pin segment of the
routed DEF inside an M9 strap of the same rail in the abstract, and then
places the abstract's origin at k times the slot pitch along x (k = 0 to
count - 1, on the chip's bump grid) and checks that every segment lies under
a bump pad of its own rail: VSS pads at (50i, 50j) and VDD pads at
(25 + 50i, 25 + 50j) um, 16 um square, in the chip's coordinates. A segment
passes when its centre line lies inside the pad across the strap and its
whole length inside the pad along it. Fails on a missing pin, a segment that
the abstract lacks and a segment off its pads.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from bump_sources import read_def  # noqa: E402

RAILS = {"VDD": 25.0, "VSS": 0.0}


def fail(text):
    print(f"FAIL slots: {text}")
    sys.exit(1)


def read_supply_pins(path):
    with open(path) as stream:
        text = stream.read()
    pins = {}
    for rail in RAILS:
        block = re.search(rf"^\s*PIN {rail}\b(.*?)^\s*END {rail}\b", text, re.S | re.M)
        if not block:
            fail(f"{path} has no pin {rail}")
        rects = []
        layer = None
        for line in block.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M9":
                rects.append(tuple(float(value) for value in words[1:5]))
        if not rects:
            fail(f"{rail} has no M9 shapes")
        pins[rail] = rects
    return pins


def under_pad(rect, origin_x, offset, pitch, pad):
    # against the rail's pad nearest the segment's middle
    x0, y0, x1, y1 = rect
    centre = origin_x + (x0 + x1) / 2
    half = pad / 2
    column = offset + pitch * round((centre - offset) / pitch)
    row = offset + pitch * round(((y0 + y1) / 2 - offset) / pitch)
    return column - half <= centre <= column + half and row - half <= y0 and y1 <= row + half


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lef")
    parser.add_argument("def_file", help="routed DEF of the same layout, whose supply pins are the pad segments")
    parser.add_argument("--slot-pitch", type=float, required=True, help="slot pitch in um")
    parser.add_argument("--count", type=int, default=8, help="slots in a row (default 8)")
    parser.add_argument("--bump-pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    arguments = parser.parse_args()

    straps = read_supply_pins(arguments.lef)
    _, _, pins = read_def(arguments.def_file)
    misses = 0
    for rail in RAILS:
        if not pins[rail]:
            fail(f"{arguments.def_file} has no {rail} pin segments")
        for x0, y0, x1, y1 in sorted(pins[rail]):
            inside = [s for s in straps[rail] if s[0] <= x0 + 1e-3 and x1 <= s[2] + 1e-3
                      and s[1] <= y0 + 1e-3 and y1 <= s[3] + 1e-3]
            if not inside:
                misses += 1
                print(f"FAIL slots: {rail} pin segment {(x0, y0, x1, y1)} lies on no {rail} M9 strap of the abstract")
    if misses:
        fail(f"{misses} pin segments missing from the abstract")
    pins = {rail: sorted(pins[rail]) for rail in RAILS}
    for k in range(arguments.count):
        origin = k * arguments.slot_pitch
        for rail, offset in RAILS.items():
            other = RAILS["VSS" if rail == "VDD" else "VDD"]
            for rect in pins[rail]:
                if not under_pad(rect, origin, offset, arguments.bump_pitch, arguments.pad):
                    misses += 1
                    if misses <= 10:
                        kind = "under a pad of the other rail" if under_pad(
                            rect, origin, other, arguments.bump_pitch, arguments.pad) else "under no pad of its rail"
                        print(f"FAIL slots: slot {k} at x = {origin:g} um: {rail} segment {rect} {kind}")
        print(f"slot {k} at x = {origin:g} um: {sum(len(r) for r in pins.values())} supply segments checked")
    if misses:
        fail(f"{misses} supply segments off their pads at a {arguments.slot_pitch:g} um slot pitch")
    print(f"PASS slots: every VDD and VSS segment ({len(pins['VDD'])} and {len(pins['VSS'])}) lies under a pad "
          f"of its own rail in {arguments.count} slots at a {arguments.slot_pitch:g} um pitch")


if __name__ == "__main__":
    main()
