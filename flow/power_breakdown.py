#!/usr/bin/env python3
"""Power of a signed-off block by class, unit, clock gate and SRAM, from the sign-off's power and activity."""

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

TOLERANCE = 0.005

FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns",
           "workload_energy_nj")
CLASSES = ("clock", "sequential", "combinational", "macro")
CLASS_FIGURES = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
                 "combinational": "combinational_power_mw", "macro": "macro_power_mw"}
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

CLOCK_GATE = "sg13g2_slgcp_1"
BUFFER_CELL = re.compile(r"_(buf|inv|dlygate\w*|dlyb\w*)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
REGISTER_CLOCK_PINS = ("CLK", "GATE", "GATE_N")
MACRO_CLOCK_PIN = re.compile(r"^[A-Z]_CLK$")
SRAM_PINS = ("A_MEN", "A_REN", "A_WEN")

TOP_SHARED = "top (shared)"
TOP_OTHER = "top (other cells)"

# The six-lane grade's units. A unit starts at the left margin and its parts
# are indented below it. A line holds a label and then its instance patterns,
# or the label alone where that is also the pattern. A part's patterns are
# relative to its unit, a part label given again adds patterns, and '*'
# matches within one level of the hierarchy.
GRADE_UNITS = """\
u_control
  u_ahb_slave
  u_sequencer
  crossings  u_descriptor_crossing u_pop_crossing u_report_crossing
  crossings  u_busy_sync u_core_reset_to_hclk u_fabric_reset_to_core u_core_reset_sync
u_input_writer
u_sample_store
  u_bank[0]
  u_bank[1]
  u_bank[2]
  u_bank[3]
  u_bank[4]
  u_bank[5]
u_posterior_store
  u_sram[0]
  u_sram[1]
u_channel_store
g_lane[0].u_lane
g_lane[1].u_lane
g_lane[2].u_lane
g_lane[3].u_lane
g_lane[4].u_lane
g_lane[5].u_lane
u_accumulator
u_estimate
  u_group_divider
  g_second_divider.u_group_divider
  u_cordic
u_output
"""
GRADE_UNITS_NAME = "the six-lane grade's unit list"


class PowerError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise PowerError(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise PowerError(f"{where}: {text!r} is not a finite number")
    return value


def unescape(name):
    if "\\" not in name:
        return name
    if "\\\\" not in name:
        return name.replace("\\", "")
    return re.sub(r"\\(.)", r"\1", name)


def open_text(path):
    try:
        return open(path, encoding="utf-8")
    except (OSError, UnicodeDecodeError) as error:
        raise PowerError(f"cannot read {path}: {getattr(error, 'strerror', None) or error}")


def differs(value, reference):
    return abs(value - reference) > TOLERANCE * abs(reference) + 1e-9


# sign-off reports

def read_report(path):
    try:
        with open_text(path) as source:
            report = json.load(source)
    except (json.JSONDecodeError, UnicodeDecodeError) as error:
        raise PowerError(f"{path}: not JSON: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise PowerError(f"{path}: no figures")
    missing = [name for name in FIGURES if isinstance(figures.get(name), bool)
               or not isinstance(figures.get(name), (int, float)) or not math.isfinite(figures[name])]
    if missing:
        raise PowerError(f"{path}: figures missing or not numbers: {', '.join(missing)}")
    if figures["workload_ns"] <= 0:
        raise PowerError(f"{path}: workload_ns is {figures['workload_ns']}")
    return report


def read_instances(path):
    instances = {}
    with open_text(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise PowerError(f"{path}: no header line '{' '.join(HEADER)}' "
                             f"(the first line is '{' '.join(header)[:80]}')")
        for line_number, line in enumerate(source, 2):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise PowerError(f"{where}: unparsed line: {line.strip()[:120]}")
            if fields[0] in instances:
                raise PowerError(f"{where}: instance {fields[0]} listed twice")
            instances[fields[0]] = (fields[1], *(number(field, where) for field in fields[2:]))
    if not instances:
        raise PowerError(f"{path}: no instances")
    return instances


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path, clock):
    activity = {}
    with open_text(path) as source:
        for line_number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            # the block that hands the values to the pins and ports ends the file
            if text.startswith("foreach "):
                break
            match = ACTIVITY_LINE.match(text)
            if not match:
                raise PowerError(f"{path}:{line_number}: unparsed line: {text[:120]}")
            where = f"{path}:{line_number}"
            activity[unescape(match.group(1))] = (number(match.group(2), where), number(match.group(3), where))
    if clock not in activity:
        raise PowerError(f"{path}: no activity for the clock port {clock}")
    if activity[clock][0] <= 0:
        raise PowerError(f"{path}: the clock port {clock} never toggles")
    return activity


# routed DEF

PIN_ENTRY = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    cells = {}
    nets = {}
    closed = set()
    section = None
    net = None
    in_routing = False
    with open_text(path) as source:
        for line in source:
            text = line.strip()
            if section is None:
                word = text.split(" ", 1)[0]
                if word in ("COMPONENTS", "NETS"):
                    section = word
                continue
            if text.startswith("END "):
                if text.split()[1] == section:
                    closed.add(section)
                    section = None
                continue
            if section == "COMPONENTS":
                if text.startswith("- "):
                    fields = text.split()
                    if len(fields) < 3:
                        raise PowerError(f"{path}: unparsed component: {text[:120]}")
                    cells[unescape(fields[1])] = fields[2]
                continue

            # a net's pins come before its first '+' or its closing ';'
            if in_routing:
                in_routing = not text.endswith(";")
                continue
            if text.startswith("- "):
                name = text.split()[1]
                net = nets.setdefault(unescape(name), [])
                text = text[2 + len(name):]
            elif net is None:
                continue
            head, plus, _ = text.partition("+")
            for match in PIN_ENTRY.finditer(head):
                net.append((unescape(match.group(1)), unescape(match.group(2))))
            if plus or text.endswith(";"):
                in_routing = bool(plus) and not text.endswith(";")
                net = None
    missing = [name for name in ("COMPONENTS", "NETS") if name not in closed]
    if missing:
        raise PowerError(f"{path}: no {' or '.join(missing)} section")
    if not cells:
        raise PowerError(f"{path}: no components")
    return cells, nets


# units

class Row:
    def __init__(self, unit, part=""):
        self.unit = unit
        self.part = part
        self.power = dict.fromkeys(CLASSES, 0.0)
        self.apportioned = 0.0
        self.registers = []


def pattern_regex(pattern):
    return "".join("[^/]*" if piece == "*" else re.escape(piece) for piece in re.split(r"(\*)", pattern))


def parse_units(text, where):
    units = []
    for line_number, line in enumerate(text.splitlines(), 1):
        content = line.split("#", 1)[0].rstrip()
        if not content.strip():
            continue
        fields = content.split()
        label, patterns = fields[0], fields[1:] or fields[:1]
        if content[0] not in " \t":
            if any(unit["label"] == label for unit in units):
                raise PowerError(f"{where}:{line_number}: unit {label} listed twice")
            units.append({"label": label, "patterns": patterns, "parts": {}})
        elif not units:
            raise PowerError(f"{where}:{line_number}: a part before any unit: {content.strip()}")
        else:
            units[-1]["parts"].setdefault(label, []).extend(patterns)
    if not units:
        raise PowerError(f"{where}: no units")
    return units


def matches(pattern, levels, names):
    if "*" not in pattern:
        return pattern in levels or pattern in names
    regex = re.compile(f"{pattern_regex(pattern)}$")
    return any(regex.match(name) for name in levels) or any(regex.match(name) for name in names)


class Units:
    def __init__(self, units, where):
        self.where = where
        self.rows = []
        self.units = []
        self.patterns = []
        for unit in units:
            regex = "|".join(pattern_regex(pattern) for pattern in unit["patterns"])
            self.patterns += [(pattern, [pattern]) for pattern in unit["patterns"]]
            parts = []
            for label, patterns in unit["parts"].items():
                relative = "|".join(pattern_regex(pattern) for pattern in patterns)
                row = Row(unit["label"], label)
                parts.append((re.compile(f"(?:{regex})/(?:{relative})(?:/|$)"), row))
                self.rows.append(row)
                for pattern in patterns:
                    shown = f"{unit['patterns'][0]}/{pattern}" if len(unit["patterns"]) == 1 else \
                        f"{pattern} under {unit['label']}"
                    self.patterns.append((shown, [f"{base}/{pattern}" for base in unit["patterns"]]))
            rest = Row(unit["label"], "rest" if parts else "")
            self.rows.append(rest)
            self.units.append((unit["label"], re.compile(f"(?:{regex})(?:/|$)"), parts, rest))
        self.shared = Row(TOP_SHARED)
        self.other = Row(TOP_OTHER)
        self.rows += [self.shared, self.other]
        self.rest_of = {label: rest for label, _, _, rest in self.units}

    def row_of(self, name):
        for _, match, parts, rest in self.units:
            if match.match(name):
                for part_match, row in parts:
                    if part_match.match(name):
                        return row
                return rest
        return None

    def check_patterns(self, names):
        # A pattern matches an instance or a level of the hierarchy above one.
        levels = set()
        for name in names:
            while "/" in name:
                name = name.rsplit("/", 1)[0]
                if name in levels:
                    break
                levels.add(name)
        for shown, alternatives in self.patterns:
            if not any(matches(pattern, levels, names) for pattern in alternatives):
                raise PowerError(f"unit pattern {shown} of {self.where} matches no instance")

    def grouped(self):
        """Each unit's label and rows, then the two top-level rows."""
        for label, _, parts, rest in self.units:
            yield label, [row for _, row in parts] + [rest]
        yield TOP_SHARED, [self.shared]
        yield TOP_OTHER, [self.other]


# classes

def instance_class(name, cell):
    if cell.startswith("RM_"):
        return "macro"
    if name.rsplit("/", 1)[-1].startswith("clkbuf") or cell == CLOCK_GATE:
        return "clock"
    if "sdfr" in cell or "dfr" in cell or "dll" in cell:
        return "sequential"
    return "combinational"


# clock network

class Network:
    def __init__(self, cells, nets):
        self.cells = cells
        self.nets = nets
        self.pins = defaultdict(dict)
        for net, entries in nets.items():
            for instance, pin in entries:
                if instance != "PIN":
                    self.pins[instance][pin] = net
        self.drivers = {}

    def net(self, instance, pin):
        return self.pins.get(instance, {}).get(pin)

    def driver(self, net):
        if net not in self.drivers:
            found = None
            for instance, pin in self.nets.get(net, ()):
                if instance == "PIN":
                    found = found or ("PIN", pin)
                elif pin in OUTPUT_PINS or self.cells.get(instance, "").startswith("RM_") and "DOUT" in pin:
                    found = (instance, pin)
                    break
            self.drivers[net] = found
        return self.drivers[net]

    def trace_up(self, instance, pin):
        # Buffers, inverters and clock gates lead back to the clock port. Any
        # other driver ends the trace with no port.
        path = []
        net = self.net(instance, pin)
        while net is not None and len(path) < 1000:
            driver = self.driver(net)
            if driver is None:
                break
            name, out = driver
            if name == "PIN":
                return path, out
            cell = self.cells[name]
            if cell == CLOCK_GATE and out == "GCLK":
                path.append(name)
                net = self.net(name, "CLK")
            elif BUFFER_CELL.search(cell) and out in ("X", "Y"):
                path.append(name)
                net = self.net(name, "A")
            else:
                break
        return path, None

    def loads(self, instance):
        for out in ("X", "Y"):
            net = self.net(instance, out)
            if net is not None:
                return [entry for entry in self.nets[net] if entry != (instance, out)]
        return []


# breakdown

def check_def(instances, cells, paths):
    unknown = [name for name in instances if name not in cells]
    if unknown:
        raise PowerError(f"{len(unknown)} instances of {paths['instances']} are not in {paths['def']}, "
                         f"such as {unknown[0]}")
    unpowered = [name for name in cells if name not in instances]
    if unpowered:
        raise PowerError(f"{len(unpowered)} components of {paths['def']} have no power in "
                         f"{paths['instances']}, such as {unpowered[0]}")
    changed = [name for name, values in instances.items() if values[0] != cells[name]]
    if changed:
        name = changed[0]
        raise PowerError(f"{len(changed)} instances have another cell in {paths['def']}, such as {name} "
                         f"({instances[name][0]} against {cells[name]})")


def class_sums(instances, kind, figures, report_path):
    sums = {key: dict.fromkeys(CLASSES, 0.0) for key in ("internal", "switching", "leakage", "total")}
    for name, (_, internal, switching, leakage, total) in instances.items():
        group = kind[name]
        sums["internal"][group] += internal * 1e3
        sums["switching"][group] += switching * 1e3
        sums["leakage"][group] += leakage * 1e3
        sums["total"][group] += total * 1e3
    check = [(group, CLASS_FIGURES[group], sums["total"][group], figures[CLASS_FIGURES[group]])
             for group in CLASSES]
    for key, figure in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                        ("leakage", "leakage_power_mw"), ("total", "power_mw")):
        check.append((key, figure, sum(sums[key].values()), figures[figure]))
    wrong = [f"{group} {value:.3f} mW against {figure} {reference:.3f} mW"
             for group, figure, value, reference in check if differs(value, reference)]
    if wrong:
        raise PowerError(f"class sums differ from {report_path} by more than {TOLERANCE:.1%}: "
                         + "; ".join(wrong))
    return sums, check


def clock_sinks(network, instances, kind, row_of, units):
    sink_rows = defaultdict(Counter)
    nearest_gate = {}
    root_of = {}
    unrooted = []
    for name, group in kind.items():
        if group == "sequential":
            pins = [pin for pin in REGISTER_CLOCK_PINS if network.net(name, pin)][:1]
        elif group == "macro":
            pins = sorted(pin for pin in network.pins.get(name, {}) if MACRO_CLOCK_PIN.match(pin))
        else:
            continue
        if not pins:
            unrooted.append(f"{name} (no clock pin on a net)")
            continue
        counted = set()
        for pin in pins:
            path, root = network.trace_up(name, pin)
            if root is None:
                unrooted.append(f"{name} {pin}")
                continue
            root_of.setdefault(name, root)
            for cell in path:
                if cell not in counted and kind[cell] == "clock" and row_of[cell] is None:
                    sink_rows[cell][row_of[name] or units.other] += 1
                counted.add(cell)
            gates = [cell for cell in path if instances[cell][0] == CLOCK_GATE]
            if group == "sequential" and gates:
                nearest_gate[name] = gates[0]
    if unrooted:
        raise PowerError(f"{len(unrooted)} register or SRAM clock pins do not trace back to a block pin "
                         f"through buffers, inverters and clock gates, such as {unrooted[0]}")
    return sink_rows, nearest_gate, root_of


def share_units(instances, kind, row_of, units, network, sink_rows):
    resolved = {}

    def load_rows(name, stack):
        if name in resolved:
            return resolved[name]
        if name in stack:
            return {None}
        stack.add(name)
        rows = set()
        for instance, _ in network.loads(name):
            cell = network.cells.get(instance, "")
            if instance == "PIN":
                rows.add(None)
            elif "antenna" in cell:
                continue
            elif row_of[instance] is not None:
                rows.add(row_of[instance])
            elif kind[instance] == "clock":
                rows.update(sink_rows[instance] or {None})
            elif BUFFER_CELL.search(cell):
                rows.update(load_rows(instance, stack))
            else:
                rows.add(None)
        resolved[name] = rows or {None}
        return resolved[name]

    apportioned = 0.0
    buffers = Counter()
    for name, (cell, _, _, _, total) in instances.items():
        power = total * 1e3
        group = kind[name]
        row = row_of[name]
        if row is not None:
            row.power[group] += power
        elif group == "clock" and sink_rows.get(name):
            counts = sink_rows[name]
            sinks = sum(counts.values())
            for target, count in counts.items():
                target.power[group] += power * count / sinks
                target.apportioned += power * count / sinks
            apportioned += power
        elif group == "clock":
            units.shared.power[group] += power
        elif BUFFER_CELL.search(cell):
            rows = load_rows(name, set())
            owners = {target.unit for target in rows if target is not None}
            if None in rows or len(owners) != 1:
                target = units.shared
            elif len(rows) == 1:
                target = next(iter(rows))
            else:
                target = units.rest_of[owners.pop()]
            target.power[group] += power
            buffers["shared" if target is units.shared else "unit"] += 1
            buffers["shared_mw" if target is units.shared else "unit_mw"] += power
        else:
            units.other.power[group] += power
    return apportioned, buffers


def register_activity(registers, row_of, units, network, activity, root_of):
    absent = []
    for name in registers:
        base = name.replace("/", ".")
        clock_pin = next(pin for pin in REGISTER_CLOCK_PINS if network.net(name, pin))
        output = next((pin for pin in ("Q", "Q_N") if network.net(name, pin)), "Q")
        root = root_of[name]
        entries = [activity.get(f"{base}.{clock_pin}"), activity.get(f"{base}.{output}"), activity.get(root)]
        if None in entries:
            absent.append(f"{name} ({clock_pin}, {output} or the clock port {root})")
            continue
        clock_toggles, output_toggles, root_toggles = (entry[0] for entry in entries)
        if root_toggles <= 0:
            raise PowerError(f"the clock port {root} of {name} never toggles")
        (row_of[name] or units.other).registers.append(
            (root, clock_toggles / root_toggles, 2 * output_toggles / root_toggles))
    if absent:
        raise PowerError(f"activity.tcl has no entry for {len(absent)} register pins, such as {absent[0]}")


def breakdown(args):
    paths = {"report": os.path.join(args.signoff, "report.json"),
             "instances": os.path.join(args.signoff, "power", "instances.tsv"),
             "activity": os.path.join(args.signoff, "activity", "activity.tcl"),
             "def": args.def_file}
    if args.units:
        paths["units"] = args.units
    missing = [path for path in paths.values() if not os.path.isfile(path)]
    if missing:
        raise PowerError(f"missing file: {', '.join(missing)}")
    if args.windows < 1:
        raise PowerError(f"--windows must be 1 or more, not {args.windows}")

    report = read_report(paths["report"])
    figures = report["figures"]
    instances = read_instances(paths["instances"])
    activity = read_activity(paths["activity"], args.clock)
    cells, nets = read_def(paths["def"])
    if args.units:
        with open_text(args.units) as source:
            units = Units(parse_units(source.read(), args.units), args.units)
    else:
        units = Units(parse_units(GRADE_UNITS, GRADE_UNITS_NAME), GRADE_UNITS_NAME)
    check_def(instances, cells, paths)

    kind = {name: instance_class(name, values[0]) for name, values in instances.items()}
    sums, check = class_sums(instances, kind, figures, paths["report"])

    units.check_patterns(instances)
    row_of = {name: units.row_of(name) for name in instances}
    network = Network(cells, nets)
    sink_rows, nearest_gate, root_of = clock_sinks(network, instances, kind, row_of, units)
    apportioned, buffers = share_units(instances, kind, row_of, units, network, sink_rows)
    unit_total = sum(sum(row.power.values()) for row in units.rows)
    class_total = sum(sums["total"].values())
    if differs(unit_total, class_total):
        raise PowerError(f"the units add up to {unit_total:.3f} mW, not {class_total:.3f} mW")

    registers = [name for name, group in kind.items() if group == "sequential"]
    register_activity(registers, row_of, units, network, activity, root_of)

    # clock gates
    gated = Counter(nearest_gate.values())
    gates = []
    for name in sorted(name for name, values in instances.items() if values[0] == CLOCK_GATE):
        base = name.replace("/", ".")
        clock_in = activity.get(f"{base}.CLK")
        clock_out = activity.get(f"{base}.GCLK")
        if clock_in is None or clock_out is None:
            raise PowerError(f"activity.tcl has no entry for the CLK or GCLK pin of the clock gate {name}")
        if clock_in[0] <= 0:
            raise PowerError(f"the CLK pin of the clock gate {name} never toggles")
        _, root = network.trace_up(name, "CLK")
        if root is None or root not in activity:
            raise PowerError(f"the clock of the clock gate {name} does not trace back to a block pin with activity")
        gates.append({"instance": name, "registers": gated[name], "enable_duty": clock_out[0] / clock_in[0],
                      "clock": root, "clock_share": clock_out[0] / activity[root][0],
                      "power_mw": instances[name][4] * 1e3})
    ungated = Counter((row_of[name].unit if row_of[name] else TOP_OTHER)
                      for name in registers if name not in nearest_gate)
    ungated = {label: ungated[label] for label, _ in units.grouped() if ungated[label]}

    # SRAMs
    period_ns = 2e9 / activity[args.clock][0]
    cycles = figures["workload_ns"] / period_ns
    srams = []
    for name in sorted(name for name, group in kind.items() if group == "macro"):
        base = name.replace("/", ".")
        entry = {"instance": name, "cell": instances[name][0], "power_mw": instances[name][4] * 1e3}
        for pin in SRAM_PINS:
            value = activity.get(f"{base}.{pin}")
            if value is None:
                raise PowerError(f"activity.tcl has no entry for {pin} of the SRAM {name}")
            entry[pin] = {"duty": value[1], "workload_cycles": value[1] * cycles,
                          "window_cycles": value[1] * cycles / args.windows}
        entry["energy_per_window_nj"] = entry["power_mw"] * figures["workload_ns"] / args.windows * 1e-3
        srams.append(entry)

    return {"paths": paths, "report": report, "figures": figures, "sums": sums, "check": check,
            "units": units, "apportioned": apportioned, "buffers": buffers, "registers": len(registers),
            "gated": len(nearest_gate), "gates": gates, "ungated": ungated, "srams": srams,
            "clock": args.clock, "period_ns": period_ns, "cycles": cycles, "windows": args.windows}


# output

def mw(value):
    # a small figure is not printed as zero
    return "< 0.001" if 0 < value < 0.0005 else f"{value:.3f}"


def share(value, total):
    if not total:
        return "no power"
    return "< 0.1%" if 0 < value / total < 0.0005 else f"{100 * value / total:.1f}%"


def grouped_figures(group_rows):
    power = dict.fromkeys(CLASSES, 0.0)
    for row in group_rows:
        for group in CLASSES:
            power[group] += row.power[group]
    registers = [entry for row in group_rows for entry in row.registers]
    return power, registers


def difference(value, reference):
    if not reference:
        return f"{mw(value - reference)} mW"
    text = f"{100 * (value - reference) / reference:+.2f}%"
    return "0.00%" if text in ("+0.00%", "-0.00%") else text


def mean(values):
    return sum(values) / len(values)


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())
    return lines + [""]


def literal(text):
    return f"``{text}``" if text else ""


def render(result):
    figures = result["figures"]
    report = result["report"]
    sums = result["sums"]
    units = result["units"]
    total = figures["power_mw"]
    paths = result["paths"]
    clock = result["clock"]
    buffers = result["buffers"]
    lines = [".. Generated by flow/power_breakdown.py from these files:", ""]
    lines[1:1] = [f"   {path}" for path in paths.values()]

    folder = os.path.dirname(paths["report"]) or "."
    lines += [f"The sign-off of ``{report.get('name') or 'the block'}`` in ``{folder}`` "
              f"(verdict {report.get('verdict', 'not given')}) gives {mw(total)} mW over a workload of "
              f"{figures['workload_ns']:,.0f} ns. That is {result['cycles']:,.0f} cycles of ``{clock}`` at "
              f"{result['period_ns']:.3f} ns, the period given by the port's toggle rate in the activity, "
              f"and {result['windows']} windows.", ""]

    # classes
    dynamic = {group: sums["internal"][group] + sums["switching"][group] for group in CLASSES}
    leakage = sum(sums["leakage"].values())
    class_rows = [("Clock tree and clock gates", dynamic["clock"]),
                  ("Registers, internal", sums["internal"]["sequential"]),
                  ("Registers, switching", sums["switching"]["sequential"]),
                  ("Combinational logic", dynamic["combinational"]),
                  ("SRAM macros", dynamic["macro"]),
                  ("Leakage of all cells", leakage)]
    lines += list_table("Power by class", ["Class", "mW", "Share"],
                        [[label, mw(value), share(value, total)] for label, value in class_rows]
                        + [["Total", mw(sum(value for _, value in class_rows)),
                            share(sum(value for _, value in class_rows), total)]])
    lines += ["Each class row holds internal and switching power only, and the leakage of all classes is "
              "given in one row. With their leakage the classes agree with the sign-off report within "
              f"{TOLERANCE:.1%}. Macros are the ``RM_*`` cells, the clock class is the ``clkbuf*`` "
              f"instances and the ``{CLOCK_GATE}`` gates, and registers are the ``sdfr``, ``dfr`` and "
              "``dll`` cells.", ""]
    lines += list_table("Classes against the sign-off report",
                        ["Figure", "This breakdown, mW", "Report, mW", "Difference"],
                        [[literal(figure), mw(value), mw(reference),
                          difference(value, reference)]
                         for _, figure, value, reference in result["check"]])

    # units
    unit_rows = []
    for label, group_rows in units.grouped():
        power, _ = grouped_figures(group_rows)
        unit_total = sum(power.values())
        unit_rows.append([literal(label) if label.startswith(("u_", "g_")) else label, ""]
                         + [mw(power[group]) for group in CLASSES] + [mw(unit_total), share(unit_total, total)])
        if len(group_rows) > 1:
            for row in group_rows:
                row_total = sum(row.power.values())
                unit_rows.append(["", literal(row.part) if row.part != "rest" else "rest"]
                                 + [mw(row.power[group]) for group in CLASSES]
                                 + [mw(row_total), share(row_total, total)])
    lines += list_table("Power by unit, mW",
                        ["Unit", "Part", "Clock", "Sequential", "Combinational", "Macro", "Total", "Share"],
                        unit_rows)
    lines += [f"The top-level clock buffers ({mw(result['apportioned'])} mW) are apportioned to the units. "
              "Their nets in the DEF are walked down from each buffer's output to the register and SRAM clock "
              "pins it reaches, and its power is shared among the units of those pins in proportion to their "
              "number. Other top-level buffers, such as hold and fanout buffers, count in the unit that holds "
              "all their loads, and in that unit's rest where the loads lie in several of its parts. Where the "
              f"loads lie in several units or at a block pin, a buffer counts as {TOP_SHARED}, and so does a "
              "top-level clock buffer that reaches no register or SRAM. Of the other buffers, "
              f"{buffers['unit']:,} ({mw(buffers['unit_mw'])} mW) count in a unit and {buffers['shared']:,} "
              f"({mw(buffers['shared_mw'])} mW) as {TOP_SHARED}. {TOP_OTHER.capitalize()} holds the "
              "remaining top-level cells (spare cells, tie cells, antenna diodes, fill).", ""]

    # clock gates
    gates = result["gates"]
    lines += list_table("Clock gates", ["Gate", "Registers behind it", "Enable duty", "Clock", "Clock edges passed",
                                        "Power, mW"],
                        [[literal(gate["instance"]), f"{gate['registers']:,}", f"{gate['enable_duty']:.3f}",
                          gate["clock"], f"{gate['clock_share']:.3f}", mw(gate["power_mw"])] for gate in gates])
    lines += [f"Of {result['registers']:,} registers, {result['gated']:,} "
              f"({share(result['gated'], result['registers'])}) are behind a clock gate. A register is "
              "counted behind the first gate that its clock net leads back to through buffers and inverters. "
              "The enable duty is the gate's GCLK toggles over its CLK toggles, and the edges passed are its "
              "GCLK toggles over those of the clock port. The two differ for a gate behind another gate.", ""]
    ungated = result["ungated"]
    lines += list_table("Registers behind no clock gate", ["Unit", "Registers"],
                        [[literal(unit) if unit.startswith(("u_", "g_")) else unit, f"{count:,}"]
                         for unit, count in ungated.items()]
                        + [["Total", f"{sum(ungated.values()):,}"]])

    # SRAMs
    sram_rows = []
    for sram in result["srams"]:
        sram_rows.append([literal(sram["instance"]), mw(sram["power_mw"])]
                         + [f"{sram[pin]['duty']:.3f}" for pin in SRAM_PINS]
                         + [f"{sram[pin]['workload_cycles']:,.0f}" for pin in SRAM_PINS]
                         + [f"{sram[pin]['window_cycles']:,.0f}" for pin in SRAM_PINS]
                         + [f"{sram['energy_per_window_nj']:.2f}"])
    pins = [pin.split("_", 1)[1] for pin in SRAM_PINS]
    lines += list_table("SRAM activity",
                        ["SRAM", "Power, mW"] + [f"{pin} duty" for pin in pins]
                        + [f"{pin} cycles in the workload" for pin in pins]
                        + [f"{pin} cycles a window" for pin in pins] + ["Energy a window, nJ"],
                        sram_rows)
    lines += ["A duty is the share of time that a pin is high, so the accesses are estimated from it as the "
              f"duty times the workload's {result['cycles']:,.0f} cycles, and divided by the "
              f"{result['windows']} windows for a window's share. MEN's cycles estimate all accesses. REN and "
              "WEN can stay high while MEN is low, so their cycles are upper bounds on the reads and writes. "
              "The figures a window are means over the whole workload, fill and drain included.", ""]

    # registers' clock activity
    activity_rows = []
    for label, group_rows in units.grouped():
        _, entries = grouped_figures(group_rows)
        if not entries:
            continue
        clocks = ", ".join(sorted({entry[0] for entry in entries}))
        activity_rows.append([literal(label) if label.startswith(("u_", "g_")) else label, "",
                              f"{len(entries):,}", clocks, f"{mean([entry[1] for entry in entries]):.3f}",
                              f"{mean([entry[2] for entry in entries]):.3f}"])
        if len(group_rows) > 1:
            for row in group_rows:
                if not row.registers:
                    continue
                activity_rows.append(["", literal(row.part) if row.part != "rest" else "rest",
                                      f"{len(row.registers):,}",
                                      ", ".join(sorted({entry[0] for entry in row.registers})),
                                      f"{mean([entry[1] for entry in row.registers]):.3f}",
                                      f"{mean([entry[2] for entry in row.registers]):.3f}"])
    lines += list_table("Register clock activity by unit",
                        ["Unit", "Part", "Registers", "Clock", "Clock duty", "Q toggles a cycle"],
                        activity_rows)
    lines += ["A register's clock duty is its CLK pin's toggles over those of the clock port that its clock "
              "net leads back to, and its Q toggles are counted per cycle of that clock. Both are means over "
              "the registers of the row. Rows without registers are left out.", ""]
    return "\n".join(lines)


def rounded(value):
    # nanowatts and six decimals of a duty are enough, and keep the file stable
    if isinstance(value, float):
        return round(value, 6)
    if isinstance(value, dict):
        return {key: rounded(item) for key, item in value.items()}
    if isinstance(value, (list, tuple)):
        return [rounded(item) for item in value]
    return value


def machine_readable(result):
    figures = result["figures"]
    units = []
    for label, group_rows in result["units"].grouped():
        for row in group_rows:
            entry = {"unit": row.unit, "part": row.part}
            entry.update({f"{group}_mw": row.power[group] for group in CLASSES})
            entry["total_mw"] = sum(row.power.values())
            entry["apportioned_clock_mw"] = row.apportioned
            entry["registers"] = len(row.registers)
            if row.registers:
                entry["clocks"] = sorted({register[0] for register in row.registers})
                entry["clock_duty"] = mean([register[1] for register in row.registers])
                entry["q_toggles_per_cycle"] = mean([register[2] for register in row.registers])
            units.append(entry)
    return rounded({
        "inputs": result["paths"],
        "design": result["report"].get("name"),
        "verdict": result["report"].get("verdict"),
        "figures": {name: figures[name] for name in FIGURES},
        "clock": {"port": result["clock"], "period_ns": result["period_ns"], "workload_cycles": result["cycles"],
                  "windows": result["windows"]},
        "classes": {group: {f"{key}_mw": result["sums"][key][group] for key in ("internal", "switching", "leakage",
                                                                          "total")} for group in CLASSES},
        "check": [{"class": group, "figure": figure, "breakdown_mw": value, "report_mw": reference}
                  for group, figure, value, reference in result["check"]],
        "apportioned_clock_mw": result["apportioned"],
        "top_buffers": dict(result["buffers"]),
        "units": units,
        "registers": result["registers"],
        "registers_behind_gates": result["gated"],
        "gates": result["gates"],
        "registers_behind_no_gate": dict(result["ungated"]),
        "srams": result["srams"],
    })


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off folder holding power/, activity/ and report.json")
    parser.add_argument("def_file", metavar="def", help="routed DEF of the signed-off layout")
    parser.add_argument("--clock", required=True, help="clock port whose toggle rate gives the period")
    parser.add_argument("--windows", type=int, required=True, help="full windows in the workload")
    parser.add_argument("--units", help=f"unit list, else {GRADE_UNITS_NAME}")
    parser.add_argument("--out", required=True, help="reStructuredText fragment; the JSON goes beside it")
    args = parser.parse_args()
    json_path = os.path.splitext(args.out)[0] + ".json"
    try:
        result = breakdown(args)
        text = render(result)
        data = machine_readable(result)
    except PowerError as error:
        print(f"power breakdown: {error}", file=sys.stderr)
        return 1
    try:
        with open(args.out, "w") as target:
            target.write(text)
        with open(json_path, "w") as target:
            json.dump(data, target, indent=1)
            target.write("\n")
    except OSError as error:
        print(f"power breakdown: cannot write {error.filename}: {error.strerror}", file=sys.stderr)
        return 1
    largest = max(abs(value - reference) / reference for _, _, value, reference in result["check"] if reference)
    print(f"power breakdown: {result['report'].get('name')}, {mw(result['figures']['power_mw'])} mW, "
          f"classes within {100 * largest:.2f}% of the report; wrote {args.out} and {json_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
