#!/usr/bin/env python3
"""Hold a placed prase_che to the floorplan and scan targets of the flow."""

import argparse
import json
import math
import os
import re
import subprocess
import sys

CHECKS = ["utilization", "outline", "macros", "halos", "pins", "chains", "layers", "density"]

# DEF orientations of the floorplan's R0 and MX
DEF_ORIENT = {"R0": "N", "MX": "FS", "R180": "S", "MY": "FN"}


class CheckFailed(Exception):
    pass


# settings, as the flow reads them
SETTINGS = {
    "tech_lef": "s", "cell_lef": "s", "macro_lefs": "l", "utilization": "s", "aspect": "s",
    "core_margin": "s", "macro_rows": "d", "macro_orientations": "l", "macro_halo": "s",
    "pin_edges": "d", "signal_layers": "s", "clock_layers": "s", "scan_twins": "d",
    "scan_chain_clocks": "l", "scan_in_port": "s", "scan_out_port": "s",
    "sync_first_stages": "l", "bin_size": "s", "bin_density_limit": "s",
}

TCL_DUMP = r"""
proc quote {value} {
  return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}
proc quote_list {value} {
  set items {}
  foreach item $value {
    lappend items [quote $item]
  }
  return "\[[join $items ,]\]"
}
source [lindex $argv 0]
set fields {}
foreach {name kind} [lindex $argv 1] {
  set value [set $name]
  switch $kind {
    s {set text [quote $value]}
    l {set text [quote_list $value]}
    d {
      set pairs {}
      foreach {key item} $value {
        lappend pairs "[quote $key]: [quote_list $item]"
      }
      set text "{[join $pairs ,]}"
    }
  }
  lappend fields "[quote $name]: $text"
}
puts "{[join $fields ,]}"
"""


def read_settings(path, extra):
    env = dict(os.environ)
    env["FLOW_SETTINGS"] = extra or ""
    wanted = " ".join(f"{name} {kind}" for name, kind in SETTINGS.items())
    result = subprocess.run(["tclsh", "/dev/stdin", path, wanted], input=TCL_DUMP,
                            capture_output=True, text=True, env=env)
    if result.returncode != 0:
        raise CheckFailed(f"settings {path} do not load: {result.stderr.strip()}")
    settings = json.loads(result.stdout)
    for name in ("utilization", "aspect", "core_margin", "macro_halo", "bin_size",
                 "bin_density_limit"):
        settings[name] = float(settings[name])
    return settings


# LEF
def read_lef(path, lef):
    layers = lef.setdefault("layers", [])
    masters = lef.setdefault("masters", {})
    sites = lef.setdefault("sites", {})
    with open(path) as handle:
        text = handle.read()
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
        if re.search(r"TYPE\s+ROUTING", match.group(2)):
            layers.append(match.group(1))
    for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        body = match.group(2)
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)", body)
        pins = {}
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.M | re.S):
            direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
            pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
        masters[match.group(1)] = {
            "width": float(size.group(1)), "height": float(size.group(2)),
            "class": kind.group(1) if kind else "CORE", "pins": pins,
        }


# DEF
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def statements(text):
    """Split a DEF section into statements that end with ';'."""
    return [part.strip() for part in text.split(";") if part.strip()]


