#!/usr/bin/env python3
"""Hold a routed ECO of prase_che to the frozen parts and the change budget of its base."""

import argparse
import sys
import time

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
FILLER_CLASSES = {"SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP"}
SKIPPED_SECTIONS = {
    "VIAS", "SPECIALNETS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "BLOCKAGES",
    "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "SLOTS", "PINPROPERTIES",
}
LISTED = 20
KINDS = {
    "macro": "SRAM", "sequential": "register", "clock": "clock-tree", "pin": "pin",
    "die": "die area", "budget": "budget", "parse": "parse",
}


class ParseError(Exception):
    pass


class Master:
    __slots__ = ("name", "kind", "subclass", "pins")

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.subclass = None
        self.pins = {}


class Component:
    __slots__ = ("master", "status", "x", "y", "orient")

    def __init__(self, master, status, x, y, orient):
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient

    def where(self):
        if self.status is None:
            return "unplaced"
        return f"({self.x} {self.y}) {self.orient}"


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        self.component_count = None
        self.pins = {}
        self.pin_count = None
        self.net_count = None
        self.clock_nets = 0
        self.clock_connections = []
        self.nets_read = 0
        self.ended = False


# LEF masters

def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            handle = open(path, encoding="latin-1")
        except OSError as error:
            raise ParseError(f"cannot read LEF {path}: {error.strerror}")
        master = None
        pin = None
        in_port = False
        in_obs = False
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) > 1:
                    master = Master(words[1])
                    masters[master.name] = master
                    pin = None
                    in_port = in_obs = False
                elif master is None:
                    continue
                elif pin is not None:
                    if key == "PORT":
                        in_port = True
                    elif key == "END" and len(words) == 1:
                        in_port = False
                    elif key == "END" and words[1] == pin:
                        pin = None
                    elif key == "DIRECTION" and not in_port and len(words) > 1:
                        master.pins[pin] = words[1].rstrip(";")
                elif in_obs:
                    if key == "END" and len(words) == 1:
                        in_obs = False
                elif key == "PIN" and len(words) > 1:
                    pin = words[1]
                    master.pins.setdefault(pin, None)
                elif key == "OBS":
                    in_obs = True
                elif key == "CLASS" and len(words) > 1:
                    master.kind = words[1].rstrip(";")
                    if len(words) > 2 and words[2] != ";":
                        master.subclass = words[2].rstrip(";")
                elif key == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
    return masters


def is_macro(master):
    return master.kind == "BLOCK"


def is_sequential(master):
    # Latches count with the flip-flops, being registers too. The clock gates
    # have CLK as well and are told apart by their GCLK output.
    return ("CLK" in master.pins or "GATE" in master.pins) and "GCLK" not in master.pins


def register_name(master):
    return "flip-flop" if "CLK" in master.pins else "latch"


def is_filler(master):
    name = master.name
    return (master.subclass in FILLER_CLASSES
            or name.startswith("sg13g2_fill_") or name.startswith("sg13g2_decap_")
            or "tap" in name.lower() or name == "sg13g2_antennanp")


# DEF reading

def parse_component(tokens, where):
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise ParseError(f"unparsed component statement at {where}: {' '.join(tokens)}")
    status = x = y = orient = None
    index = 3
    last = len(tokens) - 1
    try:
        while index < last:
            if tokens[index] != "+":
                raise ValueError
            key = tokens[index + 1]
            if key in PLACEMENTS:
                if tokens[index + 2] != "(" or tokens[index + 5] != ")":
                    raise ValueError
                status = key
                x = int(tokens[index + 3])
                y = int(tokens[index + 4])
                orient = tokens[index + 6]
                if orient not in ORIENTS:
                    raise ValueError
                index += 7
            elif key == "UNPLACED":
                index += 2
            elif key in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                index += 3
            elif key == "HALO":
                index += 2
                if tokens[index] == "SOFT":
                    index += 1
                for offset in range(4):
                    int(tokens[index + offset])
                index += 4
            elif key == "ROUTEHALO":
                int(tokens[index + 2])
                index += 5
            elif key == "PROPERTY":
                index += 2
                while index < last and tokens[index] != "+":
                    index += 2
            else:
                raise ValueError
    except (ValueError, IndexError):
        raise ParseError(f"unparsed component statement at {where}: {' '.join(tokens)}")
    if index != last:
        raise ParseError(f"unparsed component statement at {where}: {' '.join(tokens)}")
    return tokens[1], Component(tokens[2], status, x, y, orient)


