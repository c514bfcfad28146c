#!/usr/bin/env python3
"""Overflow of a global route's congestion report (global_route -congestion_report_file)
by direction and region of the top: the spine, the slot rows and the margins, each split
into gcells with no capacity (over a slot, where nothing of that direction may pass) and
gcells with some; then the spine's overflow in 20 um columns.

Usage: congestion_markers.py REPORT. Used for records r29 and r30; not part of any check.
"""
import collections
import re
import sys

# the top's outline (flow/gce_top/setup.tcl): margin, slot row, spine, slot row, margin
MARGIN = 8.64
SLOT = 129.6
SPINE = 60.48
SPINE_SOUTH = MARGIN + SLOT
SPINE_NORTH = SPINE_SOUTH + SPINE
DIE_NORTH = 2 * MARGIN + 2 * SLOT + SPINE

MARKER = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs:[^\n]*\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\)")


def region(y):
    if SPINE_SOUTH <= y < SPINE_NORTH:
        return "spine"
    if y < MARGIN or y >= DIE_NORTH - MARGIN:
        return "margin"
    return "slot rows"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: congestion_markers.py REPORT")
    text = open(sys.argv[1]).read()
    markers = MARKER.findall(text)
    if text.count("violation type:") != len(markers):
        sys.exit("congestion_markers: %d markers, %d parsed" % (text.count("violation type:"), len(markers)))
    gcells = collections.Counter()
    overflow = collections.Counter()
    columns = collections.Counter()
    for direction, capacity, _usage, over, x, y in markers:
        key = (direction, region(float(y)), "no capacity" if capacity == "0" else "capacity")
        gcells[key] += 1
        overflow[key] += int(over)
        if region(float(y)) == "spine":
            columns[int(float(x) // 20) * 20] += int(over)
    print("direction region kind gcells overflow")
    for key in sorted(gcells):
        print("%s %s %s %d %d" % (*key, gcells[key], overflow[key]))
    print("spine overflow by 20 um column: " + " ".join("%d:%d" % (x, columns[x]) for x in sorted(columns)))


if __name__ == "__main__":
    main()