def section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}", text, re.M | re.S)
    return match.group(1) if match else None


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"path": path}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    design["scale"] = scale
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if die:
        design["die"] = tuple(int(value) / scale for value in die.groups())
    design["rows"] = []
    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count, by, step_x, step_y = row.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count), int(step_x) / scale))

    components = section(text, "COMPONENTS")
    if components is not None:
        design["components"] = {}
        for statement in statements(components):
            fields = statement.lstrip("-").split()
            name, master = unescape(fields[0]), fields[1]
            record = {"master": master, "status": None, "x": None, "y": None, "orient": None,
                      "halo": None}
            place = re.search(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?",
                              statement)
            if place:
                record["status"] = place.group(1)
                if place.group(2) is not None:
                    record["x"] = int(place.group(2)) / scale
                    record["y"] = int(place.group(3)) / scale
                    record["orient"] = place.group(4)
            halo = re.search(r"\+\s*HALO\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", statement)
            if halo:
                record["halo"] = tuple(int(value) / scale for value in halo.groups())
            design["components"][name] = record

    pins = section(text, "PINS")
    if pins is not None:
        design["pins"] = {}
        for statement in statements(pins):
            name = unescape(statement.lstrip("-").split()[0])
            layers = re.findall(r"\bLAYER\s+(\S+)", statement)
            place = re.search(r"(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            net = re.search(r"\+\s*NET\s+(\S+)", statement)
            use = re.search(r"\+\s*USE\s+(\w+)", statement)
            design["pins"][name] = {
                "supply": bool(re.search(r"\+\s*SPECIAL", statement))
                or (use is not None and use.group(1) in ("POWER", "GROUND")),
                "layers": layers,
                "x": int(place.group(2)) / scale if place else None,
                "y": int(place.group(3)) / scale if place else None,
                "net": unescape(net.group(1)) if net else name,
            }

    nets = section(text, "NETS")
    if nets is not None:
        design["nets"] = {}
        for statement in statements(nets):
            head, _, rest = statement.lstrip("-").strip().partition(" ")
            connections = []
            for comp, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0]):
                connections.append((unescape(comp), unescape(pin)))
            routed = re.findall(r"(?:ROUTED|NEW)\s+(\S+)", rest)
            design["nets"][unescape(head)] = {"connections": connections, "layers": routed}
    return design


def need(design, key, check):
    if key not in design:
        raise CheckFailed(f"{design['path']} has no {key.upper()} section, which {check} needs")
    return design[key]


