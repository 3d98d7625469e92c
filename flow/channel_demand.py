#!/usr/bin/env python3
"""Wire demand against supply across the spine and the two channels at global route."""

import argparse
import bisect
import sys


class DemandError(Exception):
    pass


def read_def(path):
    units = None
    die = None
    tracks = {}
    components = []
    try:
        source = open(path)
    except OSError as error:
        raise DemandError(f"cannot read DEF {path}: {error.strerror}")
    with source:
        section = None
        pending = []
        for line in source:
            words = line.split()
            if not words:
                continue
            if section == "COMPONENTS":
                if words[:2] == ["END", "COMPONENTS"]:
                    section = None
                    continue
                pending.append(line)
                if line.rstrip().endswith(";"):
                    components.append(" ".join(pending).split())
                    pending = []
                continue
            if words[0] == "COMPONENTS":
                section = "COMPONENTS"
            elif words[0] == "UNITS" and len(words) >= 4:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) != 4:
                    raise DemandError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                die = numbers
            elif words[0] == "TRACKS":
                # TRACKS X start DO count STEP step LAYER name... ;
                try:
                    axis, start, count, step = words[1], int(words[2]), int(words[4]), int(words[6])
                    layers = words[words.index("LAYER") + 1:words.index(";")]
                except (IndexError, ValueError):
                    raise DemandError(f"{path}: unreadable TRACKS line: {line.strip()}")
                for layer in layers:
                    tracks.setdefault((layer, axis), []).append((start, count, step))
    if units is None or die is None:
        raise DemandError(f"{path}: no UNITS or DIEAREA")
    return units, die, tracks, components


def read_macro_sizes(paths, units):
    sizes = {}
    for path in paths:
        try:
            source = open(path)
        except OSError as error:
            raise DemandError(f"cannot read LEF {path}: {error.strerror}")
        with source:
            macro = None
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (round(float(words[1]) * units), round(float(words[3]) * units))
    return sizes


def read_route_figures(path):
    figures = {"lef": [], "layers": {}, "overflow": {}, "capacity": {}, "usage": {}}
    try:
        source = open(path)
    except OSError as error:
        raise DemandError(f"cannot read route figures {path}: {error.strerror}")
    with source:
        for line in source:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("design", "def") and len(words) == 2:
                figures[key] = words[1]
            elif key == "units" and len(words) == 2:
                figures["units"] = int(words[1])
            elif key == "lef" and len(words) == 2:
                figures["lef"].append(words[1])
            elif key == "layer" and len(words) == 4:
                figures["layers"][words[1]] = (words[2], float(words[3]))
            elif key == "overflow" and len(words) == 3:
                figures["overflow"][words[1]] = int(words[2])
            elif key in ("grid_x", "grid_y") and len(words) > 2:
                figures[key] = [int(word) for word in words[1:]]
            elif key in ("capacity", "usage") and len(words) > 3:
                figures[key][(words[1], int(words[2]))] = [int(word) for word in words[3:]]
            else:
                raise DemandError(f"{path}: unparsed line: {line.strip()[:80]}")
    for key in ("design", "def", "units", "grid_x", "grid_y"):
        if key not in figures:
            raise DemandError(f"{path}: no {key} line")
    if not figures["layers"]:
        raise DemandError(f"{path}: no routing layers")
    if "Total" not in figures["overflow"]:
        raise DemandError(f"{path}: no total overflow")
    return figures


def read_guides(path, layers):
    boxes = {layer: [] for layer in layers}
    nets = 0
    try:
        source = open(path)
    except OSError as error:
        raise DemandError(f"cannot read guides {path}: {error.strerror}")
    with source:
        net = None
        for number, line in enumerate(source, 1):
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
                nets += 1
            elif len(words) == 5 and net is not None:
                if words[4] in boxes:
                    boxes[words[4]].append((net, *map(int, words[:4])))
            elif words not in (["("], [")"]):
                raise DemandError(f"{path}:{number}: unparsed guide line: {line.strip()[:80]}")
    if nets == 0:
        raise DemandError(f"{path}: no nets in the guides")
    return boxes


SWAPPED = {"E", "W", "FE", "FW"}


def place_macros(components, sizes):
    macros = []
    for words in components:
        if len(words) < 3 or not words[2].startswith("RM_IHPSG13_"):
            continue
        name, master = words[1], words[2]
        status = next((word for word in words if word in ("PLACED", "FIXED", "COVER")), None)
        if status is None:
            raise DemandError(f"macro {name} is not placed")
        at = words.index(status)
        x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
        if master not in sizes:
            raise DemandError(f"no size for master {master} in the macro LEFs")
        width, height = sizes[master]
        if orient in SWAPPED:
            width, height = height, width
        macros.append({"name": name, "x0": x, "y0": y, "x1": x + width, "y1": y + height})
    return macros


