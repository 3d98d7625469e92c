#!/usr/bin/env python3
"""Sites for spare cell islands, chosen from the registers' placed positions."""

import argparse
import math
import os
import sys

import numpy as np

FORMATS = """\
file formats (coordinates in um, '#' starts a comment, blank lines are skipped):
  --registers  one register a line: x y unit
               the unit is the rest of the line and may hold spaces
               (e.g. "412.3 980.1 SRAM capture")
  --blocked    one area without rows a line: x0 y0 x1 y1
               (an SRAM with its halo)
  --out        one island a line: name x y, the island's centre, in the
               order of choice (i000, i001, ...)

Registers must lie within --reach minus --margin of an island's centre. Each
unit then gets islands until --island-logic times the islands within that
distance of any of its registers reaches --need. Any unread line, an empty
file, a register that no site can serve or more islands than --max-islands
is an error (exit 1)."""


def fail(message):
    print(f"spare_sites: {message}", file=sys.stderr)
    sys.exit(1)


def numbers(text, count, where):
    fields = text.split()
    if len(fields) < count:
        fail(f"{where}: expected {count} numbers: {text.strip()}")
    try:
        values = [float(field) for field in fields[:count]]
    except ValueError:
        fail(f"{where}: unread number in: {text.strip()}")
    if not all(math.isfinite(value) for value in values):
        fail(f"{where}: number out of range in: {text.strip()}")
    return values, fields[count:]