def core_box(design, lef, check):
    rows = need(design, "rows", check)
    if not rows:
        raise CheckFailed(f"{design['path']} has no rows, so no core for {check}")
    boxes = []
    for site, x, y, count, step in rows:
        height = lef["sites"][site][1]
        boxes.append((x, y, x + count * step, y + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def is_block(lef, master):
    return lef["masters"][master]["class"] == "BLOCK"


def master_of(lef, master):
    if master not in lef["masters"]:
        raise CheckFailed(f"master {master} is in no LEF")
    return lef["masters"][master]


def tcl_glob(pattern):
    """Tcl's string match pattern as a regular expression."""
    out = []
    index = 0
    while index < len(pattern):
        char = pattern[index]
        if char == "\\" and index + 1 < len(pattern):
            out.append(re.escape(pattern[index + 1]))
            index += 2
            continue
        out.append(".*" if char == "*" else "." if char == "?" else re.escape(char))
        index += 1
    return re.compile("".join(out) + r"\Z")


# checks
def check_utilization(settings, lef, placed, floorplan):
    components = need(floorplan, "components", "utilization")
    twins = {plain: twin[0] for plain, twin in settings["scan_twins"].items()}
    cells = macros = 0.0
    for record in components.values():
        master = master_of(lef, twins.get(record["master"], record["master"]))
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macros += area
        else:
            cells += area
    llx, lly, urx, ury = core_box(floorplan, lef, "utilization")
    core = (urx - llx) * (ury - lly)
    value = (cells + macros) / core
    target = settings["utilization"]
    info = (f"{100 * value:.2f}% at the floorplan (cells with scan {cells:.0f} um2, macros {macros:.0f} um2, "
            f"core {core:.0f} um2), target {100 * target:.0f}%")
    if abs(value - target) > 0.005:
        raise CheckFailed(info)
    return info


def check_outline(settings, lef, placed, floorplan):
    die = need(placed, "die", "outline")
    llx, lly, urx, ury = core_box(placed, lef, "outline")
    faults = []
    margins = (llx - die[0], lly - die[1], die[2] - urx, die[3] - ury)
    for side, margin in zip(("west", "south", "east", "north"), margins):
        if abs(margin - settings["core_margin"]) > 0.001:
            faults.append(f"{side} margin {margin:.3f} um, not {settings['core_margin']}")
    core_aspect = (urx - llx) / (ury - lly)
    die_aspect = (die[2] - die[0]) / (die[3] - die[1])
    # the die is 1.6:1 and the core a fixed margin inside it
    if abs(die_aspect / settings["aspect"] - 1) > 0.005:
        faults.append(f"die aspect {die_aspect:.3f}, not {settings['aspect']}")
    info = (f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um (aspect {die_aspect:.3f}), core "
            f"{urx - llx:.2f} x {ury - lly:.2f} um (aspect {core_aspect:.3f}), margins "
            + " ".join(f"{margin:.2f}" for margin in margins))
    if faults:
        raise CheckFailed("; ".join(faults) + f" ({info})")
    return info


def macro_roles(lef, components):
    roles = {}
    for name, record in components.items():
        if master_of(lef, record["master"])["class"] != "BLOCK":
            continue
        if "256x64" in record["master"]:
            role = "channel"
        elif "posterior" in name.lower():
            index = re.search(r"(\d+)\D*$", name)
            role = f"posterior_{index.group(1)}" if index else "posterior"
        else:
            match = re.search(r"bank\D*(\d+)", name)
            role = f"bank_{match.group(1)}" if match else name
        if role in roles:
            raise CheckFailed(f"macros {roles[role][0]} and {name} both take the place of {role}")
        roles[role] = (name, record)
    return roles


def macro_box(lef, record):
    master = master_of(lef, record["master"])
    return (record["x"], record["y"], record["x"] + master["width"], record["y"] + master["height"])


def check_macros(settings, lef, placed, floorplan):
    components = need(placed, "components", "macros")
    llx, lly, urx, ury = core_box(placed, lef, "macros")
    roles = macro_roles(lef, components)
    rows = settings["macro_rows"]
    allowed = {DEF_ORIENT.get(o, o) for o in settings["macro_orientations"]}
    faults = []
    middle = []
    for role, (column, row, orientation) in rows.items():
        if role not in roles:
            faults.append(f"no macro for {role}")
            continue
        name, record = roles.pop(role)
        if record["status"] not in ("FIXED", "COVER"):
            faults.append(f"{name} is {record['status']}, not fixed")
            continue
        if record["orient"] not in allowed:
            faults.append(f"{name} stands in {record['orient']}, not one of {sorted(allowed)}")
        if record["orient"] != DEF_ORIENT[orientation]:
            faults.append(f"{name} stands in {record['orient']}, the {row} row wants {DEF_ORIENT[orientation]}")
        box = macro_box(lef, record)
        if column == "west" and abs(box[0] - llx) > 0.001:
            faults.append(f"{name} is {box[0] - llx:.3f} um off the west core edge")
        if column == "east" and abs(box[2] - urx) > 0.001:
            faults.append(f"{name} is {urx - box[2]:.3f} um off the east core edge")
        # the centre column stands on the site grid, so within half a site of the middle
        if column == "centre":
            site = placed["rows"][0][4]
            offset = (box[0] + box[2]) / 2 - (llx + urx) / 2
            if abs(offset) > site / 2 + 0.001:
                faults.append(f"{name} is {offset:.3f} um off the core's middle")
        if column not in ("west", "centre", "east"):
            faults.append(f"{name} stands in no column: {column}")
        if row == "south" and abs(box[1] - lly) > 0.001:
            faults.append(f"{name} is {box[1] - lly:.3f} um off the south core edge")
        if row == "north" and abs(box[3] - ury) > 0.001:
            faults.append(f"{name} is {ury - box[3]:.3f} um off the north core edge")
        if row == "middle":
            middle.append((name, box))
    for role, (name, _) in roles.items():
        faults.append(f"{name} has no place in the floorplan")
    if len({round(box[1], 3) for _, box in middle}) > 1:
        faults.append("the middle row is not level: " + ", ".join(f"{n} at {b[1]:.2f}" for n, b in middle))
    placed_boxes = [(name, macro_box(lef, record)) for name, record in components.items()
                    if is_block(lef, record["master"]) and record["x"] is not None]
    for index, (name, box) in enumerate(placed_boxes):
        for other, obox in placed_boxes[index + 1:]:
            if box[0] < obox[2] and obox[0] < box[2] and box[1] < obox[3] and obox[1] < box[3]:
                faults.append(f"{name} overlaps {other}")
    if faults:
        raise CheckFailed("; ".join(faults))
    return f"{len(rows)} macros in their rows, columns and orientations"


def check_halos(settings, lef, placed, floorplan):
    components = need(placed, "components", "halos")
    halo = settings["macro_halo"]
    faults = []
    zones = []
    for name, record in components.items():
        if not is_block(lef, record["master"]):
            continue
        if record["halo"] is None or min(record["halo"]) < halo - 0.001:
            faults.append(f"{name} has halo {record['halo']}, not {halo} um each side")
        box = macro_box(lef, record)
        zones.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)))
    intruders = 0
    for name, record in components.items():
        master = master_of(lef, record["master"])
        if master["class"] == "BLOCK" or record["x"] is None:
            continue
        box = (record["x"], record["y"], record["x"] + master["width"], record["y"] + master["height"])
        for macro, zone in zones:
            if box[0] < zone[2] - 1e-6 and zone[0] < box[2] - 1e-6 and box[1] < zone[3] - 1e-6 \
                    and zone[1] < box[3] - 1e-6:
                intruders += 1
                if intruders <= 5:
                    faults.append(f"{name} lies in the halo of {macro}")
    if intruders > 5:
        faults.append(f"{intruders} cells in all lie in halos")
    if not zones:
        faults.append("no macro found")
    if faults:
        raise CheckFailed("; ".join(faults))
    return f"{len(zones)} macros with {halo} um halos, no cell inside"