def macro_rows(macros):
    rows = []
    for macro in sorted(macros, key=lambda macro: macro["y0"]):
        if rows and macro["y0"] < max(other["y1"] for other in rows[-1]):
            rows[-1].append(macro)
        else:
            rows.append([macro])
    return rows


def track_count(tracks, layer, axis, low, high):
    if (layer, axis) not in tracks:
        raise DemandError(f"no {axis} tracks on {layer} in the DEF")
    count = 0
    for start, number, step in tracks[(layer, axis)]:
        first = max(0, (low - start) // step)
        for index in range(first, number):
            position = start + index * step
            if position >= high:
                break
            if position > low:
                count += 1
    return count


def nearest_boundary(grid, position):
    interior = grid[1:]
    index = bisect.bisect_left(interior, position)
    choices = [i for i in (index - 1, index) if 0 <= i < len(interior)]
    best = min(choices, key=lambda i: abs(interior[i] - position))
    return best + 1


def spans(grid, end, low, high):
    """Indices of the gcells on this axis that overlap (low, high), and of those inside it."""
    edges = grid + [end]
    overlap = [i for i in range(len(grid)) if edges[i + 1] > low and edges[i] < high]
    inside = [i for i in overlap if edges[i] >= low and edges[i + 1] <= high]
    return overlap, inside


def measure(cut, figures, boxes, tracks, die, units):
    """Demand and supply per layer across one cut.

    A horizontal cut at y, from x low to high, is crossed by the wires of the
    vertical layers, and a vertical cut by those of the horizontal layers.
    The cut lies on a gcell boundary, so a guide crosses it only if it runs
    on into the next gcell.
    """
    horizontal_cut = cut["axis"] == "y"
    along_grid, across_grid = (figures["grid_x"], figures["grid_y"]) if horizontal_cut \
        else (figures["grid_y"], figures["grid_x"])
    along_end = die[2] if horizontal_cut else die[3]
    boundary = cut["boundary"]
    position = across_grid[boundary]
    low, high = cut["low"], cut["high"]
    edges = along_grid + [along_end]
    overlap, inside = spans(along_grid, along_end, low, high)
    results = []
    nets = set()
    for layer, (direction, adjustment) in figures["layers"].items():
        if (direction == "VERTICAL") != horizontal_cut:
            continue
        crossings = set()
        for net, x0, y0, x1, y1 in boxes[layer]:
            across0, across1, along0, along1 = (y0, y1, x0, x1) if horizontal_cut else (x0, x1, y0, y1)
            if not (across0 < position < across1 and along1 > low and along0 < high):
                continue
            for index in overlap:
                if edges[index] < along1 and edges[index + 1] > along0:
                    crossings.add((net, index))
        nets.update(net for net, _ in crossings)
        track_axis = "X" if horizontal_cut else "Y"
        count = track_count(tracks, layer, track_axis, low, high)
        supply = count * (1.0 - adjustment)
        worst = None
        full = 0
        gcell = boundary - 1
        for index in inside:
            x, y = (index, gcell) if horizontal_cut else (gcell, index)
            capacity = figures["capacity"].get((layer, y))
            usage = figures["usage"].get((layer, y))
            if capacity is None or usage is None:
                raise DemandError(f"no gcell figures for {layer} row {y}")
            if capacity[x] > 0:
                ratio = usage[x] / capacity[x]
                full += usage[x] >= capacity[x]
                if worst is None or ratio > worst[0]:
                    worst = (ratio, usage[x], capacity[x])
        results.append({"layer": layer, "tracks": count, "adjustment": adjustment, "supply": supply,
                        "demand": len(crossings), "worst": worst, "full": full, "gcells": len(inside)})
    if not results:
        raise DemandError(f"no routing layer crosses the cut {cut['name']}")
    if not nets:
        raise DemandError(f"no guide crosses the cut {cut['name']}")
    return results, len(nets), position / units


def find_cuts(macros, die, figures, units):
    if not macros:
        raise DemandError("no RM_IHPSG13_* macros in the DEF")
    rows = macro_rows(macros)
    if len(rows) != 3:
        raise DemandError(f"expected three rows of macros, found {len(rows)}")
    south, middle, north = rows
    if len(middle) not in (2, 3):
        raise DemandError(f"expected two or three macros in the middle row, found {len(middle)}")
    middle = sorted(middle, key=lambda macro: macro["x0"])
    spines = []
    for west, east in zip(middle, middle[1:]):
        if east["x0"] <= west["x1"]:
            raise DemandError(f"the middle row's macros {west['name']} and {east['name']} leave no spine")
        spines.append((west["x1"], east["x0"]))
    names = ["spine"] if len(spines) == 1 else ["west spine", "east spine"]

    cuts = []
    middle_y = (min(macro["y0"] for macro in middle) + max(macro["y1"] for macro in middle)) // 2
    for name, (spine_low, spine_high) in zip(names, spines):
        cuts.append({"name": f"{name}, middle row", "axis": "y",
                     "boundary": nearest_boundary(figures["grid_y"], middle_y),
                     "nominal": middle_y, "low": spine_low, "high": spine_high})

    # A channel cut at x runs from the lower row's macro on that side up to
    # the upper row's macro on that side.
    def nearest(row, x):
        return min(row, key=lambda macro: max(macro["x0"] - x, x - macro["x1"], 0))

    width = die[2] - die[0]
    positions = []
    for name, (spine_low, spine_high) in zip(names, spines):
        positions += [(f"{name} west edge", spine_low), (f"{name} east edge", spine_high)]
    positions += [("die quarter", die[0] + width // 4), ("die three quarters", die[0] + 3 * width // 4)]
    for channel, lower, upper in (("lane channel", south, middle), ("estimate channel", middle, north)):
        for label, x in positions:
            boundary = nearest_boundary(figures["grid_x"], x)
            snapped = figures["grid_x"][boundary]
            below, above = nearest(lower, snapped), nearest(upper, snapped)
            if above["y0"] <= below["y1"]:
                raise DemandError(f"no {channel} between {below['name']} and {above['name']} at x {snapped / units:.2f}")
            cuts.append({"name": f"{channel}, {label}", "axis": "x", "boundary": boundary, "nominal": x,
                         "low": below["y1"], "high": above["y0"]})
    return cuts


def report(args):
    figures = read_route_figures(args.route_figures)
    units, die, tracks, components = read_def(args.def_file)
    if units != figures["units"]:
        raise DemandError(f"DEF units {units} differ from the router's {figures['units']}")
    macros = place_macros(components, read_macro_sizes(figures["lef"], units))
    cuts = find_cuts(macros, die, figures, units)
    boxes = read_guides(args.guides, figures["layers"])

    adjustments = ", ".join(f"{layer} {adjustment:g}" for layer, (_, adjustment) in figures["layers"].items())
    lines = [
        f"# {figures['design']}: wire demand across the spine and channels at global route, made by "
        f"flow/channel_demand.py from the guides of flow/global_route_figures.tcl on {args.def_file}",
        f"# supply = tracks crossing the cut x (1 - adjustment), adjustments {adjustments}",
        "# demand = guides crossing the cut, one per net and gcell",
        "# worst gcell = the router's highest usage/capacity on the cut's gcell edges wholly inside the cut,",
        "# and how many are full; its usage counts the adjustment and blockages (power straps) as used",
        "",
        f"{'cut':<38} {'at um':>8} {'from-to um':>17} {'layer':<6} {'tracks':>6} {'supply':>7} "
        f"{'demand':>7} {'d/s':>6} {'nets':>6}  worst gcell",
    ]
    for cut in cuts:
        results, nets, position = measure(cut, figures, boxes, tracks, die, units)
        axis = cut["axis"]
        span = f"{cut['low'] / units:.1f}-{cut['high'] / units:.1f}"
        for number, result in enumerate(results):
            worst = result["worst"]
            worst_text = f"{worst[1]}/{worst[2]}, {result['full']} of {result['gcells']} full" if worst else "-"
            name = cut["name"] if number == 0 else ""
            at = f"{axis} {position:.1f}" if number == 0 else ""
            lines.append(
                f"{name:<38} {at:>8} {span if number == 0 else '':>17} {result['layer']:<6} "
                f"{result['tracks']:>6} {result['supply']:>7.0f} {result['demand']:>7} "
                f"{result['demand'] / result['supply'] if result['supply'] else float('inf'):>6.2f} "
                f"{nets if number == 0 else '':>6}  {worst_text}")
    overflow = ", ".join(f"{layer} {total}" for layer, total in figures["overflow"].items() if layer != "Total")
    lines += ["", f"overflow total {figures['overflow']['Total']} ({overflow})"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="layout DEF that was routed")
    parser.add_argument("--guides", required=True, help="guides written by the global route")
    parser.add_argument("--route-figures", required=True, help="gcell figures of flow/global_route_figures.tcl")
    parser.add_argument("--out", help="table file, else standard output")
    args = parser.parse_args()
    try:
        table = report(args)
    except DemandError as error:
        print(f"channel demand: {error}", file=sys.stderr)
        return 1
    if args.out:
        with open(args.out, "w") as target:
            target.write(table)
    sys.stdout.write(table)
    return 0


if __name__ == "__main__":
    sys.exit(main())
