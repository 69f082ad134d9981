#!/usr/bin/env python3
"""Match every failing DRC marker of a sign-off run to a gap inside the SRAM abstract.

usage: check_sram_markers.py REPORT_JSON VIOLATIONS_TXT DEF LEF MACRO

The sign-off run draws a black-box macro from its LEF into the windows that the
deck reads, so the kit's own pin shapes and supply bars are checked against each
other. A marker passes here only when it is an edge of one of the macro's M4
shapes and another M4 shape of the same instance faces it across the gap.
Every other marker of a failing rule, and any failing drc item that is not a
rule, fails the check.
"""

import json
import re
import sys

LAYER = "M4"
SPACING = 0.040
TOLERANCE = 0.0005


def fail(message):
    print(f"FAIL check-sram-markers: {message}")
    sys.exit(1)


def read_lef(path, macro):
    shapes = []
    size = None
    inside = False
    owner = None
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                owner = words[1]
            elif words[0] == "OBS":
                owner = "OBS"
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer == LAYER:
                try:
                    x1, y1, x2, y2 = (float(word) for word in words[1:5])
                except ValueError:
                    fail(f"{path}:{number}: unreadable RECT")
                shapes.append((owner, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if size is None or not shapes:
        fail(f"{path}: no macro {macro} with {LAYER} shapes")
    return size, shapes


def read_def(path, macro):
    units = None
    instances = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match and match.group(2) == macro:
                name, _, x, y, orient = match.groups()
                instances.append((name, int(x), int(y), orient))
    if units is None:
        fail(f"{path}: no UNITS line")
    if not instances:
        fail(f"{path}: no placed instance of {macro}")
    return [(name, x / units, y / units, orient) for name, x, y, orient in instances]


# Placed shape of a LEF rectangle; the DEF point is the placed outline's lower left.
def place(rect, size, x, y, orient):
    owner, x1, y1, x2, y2 = rect
    width, height = size
    if orient == "N":
        return owner, x + x1, y + y1, x + x2, y + y2
    if orient == "FN":
        return owner, x + width - x2, y + y1, x + width - x1, y + y2
    if orient == "S":
        return owner, x + width - x2, y + height - y2, x + width - x1, y + height - y1
    if orient == "FS":
        return owner, x + x1, y + height - y2, x + x2, y + height - y1
    fail(f"orientation {orient} is not handled")


def near(a, b):
    return abs(a - b) <= TOLERANCE


# An edge marker lies on a side of one shape, and a second shape of the same
# instance starts within the spacing on the far side of it.
def matched(marker, shapes):
    x1, y1, x2, y2 = marker
    vertical = near(x1, x2)
    if not vertical and not near(y1, y2):
        return False
    for first in shapes:
        _, ax1, ay1, ax2, ay2 = first
        if vertical:
            if not (ay1 - TOLERANCE <= y1 and y2 <= ay2 + TOLERANCE):
                continue
            sides = [(ax2, 1)] if near(x1, ax2) else [(ax1, -1)] if near(x1, ax1) else []
        else:
            if not (ax1 - TOLERANCE <= x1 and x2 <= ax2 + TOLERANCE):
                continue
            sides = [(ay2, 1)] if near(y1, ay2) else [(ay1, -1)] if near(y1, ay1) else []
        for side, direction in sides:
            for second in shapes:
                if second is first:
                    continue
                _, bx1, by1, bx2, by2 = second
                if vertical:
                    facing = bx1 if direction > 0 else bx2
                    overlap = by1 < y2 + TOLERANCE and y1 < by2 + TOLERANCE
                else:
                    facing = by1 if direction > 0 else by2
                    overlap = bx1 < x2 + TOLERANCE and x1 < bx2 + TOLERANCE
                gap = (facing - side) * direction
                if overlap and TOLERANCE < gap < SPACING - TOLERANCE:
                    return True
    return False


def main():
    if len(sys.argv) != 6:
        fail(__doc__.strip().splitlines()[2])
    report_path, violations_path, def_path, lef_path, macro = sys.argv[1:]

    with open(report_path) as handle:
        report = json.load(handle)
    drc = report.get("checks", {}).get("drc")
    if drc is None:
        fail(f"{report_path} has no drc check")
    failing = [item for item in drc.get("items", []) if item.get("status") != "pass"]
    if drc.get("status") == "pass" and not failing:
        print("check-sram-markers: the drc check passed, nothing to match")
        return
    rules = set()
    for item in failing:
        if not item.get("name", "").startswith("rule/"):
            fail(f"drc item {item.get('name')} failed and is not a deck rule: {item.get('text')}")
        rules.add(item["name"][len("rule/"):])

    markers = {rule: set() for rule in rules}
    with open(violations_path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 5:
                fail(f"{violations_path}:{number}: unparsed line")
            if words[0] in rules:
                try:
                    markers[words[0]].add(tuple(float(word) for word in words[1:]))
                except ValueError:
                    fail(f"{violations_path}:{number}: unparsed line")

    size, rects = read_lef(lef_path, macro)
    instances = read_def(def_path, macro)
    placed = []
    for name, x, y, orient in instances:
        shapes = [place(rect, size, x, y, orient) for rect in rects]
        outline = place((None, 0.0, 0.0) + size, size, x, y, orient)[1:]
        placed.append((name, outline, shapes))

    unmatched = []
    for rule in sorted(rules):
        if not markers[rule]:
            fail(f"rule {rule} failed but {violations_path} lists no marker of it")
        count = 0
        for marker in sorted(markers[rule]):
            x1, y1, x2, y2 = marker
            owner = None
            for name, (ox1, oy1, ox2, oy2), shapes in placed:
                inside = ox1 - TOLERANCE <= x1 and x2 <= ox2 + TOLERANCE and oy1 - TOLERANCE <= y1 and y2 <= oy2 + TOLERANCE
                if not inside:
                    continue
                nearby = [shape for shape in shapes if shape[1] <= x2 + SPACING and x1 - SPACING <= shape[3]
                          and shape[2] <= y2 + SPACING and y1 - SPACING <= shape[4]]
                if matched(marker, nearby):
                    owner = name
                    break
            if owner is None:
                unmatched.append((rule, marker))
            else:
                count += 1
        print(f"{rule}: {len(markers[rule])} markers, {count} inside the {macro} abstract of {len(instances)} instances")
    for rule, marker in unmatched[:20]:
        print(f"unmatched {rule} at {' '.join(f'{value:.4f}' for value in marker)}")
    if unmatched:
        fail(f"{len(unmatched)} markers are not a gap inside the {macro} abstract")
    print(f"PASS check-sram-markers: every marker of {', '.join(sorted(rules))} lies inside the {macro} abstract")


if __name__ == "__main__":
    main()