def parse_pin(tokens, where):
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise ParseError(f"unparsed pin statement at {where}: {' '.join(tokens[:12])}")
    groups = {"attributes": [], "shapes": [], "placement": []}
    group = None
    for token in tokens[2:-1]:
        if token == "+":
            group = []
            continue
        if group is None:
            raise ParseError(f"unparsed pin statement at {where}: {' '.join(tokens[:12])}")
        if not group:
            if token in ("PORT", "LAYER", "POLYGON", "VIA"):
                groups["shapes"].append(group)
            elif token in PLACEMENTS:
                groups["placement"].append(group)
            else:
                groups["attributes"].append(group)
        group.append(token)
    return tokens[1], {kind: [" ".join(item) for item in items] for kind, items in groups.items()}


def read_def(path):
    layout = Layout(path)
    try:
        handle = open(path, encoding="latin-1")
    except OSError as error:
        raise ParseError(f"cannot read DEF {path}: {error.strerror}")
    section = None
    statement = []
    statement_line = 0
    net_name = None
    net_header = False
    net_use = None
    net_connections = []
    connection = None
    with handle:
        for number, line in enumerate(handle, 1):
            if section == "NETS":
                stripped = line.strip()
                if net_name is None:
                    if not stripped:
                        continue
                    if stripped.startswith("END NETS"):
                        section = None
                        continue
                    words = stripped.split()
                    if words[0] != "-" or len(words) < 2:
                        raise ParseError(f"unparsed net statement at {path}:{number}: {stripped[:80]}")
                    net_name = words[1]
                    del words[:2]
                    net_header = True
                    net_use = None
                    net_connections = []
                    connection = None
                elif net_header or "+ USE " in stripped:
                    words = stripped.split()
                else:
                    words = ()
                for index, word in enumerate(words):
                    if connection is not None:
                        if word == ")":
                            if len(connection) >= 2:
                                net_connections.append((connection[0], connection[1]))
                            connection = None
                        else:
                            connection.append(word)
                    elif net_header and word == "(":
                        connection = []
                    elif word == "+":
                        net_header = False
                        if words[index + 1:index + 2] == ["USE"] and index + 2 < len(words):
                            net_use = words[index + 2]
                if stripped.endswith(";"):
                    if net_use == "CLOCK":
                        layout.clock_nets += 1
                        layout.clock_connections.extend(
                            (net_name, instance, pin) for instance, pin in net_connections)
                    layout.nets_read += 1
                    net_name = None
                continue

            if section == "COMPONENTS":
                words = line.split()
                if not words:
                    continue
                if not statement:
                    if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                        section = None
                        continue
                    if words[0] == "-" and words[-1] == ";":
                        name, component = parse_component(words, f"{path}:{number}")
                        if name in layout.components:
                            raise ParseError(f"component {name} given twice in {path}")
                        layout.components[name] = component
                        continue
                    statement_line = number
                statement.extend(words)
                if words[-1] == ";":
                    name, component = parse_component(statement, f"{path}:{statement_line}")
                    if name in layout.components:
                        raise ParseError(f"component {name} given twice in {path}")
                    layout.components[name] = component
                    statement = []
                continue

            if section == "PINS":
                words = line.split()
                if not words:
                    continue
                if not statement:
                    if words[0] == "END" and len(words) > 1 and words[1] == "PINS":
                        section = None
                        continue
                    statement_line = number
                statement.extend(words)
                if words[-1] == ";":
                    name, pin = parse_pin(statement, f"{path}:{statement_line}")
                    if name in layout.pins:
                        raise ParseError(f"pin {name} given twice in {path}")
                    layout.pins[name] = pin
                    statement = []
                continue

            if section is not None:
                if line.startswith("END") and line.split()[:2] == ["END", section]:
                    section = None
                continue

            words = line.split()
            if not words:
                continue
            key = words[0]
            if statement:
                statement.extend(words)
                if words[-1] == ";":
                    layout.die = " ".join(statement[1:-1])
                    statement = []
            elif key == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 5 or not words[3].isdigit():
                    raise ParseError(f"unparsed UNITS statement at {path}:{number}")
                layout.units = int(words[3])
            elif key == "DIEAREA":
                if words[-1] == ";":
                    layout.die = " ".join(words[1:-1])
                else:
                    statement = list(words)
            elif key in ("COMPONENTS", "PINS", "NETS"):
                try:
                    count = int(words[1])
                except (IndexError, ValueError):
                    raise ParseError(f"unparsed {key} statement at {path}:{number}")
                if key == "COMPONENTS":
                    layout.component_count = count
                elif key == "PINS":
                    layout.pin_count = count
                else:
                    layout.net_count = count
                section = key
            elif key in SKIPPED_SECTIONS:
                section = key
            elif key == "END" and words[1:2] == ["DESIGN"]:
                layout.ended = True
                break

    # completeness
    if section is not None or statement or net_name is not None:
        raise ParseError(f"{path} ends inside its {section or 'DIEAREA'} section")
    if not layout.ended:
        raise ParseError(f"{path} has no END DESIGN, so it may be cut short")
    if layout.units is None:
        raise ParseError(f"{path} has no UNITS statement")
    if layout.die is None:
        raise ParseError(f"{path} has no DIEAREA")
    if layout.component_count is None:
        raise ParseError(f"{path} has no COMPONENTS section")
    if layout.pin_count is None:
        raise ParseError(f"{path} has no PINS section")
    if layout.net_count is None:
        raise ParseError(f"{path} has no NETS section, so no clock nets")
    for section, said, read in (("COMPONENTS", layout.component_count, len(layout.components)),
                                ("PINS", layout.pin_count, len(layout.pins)),
                                ("NETS", layout.net_count, layout.nets_read)):
        if said != read:
            raise ParseError(f"{path}: {section} gives {said} statements, {read} were read")
    return layout


