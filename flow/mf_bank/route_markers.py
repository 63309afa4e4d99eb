"""Detailed router's markers of one pass, by rule, layer and place.

Reads a marker report of the detailed router (the file that -output_drc and
-drc_report_iter_step write) and prints the markers by rule and layer, by
region of the bank, with the density of each region, and as a coarse map of
the outline. The regions are the two macros with their halos, the column
between them, the 3 um band of that column along each macro's pin edge, and
the full-width south part. A report that holds no marker or a line that the
script cannot read is an error.

usage: route_markers.py REPORT WIDTH HEIGHT MACRO_BOX MACRO_BOX [HALO]
       MACRO_BOX is x0,y0,x1,y1 in um; WIDTH and HEIGHT are the die's.
"""

import collections
import re
import sys

PIN_BAND = 3.0
MAP_COLUMNS = 9
MAP_ROWS = 16

TYPE_LINE = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
BOX_LINE = re.compile(
    r"^\s*bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*on Layer\s+(\S+)\s*$")
OTHER_LINE = re.compile(r"^\s*(srcs:|comment:|$)")


def read_markers(path):
    markers = []
    rule = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            match = TYPE_LINE.match(line)
            if match:
                rule = match.group(1)
                continue
            match = BOX_LINE.match(line)
            if match:
                if rule is None:
                    sys.exit(f"{path}:{number}: box without a violation type")
                x0, y0, x1, y1 = map(float, match.group(1, 2, 3, 4))
                markers.append((rule, match.group(5), (x0 + x1) / 2, (y0 + y1) / 2))
                rule = None
                continue
            if not OTHER_LINE.match(line):
                sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
    if not markers:
        sys.exit(f"{path}: no markers")
    return markers


def parse_box(text):
    values = [float(value) for value in text.split(",")]
    if len(values) != 4:
        sys.exit(f"macro box {text}: four values expected")
    return values


def main(argv):
    if len(argv) not in (6, 7):
        sys.exit(__doc__)
    markers = read_markers(argv[1])
    width, height = float(argv[2]), float(argv[3])
    macros = sorted((parse_box(argv[4]), parse_box(argv[5])))
    halo = float(argv[6]) if len(argv) == 7 else 2.0
    west, east = macros
    south_edge = min(west[1], east[1]) - halo
    column = (west[2] + halo, east[0] - halo)

    def region(x, y):
        if y < south_edge:
            return "south, full width"
        if x < column[0]:
            return "west macro and halo"
        if x > column[1]:
            return "east macro and halo"
        if x < column[0] + PIN_BAND or x > column[1] - PIN_BAND:
            return "column, pin-edge bands"
        return "column, middle"

    areas = {
        "south, full width": width * south_edge,
        "west macro and halo": column[0] * (height - south_edge),
        "east macro and halo": (width - column[1]) * (height - south_edge),
        "column, pin-edge bands": 2 * PIN_BAND * (height - south_edge),
        "column, middle": (column[1] - column[0] - 2 * PIN_BAND) * (height - south_edge),
    }

    print(f"{len(markers)} markers in {argv[1]}")
    print("\nby rule and layer (first 15)")
    for (rule, layer), count in collections.Counter((m[0], m[1]) for m in markers).most_common(15):
        print(f"  {count:7d}  {rule:24s} {layer}")

    print("\nby region: markers, area (um2), markers per 100 um2")
    by_region = collections.Counter(region(m[2], m[3]) for m in markers)
    for name, area in areas.items():
        count = by_region.get(name, 0)
        print(f"  {name:24s} {count:7d} {area:9.0f} {100 * count / area:8.1f}")

    print(f"\nmap, {MAP_COLUMNS} by {MAP_ROWS} bins, north at the top, markers per bin")
    grid = collections.Counter()
    for _, _, x, y in markers:
        column_index = min(MAP_COLUMNS - 1, max(0, int(x / width * MAP_COLUMNS)))
        row_index = min(MAP_ROWS - 1, max(0, int(y / height * MAP_ROWS)))
        grid[(column_index, row_index)] += 1
    for row_index in reversed(range(MAP_ROWS)):
        print("  " + " ".join(f"{grid[(c, row_index)]:5d}" for c in range(MAP_COLUMNS)))


if __name__ == "__main__":
    main(sys.argv)
