#!/usr/bin/env python3
"""Where each unit lands in a placed layout, the worst bin in each zone, and the nets across the middle row."""

import argparse
import math
import sys
from collections import defaultdict

from check_floorplan import CheckFailed, macro_box, master_of, read_def, read_lef, read_settings, spread

ZONES = ["lane channel", "estimate channel", "spine south", "spine middle", "spine north", "other"]

# With a centre column the lane channel is split by column and spine, and
# each spine has its own segments.
ZONES_TWO_SPINES = ["lane west", "lane w-spine", "lane centre", "lane e-spine", "lane east", "estimate channel",
                    "w-spine south", "w-spine middle", "w-spine north", "e-spine south", "e-spine middle",
                    "e-spine north", "other"]


def unit_of(name):
    parts = name.split("/")
    if parts[0].startswith("g_lane"):
        return parts[0].split(".")[0]
    if parts[0].startswith("spare_"):
        return "spares"
    if len(parts) == 1:
        return "top"
    return parts[0]


def macro_bands(lef, components):
    """Spines as (west, east) edges, west to east, and the rows' edges."""
    boxes = [macro_box(lef, record) for record in components.values()
             if master_of(lef, record["master"])["class"] == "BLOCK"]
    if len(boxes) not in (6, 9):
        raise CheckFailed(f"{len(boxes)} macros, three rows of two or of three need six or nine")
    columns = []
    for box in sorted(boxes):
        if columns and box[0] < columns[-1][1]:
            columns[-1] = (columns[-1][0], max(columns[-1][1], box[2]))
        else:
            columns.append((box[0], box[2]))
    if len(columns) != len(boxes) // 3:
        raise CheckFailed(f"macros stand in {len(columns)} columns, not {len(boxes) // 3}")
    spines = [(columns[index][1], columns[index + 1][0]) for index in range(len(columns) - 1)]
    rows = sorted({(round(b[1], 2), round(b[3], 2)) for b in boxes})
    if len(rows) < 3:
        raise CheckFailed(f"macros stand in {len(rows)} rows, not three")
    south_top = max(top for bottom, top in rows if bottom == rows[0][0])
    north_bottom = min(bottom for bottom, top in rows if bottom == rows[-1][0])
    middle = [row for row in rows if row[0] > south_top and row[1] < north_bottom]
    if not middle:
        raise CheckFailed("no middle macro row between the south and north rows")
    return spines, south_top, min(b for b, _ in middle), max(t for _, t in middle), north_bottom


def zone_of(x, y, bands):
    spines, south_top, middle_bottom, middle_top, north_bottom = bands
    if len(spines) == 2:
        return zone_of_two_spines(x, y, bands)
    west, east = spines[0]
    spine = west <= x <= east
    if south_top <= y < middle_bottom:
        return "lane channel"
    if middle_top <= y < north_bottom:
        return "estimate channel"
    if spine and y < south_top:
        return "spine south"
    if spine and middle_bottom <= y < middle_top:
        return "spine middle"
    if spine and y >= north_bottom:
        return "spine north"
    return "other"


