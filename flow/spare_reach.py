#!/usr/bin/env python3
"""Spare gates within reach of each unit's registers, from a placed DEF."""

import argparse
import re
import sys
from collections import defaultdict

import numpy as np

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
NET_START = re.compile(r"^\s*-\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"spare_reach: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} has no UNITS line")
    scale = float(units.group(1))
    try:
        components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
        nets = text[text.index("\nNETS"):text.index("\nEND NETS")]
    except ValueError:
        fail(f"{path} has no COMPONENTS or NETS section")
    cells = {}
    for statement in components.split(";")[1:]:
        line = " ".join(statement.split())
        if not line:
            continue
        match = COMPONENT.match(line)
        if not match:
            fail(f"unread component: {line[:100]}")
        name, master, _, x, y = match.groups()
        cells[name] = (master, int(x) / scale, int(y) / scale)
    connections = []
    for statement in nets.split(";")[1:]:
        if not statement.strip():
            continue
        head = NET_START.match(statement)
        if not head:
            fail(f"unread net: {statement.strip()[:100]}")
        routing = statement.find("+ ROUTED")
        pins = CONNECTION.findall(statement if routing < 0 else statement[:routing])
        connections.append([(inst, pin) for inst, pin in pins if inst != "PIN"])
    return cells, connections


def unit_of(name):
    clean = name.replace("\\", "")
    parts = clean.split("/")
    if parts[0].startswith("g_lane"):
        return parts[0].split(".")[0]
    if parts[0] == "u_control" and len(parts) > 2 and parts[1] == "u_ahb_slave":
        return "u_control/u_ahb_slave"
    return parts[0]


def reach_of(points, spare_xy, logic, reach):
    reached = np.zeros(len(spare_xy), dtype=bool)
    logic_near = np.zeros(len(points), dtype=np.int64)
    nearest = np.zeros(len(points))
    for start in range(0, len(points), 1024):
        block = points[start:start + 1024]
        distance = (np.abs(block[:, None, 0] - spare_xy[None, :, 0])
                    + np.abs(block[:, None, 1] - spare_xy[None, :, 1]))
        within = distance <= reach
        reached |= within.any(axis=0)
        logic_near[start:start + 1024] = np.count_nonzero(within & logic[None, :], axis=1)
        nearest[start:start + 1024] = distance.min(axis=1)
    return reached, logic_near, nearest


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--reach", type=float, default=100.0, help="Manhattan distance, um")
    parser.add_argument("--need", type=int, default=50,
                        help="spare logic gates (not buffers or tie cells) each unit must reach (default 50)")
    parser.add_argument("--register-need", type=int, default=12,
                        help="spare logic gates each register must reach (default 12, the logic gates "
                             "of one island)")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--not-gates", default="sg13g2_tielo", help="spare masters that are not gates")
    args = parser.parse_args()

    cells, connections = read_def(args.def_path)
    spares = [(x, y, master) for name, (master, x, y) in cells.items()
              if name.startswith(args.spare_prefix) and master not in args.not_gates.split(",")]
    if not spares:
        fail("no spare gates in the layout")
    spare_xy = np.array([(x, y) for x, y, _ in spares])
    logic = np.array([not (master.startswith("sg13g2_buf") or master.startswith("sg13g2_tie"))
                      for _, _, master in spares])

    registers = defaultdict(list)
    is_register = {}
    for name, (master, x, y) in cells.items():
        flop = "dfrbp" in master
        is_register[name] = flop
        if flop:
            registers[unit_of(name)].append((name, x, y))

    # capture registers: loads of an SRAM's output pins, directly or
    # through one gate
    macros = {name for name, (master, _, _) in cells.items() if master.startswith("RM_IHPSG13")}
    if not macros:
        fail("no SRAM in the layout")
    driven_by = {}
    for pins in connections:
        for inst, pin in pins:
            driven_by.setdefault((inst, pin), pins)
    capture = set()
    for pins in connections:
        if not any(inst in macros and pin.startswith("A_DOUT") for inst, pin in pins):
            continue
        for inst, pin in pins:
            if inst in macros:
                continue
            if is_register.get(inst):
                capture.add(inst)
    for name in capture:
        master, x, y = cells[name]
        registers["SRAM capture"].append((name, x, y))

    print(f"{'unit':24s} {'registers':>9s} {'spares':>7s} {'logic':>6s} {'near':>6s} {'farthest':>9s} "
          f"{'misses':>6s}")
    short = []
    missing = []
    missed = set()
    for unit in sorted(registers):
        names = [name for name, _, _ in registers[unit]]
        points = np.array([(x, y) for _, x, y in registers[unit]])
        reached, logic_near, nearest = reach_of(points, spare_xy, logic, args.reach)
        within = int(np.count_nonzero(reached))
        within_logic = int(np.count_nonzero(reached & logic))
        near = float(np.mean(nearest <= args.reach))
        farthest = float(nearest.max())
        misses = [name for name, count in zip(names, logic_near) if count < args.register_need]
        print(f"{unit:24s} {len(points):9d} {within:7d} {within_logic:6d} {100 * near:5.0f}% {farthest:8.1f}u "
              f"{len(misses):6d}")
        if within_logic < args.need:
            short.append(unit)
        if misses:
            missing.append(f"{unit} ({len(misses)})")
            missed.update(misses)
    print(f"spare gates {len(spares)}; 'spares': gates within {args.reach:g} um (Manhattan) of any register "
          f"of the unit, 'logic' the same without buffers and tie cells, 'near' the share of the unit's "
          f"registers with a spare gate within {args.reach:g} um, 'farthest' the worst register's distance "
          f"to its nearest spare gate, 'misses' the registers with fewer than {args.register_need} spare "
          f"logic gates within {args.reach:g} um")
    if short:
        print(f"spare_reach: under {args.need} spare logic gates within {args.reach:g} um of: "
              f"{', '.join(short)}", file=sys.stderr)
    if missed:
        print(f"spare_reach: {len(missed)} registers with under {args.register_need} spare logic gates "
              f"within {args.reach:g} um, in: {', '.join(missing)}", file=sys.stderr)
    if short or missed:
        sys.exit(1)
    print(f"every unit reaches {args.need} or more spare logic gates, and every register "
          f"{args.register_need} or more")

if __name__ == "__main__":
    main()