def check_pins(settings, lef, placed, floorplan):
    pins = need(placed, "pins", "pins")
    die = need(placed, "die", "pins")
    edges = list(settings["pin_edges"].items())
    patterns = [(edge, [tcl_glob(p) for p in group]) for edge, group in edges]
    faults = []
    counts = {}
    for name, pin in pins.items():
        if pin["supply"]:
            continue
        if pin["x"] is None:
            faults.append(f"{name} is not placed")
            continue
        wanted = [edge for edge, group in patterns if any(p.match(name) for p in group)]
        if len(wanted) != 1:
            faults.append(f"{name} belongs to {len(wanted)} edges")
            continue
        x, y = pin["x"], pin["y"]
        side = ("left" if abs(x - die[0]) < 1 else "right" if abs(x - die[2]) < 1
                else "bottom" if abs(y - die[1]) < 1 else "top" if abs(y - die[3]) < 1 else None)
        if side != wanted[0]:
            faults.append(f"{name} stands on the {side} edge, not the {wanted[0]} one")
        counts[side] = counts.get(side, 0) + 1
    if faults:
        raise CheckFailed("; ".join(faults[:10]) + (f" and {len(faults) - 10} more" if len(faults) > 10 else ""))
    return "pins by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items()))


def edge_sequences(design, check):
    """Each edge's signal pins in order along it, with their offsets from the first."""
    pins = need(design, "pins", check)
    die = need(design, "die", check)
    sequences = {}
    for name, pin in pins.items():
        if pin["supply"]:
            continue
        if pin["x"] is None:
            raise CheckFailed(f"{name} of {design['path']} is not placed")
        x, y = pin["x"], pin["y"]
        gaps = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
        edge = min(gaps, key=gaps.get)
        sequences.setdefault(edge, []).append((y if edge in ("left", "right") else x, name))
    result = {}
    for edge, items in sequences.items():
        items.sort()
        result[edge] = [(name, along - items[0][0]) for along, name in items]
    return result