def data_lines(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"can't read {path}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0]
        if text.strip():
            yield f"{path}:{number}", text


def read_registers(path):
    points = []
    units = []
    for where, text in data_lines(path):
        (x, y), rest = numbers(text, 2, where)
        if not rest:
            fail(f"{where}: no unit: {text.strip()}")
        points.append((x, y))
        units.append(" ".join(rest))
    if not points:
        fail(f"no registers in {path}")
    return np.array(points), units


def read_areas(path):
    areas = []
    for where, text in data_lines(path):
        (x0, y0, x1, y1), rest = numbers(text, 4, where)
        if rest:
            fail(f"{where}: extra fields: {text.strip()}")
        if x1 <= x0 or y1 <= y0:
            fail(f"{where}: empty area: {text.strip()}")
        areas.append((x0, y0, x1, y1))
    if not areas:
        fail(f"no areas in {path}")
    return np.array(areas)


# rows of a compressed table: every value of the listed rows, row by row
def gather(start, values, rows):
    begin = start[rows]
    length = start[rows + 1] - begin
    if not length.sum():
        return values[:0]
    offset = np.repeat(begin - np.cumsum(length) + length, length)
    return values[offset + np.arange(length.sum())]


def compressed(keys, values, size):
    order = np.argsort(keys, kind="stable")
    start = np.zeros(size + 1, dtype=np.int64)
    np.cumsum(np.bincount(keys, minlength=size), out=start[1:])
    return start, values[order]


def main():
    parser = argparse.ArgumentParser(description=__doc__, epilog=FORMATS,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--registers", required=True, help="placed registers, x y unit")
    parser.add_argument("--blocked", help="areas without rows, x0 y0 x1 y1")
    parser.add_argument("--core", required=True, help='core area, "x0 y0 x1 y1" in um')
    parser.add_argument("--reach", type=float, default=100.0,
                        help="Manhattan distance from a register to its spares, um (default 100)")
    parser.add_argument("--margin", type=float, default=20.0,
                        help="part of the reach held back for the island's extent and "
                             "legalization, um (default 20)")
    parser.add_argument("--island-logic", type=int, default=12,
                        help="logic gates in an island, not counting buffers and tie cells (default 12)")
    parser.add_argument("--island-width", type=float, default=40.0, help="um (default 40)")
    parser.add_argument("--island-height", type=float, default=7.56, help="two rows, um (default 7.56)")
    parser.add_argument("--need", type=int, default=50,
                        help="logic gates each unit must reach (default 50)")
    parser.add_argument("--grid", type=float, default=10.0, help="pitch of the candidate sites, um (default 10)")
    parser.add_argument("--max-islands", type=int, help="fail if more islands are needed")
    parser.add_argument("--out", required=True, help="island sites, name x y")
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    (core_x0, core_y0, core_x1, core_y1), rest = numbers(args.core, 4, "--core")
    if rest or core_x1 <= core_x0 or core_y1 <= core_y0:
        fail(f"--core is not an area: {args.core}")
    radius = args.reach - args.margin
    if radius <= 0 or args.grid <= 0 or args.island_logic <= 0:
        fail("--reach must exceed --margin, and --grid and --island-logic must be positive")
    points, units = read_registers(args.registers)
    blocked = read_areas(args.blocked) if args.blocked else np.zeros((0, 4))

    outside = ((points[:, 0] < core_x0) | (points[:, 0] > core_x1)
               | (points[:, 1] < core_y0) | (points[:, 1] > core_y1))
    if outside.any():
        first = int(np.flatnonzero(outside)[0])
        fail(f"{int(outside.sum())} registers outside the core, the first at "
             f"{points[first, 0]:g} {points[first, 1]:g} ({units[first]})")

    # candidate sites, row by row from the bottom, so the lowest index is
    # the lowest y and then the lowest x
    half_width = args.island_width / 2
    half_height = args.island_height / 2
    grid_x0 = core_x0 + half_width
    grid_y0 = core_y0 + half_height
    columns = int(math.floor((core_x1 - half_width - grid_x0) / args.grid + 1e-9)) + 1
    rows = int(math.floor((core_y1 - half_height - grid_y0) / args.grid + 1e-9)) + 1
    if columns < 1 or rows < 1:
        fail("the core is smaller than an island")
    grid_x = grid_x0 + args.grid * np.arange(columns)
    grid_y = grid_y0 + args.grid * np.arange(rows)
    site_x = np.tile(grid_x, rows)
    site_y = np.repeat(grid_y, columns)
    free = np.ones(site_x.size, dtype=bool)
    for x0, y0, x1, y1 in blocked:
        free &= ~((site_x + half_width > x0) & (site_x - half_width < x1)
                  & (site_y + half_height > y0) & (site_y - half_height < y1))
    site_of_cell = np.full(site_x.size, -1, dtype=np.int64)
    site_of_cell[free] = np.arange(int(free.sum()))
    site_x = site_x[free]
    site_y = site_y[free]
    sites = site_x.size
    if not sites:
        fail("no candidate site outside the blocked areas")

    # register and site pairs within the radius
    column_near = np.rint((points[:, 0] - grid_x0) / args.grid).astype(np.int64)
    row_near = np.rint((points[:, 1] - grid_y0) / args.grid).astype(np.int64)
    span = int(math.ceil(radius / args.grid)) + 1
    pair_register = []
    pair_site = []
    register_index = np.arange(len(points))
    for row_step in range(-span, span + 1):
        for column_step in range(-span, span + 1):
            column = column_near + column_step
            row = row_near + row_step
            inside = (column >= 0) & (column < columns) & (row >= 0) & (row < rows)
            cell = np.where(inside, row * columns + column, 0)
            site = np.where(inside, site_of_cell[cell], -1)
            distance = (np.abs(grid_x[np.clip(column, 0, columns - 1)] - points[:, 0])
                        + np.abs(grid_y[np.clip(row, 0, rows - 1)] - points[:, 1]))
            keep = (site >= 0) & (distance <= radius + 1e-6)
            pair_register.append(register_index[keep])
            pair_site.append(site[keep])
    pair_register = np.concatenate(pair_register)
    pair_site = np.concatenate(pair_site)

    served = np.bincount(pair_register, minlength=len(points))
    if not served.all():
        lonely = np.flatnonzero(served == 0)
        listed = "; ".join(f"{points[i, 0]:g} {points[i, 1]:g} ({units[i]})" for i in lonely[:5])
        fail(f"{lonely.size} registers have no site within {radius:g} um: {listed}")

    site_start, site_registers = compressed(pair_site, pair_register, sites)
    register_start, register_sites = compressed(pair_register, pair_site, len(points))

    # every register served: greedy cover
    chosen = []
    uncovered = np.bincount(pair_site, minlength=sites)
    covered = np.zeros(len(points), dtype=bool)
    while True:
        site = int(np.argmax(uncovered))
        if uncovered[site] == 0:
            break
        chosen.append(site)
        reached = site_registers[site_start[site]:site_start[site + 1]]
        fresh = reached[~covered[reached]]
        covered[fresh] = True
        uncovered -= np.bincount(gather(register_start, register_sites, fresh), minlength=sites)
    cover_islands = len(chosen)

    # every unit reaches its logic gates: more islands among its registers
    unit_names = sorted(set(units))
    unit_number_of = {unit: number for number, unit in enumerate(unit_names)}
    unit_of_register = np.array([unit_number_of[unit] for unit in units])
    islands_needed = -(-args.need // args.island_logic)
    is_chosen = np.zeros(sites, dtype=bool)
    is_chosen[chosen] = True
    unit_islands = {}
    for unit_number, unit in enumerate(unit_names):
        members = np.flatnonzero(unit_of_register == unit_number)
        reach_count = np.bincount(gather(register_start, register_sites, members), minlength=sites)
        while np.count_nonzero(is_chosen & (reach_count > 0)) < islands_needed:
            spare_room = reach_count.copy()
            spare_room[is_chosen] = 0
            candidates = np.flatnonzero(spare_room)
            if chosen and candidates.size:
                gap = (np.abs(site_x[candidates, None] - site_x[None, chosen])
                       + np.abs(site_y[candidates, None] - site_y[None, chosen]))
                spare_room[candidates[gap.min(axis=1) < args.island_width]] = 0
            site = int(np.argmax(spare_room))
            if spare_room[site] == 0:
                fail(f"{unit}: no free site within {radius:g} um of its registers for island "
                     f"{np.count_nonzero(is_chosen & (reach_count > 0)) + 1} of {islands_needed}")
            chosen.append(site)
            is_chosen[site] = True
        unit_islands[unit] = (members.size, int(np.count_nonzero(is_chosen & (reach_count > 0))))

    if args.max_islands is not None and len(chosen) > args.max_islands:
        fail(f"{len(chosen)} islands needed, over the limit of {args.max_islands}")

    try:
        with open(args.out, "w") as handle:
            for number, site in enumerate(chosen):
                handle.write(f"i{number:03d} {site_x[site]:.2f} {site_y[site]:.2f}\n")
    except OSError as error:
        fail(f"can't write {args.out}: {error}")

    print(f"islands {len(chosen)} ({cover_islands} to serve every register, "
          f"{len(chosen) - cover_islands} more for the units) from {sites} candidate sites")
    print(f"registers {len(points)}, every one within {radius:g} um of an island")
    print(f"{'unit':24s} {'registers':>9s} {'islands':>7s} {'logic':>6s}")
    for unit in unit_names:
        count, islands = unit_islands[unit]
        print(f"{unit:24s} {count:9d} {islands:7d} {islands * args.island_logic:6d}")
    print(f"'islands': islands within {radius:g} um of any register of the unit, "
          f"'logic' their logic gates at {args.island_logic} an island")


if __name__ == "__main__":
    main()