# cells by kind

def check_masters(layout, masters):
    for name, component in layout.components.items():
        if component.master not in masters:
            raise ParseError(f"master {component.master} of {name} in {layout.path} "
                             "is in none of the LEFs")


# The clock tree is taken as the cells that drive a USE CLOCK net: the clock
# buffers and inverters and the clock gates. SOURCE TIMING can't tell them
# apart, because the router writes it on every cell that timing repair added,
# hold buffers and tie cells included.
def clock_drivers(layout, masters):
    drivers = {}
    for net, instance, pin in layout.clock_connections:
        if instance == "PIN" or instance == "*":
            continue
        component = layout.components.get(instance)
        if component is None:
            raise ParseError(f"clock net {net} in {layout.path} names unknown instance {instance}")
        directions = masters[component.master].pins
        if pin not in directions:
            raise ParseError(f"clock net {net} in {layout.path} names pin {pin}, "
                             f"which {component.master} does not have")
        if directions[pin] == "OUTPUT":
            drivers[instance] = net
    return drivers


# comparison

def compare(start, eco, masters, limits):
    failures = []
    figures = []
    tally = {}

    def fail(kind, message, change=None):
        failures.append((kind, message))
        if change:
            tally[change] = tally.get(change, 0) + 1

    # die area and pins
    if start.units != eco.units:
        fail("die", f"DEF units changed from {start.units} to {eco.units} per micron")
    if start.die != eco.die:
        fail("die", f"die area changed from {start.die} to {eco.die}")
    for name, pin in start.pins.items():
        other = eco.pins.get(name)
        if other is None:
            fail("pin", f"pin {name} removed")
            continue
        for kind, words in (("placement", "placement"), ("shapes", "layer or shape"),
                            ("attributes", "net, direction or use")):
            if pin[kind] != other[kind]:
                fail("pin", f"pin {name} changed {words} from "
                     f"{'; '.join(pin[kind]) or 'none'} to {'; '.join(other[kind]) or 'none'}")
    for name in eco.pins:
        if name not in start.pins:
            fail("pin", f"pin {name} added")

    # clock tree
    start_tree = clock_drivers(start, masters)
    eco_tree = clock_drivers(eco, masters)
    for layout, tree in ((start, start_tree), (eco, eco_tree)):
        if not tree:
            fail("clock", f"no cell drives a USE CLOCK net in {layout.path}, "
                 "so the clock tree can't be compared")

    # cells
    placed = 0
    fillers_start = 0
    added = removed = resized = moved = 0
    counts = {"macro": 0, "sequential": 0}
    for name, cell in start.components.items():
        master = masters[cell.master]
        if is_filler(master):
            fillers_start += 1
            continue
        macro = is_macro(master)
        sequential = is_sequential(master)
        if macro:
            counts["macro"] += 1
        elif sequential:
            counts["sequential"] += 1
        if cell.status is not None and not macro:
            placed += 1
        if macro:
            label, kind = "SRAM", "macro"
        elif sequential:
            label, kind = register_name(master), "sequential"
        elif name in start_tree:
            label, kind = "clock-tree cell", "clock"
        else:
            label = kind = None

        other = eco.components.get(name)
        if other is None:
            removed += 1
            if label:
                fail(kind, f"{label} {name} ({cell.master}) removed", f"{label}s removed")
            continue
        if other.master != cell.master:
            resized += 1
            if kind == "sequential":
                fail(kind, f"{label} {name} changed master from {cell.master} to {other.master} "
                     f"(resizing a {label} changes a frozen cell too)", f"{label}s resized")
            elif label:
                fail(kind, f"{label} {name} changed master from {cell.master} to {other.master}",
                     f"{label}s resized")
            elif is_sequential(masters[other.master]):
                fail("sequential", f"{name} became a register ({cell.master} to {other.master}), "
                     "and no fix may add one", "registers added")
            continue
        # A change from PLACED to FIXED alone is no move.
        if (other.status is None, other.x, other.y) != (cell.status is None, cell.x, cell.y):
            moved += 1
            if label:
                fail(kind, f"{label} {name} moved from {cell.where()} to {other.where()}",
                     f"{label}s moved")
        elif other.orient != cell.orient:
            moved += 1
            if label:
                fail(kind, f"{label} {name} changed orientation from {cell.orient} to {other.orient}",
                     f"{label}s reoriented")

    fillers_eco = 0
    for name, cell in eco.components.items():
        master = masters[cell.master]
        if is_filler(master):
            fillers_eco += 1
            continue
        base = start.components.get(name)
        if base is not None and not is_filler(masters[base.master]):
            continue
        added += 1
        if is_macro(master):
            fail("macro", f"SRAM {name} ({cell.master}) added", "SRAMs added")
        elif is_sequential(master):
            fail("sequential", f"{register_name(master)} {name} ({cell.master}) added, "
                 "and no fix may add a register", "registers added")
    for name, net in eco_tree.items():
        if name in start_tree:
            continue
        if name in start.components:
            fail("clock", f"{name} drives clock net {net} in the ECO but no clock net in the base",
                 "clock-tree cells added")
        else:
            fail("clock", f"clock-tree cell {name} added on clock net {net}", "clock-tree cells added")

    # budget
    if placed == 0:
        fail("budget", f"{start.path} has no placed cells to measure the moves against")
        share = 0.0
    else:
        share = 100.0 * moved / placed
    changed = added + resized
    figures.append(f"eco: placed cells in the base: {placed} (standard cells with a location, "
                   "without the SRAMs and the fill, decap, tap and antenna diode cells)")
    figures.append(f"eco: frozen in the base: {counts['macro']} SRAMs, "
                   f"{counts['sequential']} flip-flops and latches, "
                   f"{len(start_tree)} clock-tree cells (the drivers of its {start.clock_nets} "
                   "USE CLOCK nets), "
                   f"{len(start.pins)} pins")
    figures.append(f"eco: cells added: {added}")
    figures.append(f"eco: cells removed: {removed}")
    figures.append(f"eco: cells resized: {resized} (same name, other master)")
    figures.append(f"eco: cells moved: {moved} (same name and master, other location or orientation), "
                   f"{share:.2f}% of the base's placed cells, limit {limits.max_moved_pct:g}%")
    figures.append(f"eco: added + resized: {changed}, limit {limits.max_changed}")
    changes = ", ".join(f"{count} {change}" for change, count in tally.items())
    figures.append(f"eco: frozen cells changed: {changes or 'none'}")
    figures.append(f"eco: fill, decap, tap and diode cells, not counted above: "
                   f"{fillers_start} in the base, {fillers_eco} in the ECO")
    if changed > limits.max_changed:
        fail("budget", f"added + resized is {changed}, over the budget of {limits.max_changed}")
    if share > limits.max_moved_pct:
        fail("budget", f"moved cells are {share:.2f}% of the base's placed cells, "
             f"over the limit of {limits.max_moved_pct:g}%")
    return figures, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="routed DEF of the base")
    parser.add_argument("--eco", required=True, help="routed DEF of the ECO")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell or SRAM LEF")
    parser.add_argument("--report", help="file for the figures and every failure")
    parser.add_argument("--max-changed", type=int, default=1000)
    parser.add_argument("--max-moved-pct", type=float, default=3.0)
    arguments = parser.parse_args()

    began = time.monotonic()
    print(f"eco: start {arguments.start}, ECO {arguments.eco}")
    try:
        masters = read_lefs(arguments.lef)
        start = read_def(arguments.start)
        eco = read_def(arguments.eco)
        check_masters(start, masters)
        check_masters(eco, masters)
        figures, failures = compare(start, eco, masters, arguments)
    except ParseError as error:
        figures = []
        failures = [("parse", str(error))]
    figures.append(f"eco: run time {time.monotonic() - began:.1f} s")

    # results
    report = [f"eco: start {arguments.start}, ECO {arguments.eco}"] + figures
    report += [f"CHECK-FAIL: {message}" for _, message in failures]
    for line in figures:
        print(line)
    by_kind = {}
    for kind, message in failures:
        by_kind.setdefault(kind, []).append(message)
    for kind, messages in by_kind.items():
        for message in messages[:LISTED]:
            print(f"CHECK-FAIL: {message}")
        if len(messages) > LISTED:
            where = f", all in {arguments.report}" if arguments.report else ""
            print(f"CHECK-FAIL: {len(messages)} {KINDS[kind]} failures, "
                  f"{len(messages) - LISTED} not listed here{where}")
    if not failures:
        report.append("CHECK-PASS: eco frozen")
        print("CHECK-PASS: eco frozen")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