def check_pin_order(settings, lef, placed, floorplan, reference=None):
    if reference is None:
        raise CheckFailed("no reference layout given (--pin-order-def)")
    wanted = edge_sequences(reference, "pin_order")
    found = edge_sequences(placed, "pin_order")
    faults = []
    for edge in sorted(set(wanted) | set(found)):
        want, have = wanted.get(edge, []), found.get(edge, [])
        if [name for name, _ in want] != [name for name, _ in have]:
            first = next((index for index, (a, b) in enumerate(zip(want, have)) if a[0] != b[0]),
                         min(len(want), len(have)))
            faults.append(f"the {edge} edge's order differs from pin {first + 1} "
                          f"({want[first][0] if first < len(want) else 'none'} wanted, "
                          f"{have[first][0] if first < len(have) else 'none'} found)")
            continue
        moved = [name for (name, a), (_, b) in zip(want, have) if abs(a - b) > 0.001]
        if moved:
            faults.append(f"{len(moved)} pins of the {edge} edge keep their order but not their spacing, "
                          f"first {moved[0]}")
    if faults:
        raise CheckFailed("; ".join(faults))
    return "order and spacing as the reference on every edge: " + ", ".join(
        f"{edge} {len(items)}" for edge, items in sorted(found.items()))


class Netlist:
    def __init__(self, lef, design, check):
        self.lef = lef
        self.components = need(design, "components", check)
        self.nets = need(design, "nets", check)
        self.pins = need(design, "pins", check)
        self.net_of = {}
        for net, record in self.nets.items():
            for comp, pin in record["connections"]:
                self.net_of[(comp, pin)] = net
        self.port_net = {name: pin["net"] for name, pin in self.pins.items()}
        self.roots = {}

    def direction(self, comp, pin):
        if comp == "PIN":
            return "PORT"
        return master_of(self.lef, self.components[comp]["master"])["pins"].get(pin, "INOUT")

    def driver(self, net):
        for comp, pin in self.nets.get(net, {"connections": []})["connections"]:
            if comp == "PIN":
                return ("PIN", pin)
            if self.direction(comp, pin) == "OUTPUT":
                return (comp, pin)
        return None

    def clock_root(self, comp):
        net = self.net_of.get((comp, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            if net in self.roots:
                return self.roots[net]
            driver = self.driver(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                self.roots[net] = driver[1]
                return driver[1]
            pins = master_of(self.lef, self.components[driver[0]]["master"])["pins"]
            following = "CLK" if "CLK" in pins else "A" if "A" in pins else None
            if following is None:
                return None
            net = self.net_of.get((driver[0], following))
        return None

    def loads(self, net, pin_name):
        return [comp for comp, pin in self.nets.get(net, {"connections": []})["connections"]
                if pin == pin_name and comp != "PIN"]


def check_chains(settings, lef, placed, floorplan):
    netlist = Netlist(lef, placed, "chains")
    twins = {twin[0] for twin in settings["scan_twins"].values()}
    scan = {name for name, record in netlist.components.items() if record["master"] in twins}
    plain = [name for name, record in netlist.components.items()
             if record["master"] in settings["scan_twins"]]
    clocks = settings["scan_chain_clocks"]
    faults = []
    if plain:
        faults.append(f"{len(plain)} registers are no scan registers, such as {plain[0]}")
    seen = set()
    lengths = []
    first_stages = [tcl_glob(p) for p in settings["sync_first_stages"]]
    for index, clock in enumerate(clocks):
        port_in = f"{settings['scan_in_port']}[{index}]"
        port_out = f"{settings['scan_out_port']}[{index}]"
        if port_in not in netlist.port_net or port_out not in netlist.port_net:
            faults.append(f"chain {index} has no ports {port_in} and {port_out}")
            lengths.append(0)
            continue
        net = netlist.port_net[port_in]
        chain = []
        while True:
            nexts = [comp for comp in netlist.loads(net, "SCD") if comp in scan]
            if len(nexts) != 1:
                break
            comp = nexts[0]
            if comp in seen:
                faults.append(f"chain {index} meets {comp} a second time")
                break
            seen.add(comp)
            chain.append(comp)
            net = netlist.net_of.get((comp, "Q"))
        # the chain's last Q reaches the scan output, through buffers at most
        if not reaches(netlist, net, netlist.port_net.get(port_out), 3):
            faults.append(f"chain {index} does not reach {port_out} after {len(chain)} registers")
        roots = {netlist.clock_root(comp) for comp in chain}
        if roots != {clock}:
            faults.append(f"chain {index} runs on {sorted(str(r) for r in roots)}, not {clock} alone")
        if chain:
            last = chain[-1]
            if any(p.match(last) for p in first_stages) or is_first_stage(netlist, last):
                faults.append(f"chain {index} ends on the synchronizer stage {last}")
        lengths.append(len(chain))
    missing = scan - seen
    if missing:
        faults.append(f"{len(missing)} scan registers are on no chain, such as {sorted(missing)[0]}")
    for clock in set(clocks):
        group = [lengths[i] for i, c in enumerate(clocks) if c == clock]
        if group and max(group) - min(group) > 1:
            faults.append(f"chains on {clock} are not balanced: {group}")
    info = "chains " + ", ".join(f"{i}:{c}:{n}" for i, (c, n) in enumerate(zip(clocks, lengths)))
    if faults:
        raise CheckFailed("; ".join(faults) + f" ({info})")
    return info


def reaches(netlist, net, target, depth):
    if net is None:
        return False
    if net == target:
        return True
    if depth == 0:
        return False
    for buffer in netlist.loads(net, "A"):
        pins = master_of(netlist.lef, netlist.components[buffer]["master"])["pins"]
        if set(pins) - {"VDD", "VSS"} == {"A", "X"}:
            if reaches(netlist, netlist.net_of.get((buffer, "X")), target, depth - 1):
                return True
    return False


def is_first_stage(netlist, comp):
    net = netlist.net_of.get((comp, "D"))
    if net is None:
        return True
    driver = netlist.driver(net)
    if driver is None or driver[0] == "PIN":
        return False
    master = netlist.components[driver[0]]["master"]
    if "tie" in master:
        return True
    if "CLK" in master_of(netlist.lef, master)["pins"] and driver[1] in ("Q", "Q_N"):
        return netlist.clock_root(driver[0]) != netlist.clock_root(comp)
    return False


def check_layers(settings, lef, placed, floorplan):
    order = lef["layers"]
    top = "Metal5"
    if top not in order:
        raise CheckFailed("the technology LEF has no Metal5")
    limit = order.index(top)
    faults = []
    for name in ("signal_layers", "clock_layers"):
        low, _, high = settings[name].partition("-")
        if high not in order or order.index(high) > limit:
            faults.append(f"{name} reach {high}")
    pins = need(placed, "pins", "layers")
    for pin, record in pins.items():
        if record["supply"]:
            continue
        for layer in record["layers"]:
            if layer not in order or order.index(layer) > limit:
                faults.append(f"pin {pin} on {layer}")
    for net, record in placed.get("nets", {}).items():
        for layer in record["layers"]:
            if layer in order and order.index(layer) > limit:
                faults.append(f"net {net} routed on {layer}")
                break
    if faults:
        raise CheckFailed("; ".join(faults[:10]))
    return f"signals on {settings['signal_layers']}, clocks on {settings['clock_layers']}, pins up to {top}"


def clip(box, bin_box):
    width = min(box[2], bin_box[2]) - max(box[0], bin_box[0])
    height = min(box[3], bin_box[3]) - max(box[1], bin_box[1])
    return width * height if width > 0 and height > 0 else 0.0


def spread(box, llx, lly, size, columns, rows, grid):
    first_col = max(0, int((box[0] - llx) // size))
    last_col = min(columns - 1, int((box[2] - llx) // size))
    first_row = max(0, int((box[1] - lly) // size))
    last_row = min(rows - 1, int((box[3] - lly) // size))
    for row in range(first_row, last_row + 1):
        for col in range(first_col, last_col + 1):
            bin_box = (llx + col * size, lly + row * size, llx + (col + 1) * size, lly + (row + 1) * size)
            grid[row][col] += clip(box, bin_box)


def check_density(settings, lef, placed, floorplan):
    components = need(placed, "components", "density")
    llx, lly, urx, ury = core_box(placed, lef, "density")
    size = settings["bin_size"]
    limit = settings["bin_density_limit"]
    columns = max(1, math.ceil((urx - llx) / size))
    rows = max(1, math.ceil((ury - lly) / size))
    free = [[0.0] * columns for _ in range(rows)]
    used = [[0.0] * columns for _ in range(rows)]
    for site, x, y, count, step in placed["rows"]:
        spread((x, y, x + count * step, y + lef["sites"][site][1]), llx, lly, size, columns, rows, free)
    unplaced = 0
    for record in components.values():
        master = master_of(lef, record["master"])
        if master["class"] == "BLOCK":
            continue
        if record["x"] is None:
            unplaced += 1
            continue
        box = (record["x"], record["y"], record["x"] + master["width"], record["y"] + master["height"])
        spread(box, llx, lly, size, columns, rows, used)
    if unplaced:
        raise CheckFailed(f"{unplaced} cells are not placed")
    worst = 0.0
    worst_at = None
    over = []
    judged = skipped = 0
    for row in range(rows):
        for col in range(columns):
            bin_area = size * size
            if free[row][col] < 0.5 * bin_area:
                if used[row][col] > 0:
                    skipped += 1
                continue
            judged += 1
            density = used[row][col] / free[row][col]
            if density > worst:
                worst, worst_at = density, (llx + col * size, lly + row * size)
            if density > limit:
                over.append((density, llx + col * size, lly + row * size))
    info = (f"{judged} bins of {size:.0f} um judged, worst {100 * worst:.1f}% at "
            f"({worst_at[0]:.0f}, {worst_at[1]:.0f}), limit {100 * limit:.0f}%; {skipped} bins under half "
            f"rows with cells in them not judged" if worst_at else f"{judged} bins judged")
    if over:
        listed = ", ".join(f"{100 * d:.0f}% at ({x:.0f}, {y:.0f})" for d, x, y in sorted(over, reverse=True)[:5])
        raise CheckFailed(f"{len(over)} bins over the limit: {listed} ({info})")
    if judged == 0:
        raise CheckFailed("no bin could be judged")
    return info


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="the block's setup.tcl")
    parser.add_argument("--settings-extra", help="a settings file read over them, as FLOW_SETTINGS")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", help="DEF of the floorplan stage, for utilization")
    parser.add_argument("--pin-order-def", help="a layout whose pins' order and spacing each edge must keep")
    parser.add_argument("--only", action="append", choices=CHECKS + ["pin_order"], help="run this check alone")
    arguments = parser.parse_args()

    failed = 0
    try:
        settings = read_settings(arguments.settings, arguments.settings_extra)
        lef = {}
        for path in [settings["tech_lef"], settings["cell_lef"], *settings["macro_lefs"]]:
            read_lef(path, lef)
        placed = read_def(arguments.placed)
        floorplan = read_def(arguments.floorplan_def) if arguments.floorplan_def else placed
        reference = read_def(arguments.pin_order_def) if arguments.pin_order_def else None
    except (CheckFailed, OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL inputs: {error}")
        return 1
    chosen = arguments.only or CHECKS + (["pin_order"] if reference else [])
    for name in chosen:
        check = globals()[f"check_{name}"]
        try:
            if name == "pin_order":
                print(f"PASS {name}: {check(settings, lef, placed, floorplan, reference)}")
            else:
                print(f"PASS {name}: {check(settings, lef, placed, floorplan)}")
        except CheckFailed as error:
            print(f"FAIL {name}: {error}")
            failed += 1
        except (KeyError, ValueError, TypeError, AttributeError, IndexError, ZeroDivisionError) as error:
            print(f"FAIL {name}: could not be judged ({type(error).__name__}: {error})")
            failed += 1
    checks = len(chosen)
    print(f"{checks - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
