#!/usr/bin/env python3
"""Detailed-routing violations by place and kind, for the run records.

Usage: drc_places.py ROUTE_DRC_REPORT LAYOUT_DEF
"""
import collections
import re
import sys

MACRO_SIZES = {
    "fakeram_256x128": (16.72, 84.0),
    "fakeregfile_128x64": (8.36, 33.6),
    "fakeregfile_32x46": (6.08, 16.8),
}
PIN_EDGE_REACH = 3.0
MOUTH_DEPTH = 10.0

COMPONENT = re.compile(r"\s*- (\S+) (fake\w+) \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)")
UNITS = re.compile(r"UNITS DISTANCE MICRONS (\d+)")
BOX = re.compile(r"\s*bbox = \(\s*([-\d.]+), ([-\d.]+)\s*\) - \(\s*([-\d.]+), ([-\d.]+)\s*\) on Layer (\S+)")


def read_macros(path):
    units = None
    macros = []
    with open(path) as layout:
        for line in layout:
            found = UNITS.search(line)
            if found:
                units = int(found.group(1))
            found = COMPONENT.match(line)
            if found:
                name, master, x, y, orient = found.groups()
                width, height = MACRO_SIZES[master]
                macros.append((name.replace("\\", ""), master, int(x) / units,
                               int(y) / units, width, height, orient))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or not macros:
        sys.exit(f"{path}: no units or no macros found")
    return macros


def read_violations(path):
    violations = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if line.startswith("violation type:"):
                current = {"kind": line.split(":", 1)[1].strip()}
            elif line.strip().startswith("srcs:"):
                current["sources"] = line.split(":", 1)[1].strip()
            elif line.strip().startswith("bbox"):
                found = BOX.match(line)
                if not found or current is None:
                    sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
                x0, y0, x1, y1 = map(float, found.groups()[:4])
                current.update(x=(x0 + x1) / 2, y=(y0 + y1) / 2, layer=found.group(5))
                violations.append(current)
                current = None
            elif line.strip():
                sys.exit(f"{path}:{number}: cannot read '{line.strip()}'")
    return violations


def short_name(name):
    parts = name.split(".")
    return ".".join(parts[-4:-2]) if len(parts) > 3 else name


def place_of(violation, macros, data_top):
    x, y = violation["x"], violation["y"]
    for name, master, left, bottom, width, height, orient in macros:
        if master == "fakeram_256x128":
            continue
        pin_x = left if orient == "N" else left + width
        if bottom - 1 <= y <= bottom + height + 1 and abs(x - pin_x) <= PIN_EDGE_REACH:
            return "pin edge of " + short_name(name)
        if left - 1 <= x <= left + width + 1 and bottom - 1 <= y <= bottom + height + 1:
            return "over a link or state macro"
    if data_top - 2 <= y <= data_top + MOUTH_DEPTH:
        return "channel mouths"
    if y < data_top - 2:
        for name, master, left, bottom, width, height, orient in macros:
            if master == "fakeram_256x128" and left <= x <= left + width:
                return "over the data macros"
        return "column channels and gaps"
    return "elsewhere"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    macros = read_macros(sys.argv[2])
    violations = read_violations(sys.argv[1])
    data_top = max(bottom + height for _, master, _, bottom, _, height, _ in macros
                   if master == "fakeram_256x128")

    places = collections.Counter()
    kinds = collections.Counter()
    squares = collections.Counter()
    for violation in violations:
        place = place_of(violation, macros, data_top)
        places[place] += 1
        kinds[(place, violation["kind"], violation["layer"])] += 1
        if place == "elsewhere":
            squares[(20 * int(violation["x"] // 20), 20 * int(violation["y"] // 20))] += 1

    print(f"violations {len(violations)}")
    for place, count in places.most_common():
        print(f"{count:6d}  {place}")
    print()
    for (place, kind, layer), count in kinds.most_common(12):
        print(f"{count:6d}  {place}, {kind}, {layer}")
    print()
    for (x, y), count in squares.most_common(5):
        print(f"{count:6d}  elsewhere, 20 um square at ({x}, {y}) um")


if __name__ == "__main__":
    main()