def zone_of_two_spines(x, y, bands):
    spines, south_top, middle_bottom, middle_top, north_bottom = bands
    (west_a, west_b), (east_a, east_b) = spines
    if south_top <= y < middle_bottom:
        if x < west_a:
            return "lane west"
        if x <= west_b:
            return "lane w-spine"
        if x < east_a:
            return "lane centre"
        if x <= east_b:
            return "lane e-spine"
        return "lane east"
    if middle_top <= y < north_bottom:
        return "estimate channel"
    for name, (left, right) in (("w-spine", spines[0]), ("e-spine", spines[1])):
        if left <= x <= right:
            if y < south_top:
                return f"{name} south"
            if middle_bottom <= y < middle_top:
                return f"{name} middle"
            return f"{name} north"
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="the block's setup.tcl")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--growth", type=float, default=1.0,
                        help="factor on every bin's cell area for what repair, the tree and hold add later")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.settings, None)
        lef = {}
        for path in [settings["tech_lef"], settings["cell_lef"], *settings["macro_lefs"]]:
            read_lef(path, lef)
        placed = read_def(arguments.placed)
        components = placed.get("components")
        if not components or not placed.get("rows") or "nets" not in placed:
            raise CheckFailed(f"{arguments.placed} lacks components, rows or nets")
        bands = macro_bands(lef, components)
    except (CheckFailed, OSError, ValueError, KeyError) as error:
        print(f"unit_zones: {error}", file=sys.stderr)
        return 1

    area = defaultdict(lambda: defaultdict(float))
    position = {}
    size = settings["bin_size"]
    llx = min(row[1] for row in placed["rows"])
    lly = min(row[2] for row in placed["rows"])
    urx = max(row[1] + row[3] * row[4] for row in placed["rows"])
    ury = max(row[2] + lef["sites"][row[0]][1] for row in placed["rows"])
    columns = math.ceil((urx - llx) / size)
    rows = math.ceil((ury - lly) / size)
    free = [[0.0] * columns for _ in range(rows)]
    used = [[0.0] * columns for _ in range(rows)]
    for site, x, y, count, step in placed["rows"]:
        spread((x, y, x + count * step, y + lef["sites"][site][1]), llx, lly, size, columns, rows, free)
    for name, record in components.items():
        master = master_of(lef, record["master"])
        if master["class"] == "BLOCK" or record["x"] is None:
            continue
        if record["master"].startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        x = record["x"] + master["width"] / 2
        y = record["y"] + master["height"] / 2
        position[name] = (x, y)
        area[unit_of(name)][zone_of(x, y, bands)] += master["width"] * master["height"]
        spread((record["x"], record["y"], record["x"] + master["width"], record["y"] + master["height"]),
               llx, lly, size, columns, rows, used)

    spines, south_top, middle_bottom, middle_top, north_bottom = bands
    zones = ZONES if len(spines) == 1 else ZONES_TWO_SPINES
    width = 16 if len(spines) == 1 else 14
    spine_text = ", ".join(f"x {west:.1f} to {east:.1f}" for west, east in spines)
    print(f"zones: spine{'s' if len(spines) > 1 else ''} {spine_text} um, lane channel y {south_top:.1f} to "
          f"{middle_bottom:.1f}, middle row y {middle_bottom:.1f} to {middle_top:.1f}, estimate channel y "
          f"{middle_top:.1f} to {north_bottom:.1f}")
    print(f"{'unit':20s} {'um2':>9s}" + "".join(f" {zone:>{width}s}" for zone in zones))
    totals = defaultdict(float)
    for unit in sorted(area):
        whole = sum(area[unit].values())
        print(f"{unit:20s} {whole:9.0f}"
              + "".join(f" {100 * area[unit][zone] / whole:{width - 1}.1f}%" for zone in zones))
        for zone in zones:
            totals[zone] += area[unit][zone]

    print(f"bins of {size:.0f} um with at least half their area in rows, cell area x {arguments.growth:g}:")
    for zone in zones:
        worst, where, count, row_area = 0.0, None, 0, 0.0
        for row in range(rows):
            for column in range(columns):
                x = llx + (column + 0.5) * size
                y = lly + (row + 0.5) * size
                if zone_of(x, y, bands) != zone:
                    continue
                row_area += free[row][column]
                if free[row][column] < 0.5 * size * size:
                    continue
                count += 1
                density = arguments.growth * used[row][column] / free[row][column]
                if density > worst:
                    worst, where = density, (llx + column * size, lly + row * size)
        if count:
            average = arguments.growth * totals[zone] / row_area if row_area else 0.0
            print(f"  {zone:18s} {count:5d} bins, mean {100 * average:5.1f}%, worst {100 * worst:5.1f}% "
                  f"at ({where[0]:.0f}, {where[1]:.0f})")

    crossing = 0
    through_spine = [0] * len(spines)
    for net, record in placed["nets"].items():
        points = [position[comp] for comp, _ in record["connections"] if comp in position]
        for comp, _ in record["connections"]:
            if comp == "PIN" or comp not in components:
                continue
            master = master_of(lef, components[comp]["master"])
            if master["class"] == "BLOCK":
                box = macro_box(lef, components[comp])
                points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        if len(points) < 2:
            continue
        low = min(y for _, y in points)
        high = max(y for _, y in points)
        if low < middle_bottom and high > middle_top:
            crossing += 1
            for index, (west, east) in enumerate(spines):
                if any(west <= x <= east for x, _ in points):
                    through_spine[index] += 1
    if len(spines) == 1:
        print(f"nets with pins both below and above the middle row: {crossing}, "
              f"{through_spine[0]} of them with a pin in the spine's columns")
    else:
        print(f"nets with pins both below and above the middle row: {crossing}, {through_spine[0]} of them "
              f"with a pin in the west spine's columns, {through_spine[1]} in the east spine's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
