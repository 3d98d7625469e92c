#!/usr/bin/env python3
"""Merge a routed DEF with the cells' GDS into one GDS, and check the result."""

import argparse
import os
import re
import sys

import klayout.db as db


class StreamFailed(Exception):
    pass


def read_def(tech_file, def_file, lef_files):
    tech = db.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    # The technology file's LEF list and map file count from the DEF's
    # folder, so both are given by their full paths here.
    options.lefdef_config.lef_files = lef_files
    map_file = options.lefdef_config.map_file
    if map_file and not os.path.isabs(map_file):
        options.lefdef_config.map_file = os.path.join(os.path.dirname(os.path.abspath(tech_file)), map_file)
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def merge_cells(layout, gds_files):
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in gds_files:
        layout.read(path, options)


# cells from the GDS files that the design does not use
def prune_unused(layout, top_name):
    for cell in list(layout.top_cells()):
        if cell.name != top_name:
            layout.prune_cell(cell.cell_index(), -1)


# Every via of the DEF must come through as an instance of a via cell with
# cuts in it; a wrong LEF path drops them with a warning only.
def count_def_vias(def_file):
    text = open(def_file).read()
    counts = {}
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (section, section), text, re.S | re.M)
        if not match:
            continue
        body = match.group(1)
        counts[section] = len(re.findall(r"\)\s+(?!NEW\b|MASK\b|RECT\b|VIRTUAL\b)([A-Za-z_][\w$\[\].]*)", body))
    return counts


def count_gds_vias(layout, top):
    vias = 0
    cuts = {}
    cut_layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = info.name or ""
        if re.match(r"^(Via\d|TopVia\d)$", name) or (info.layer, info.datatype) in (
                (19, 0), (29, 0), (49, 0), (66, 0), (125, 0)):
            cut_layers[index] = "%d/%d" % (info.layer, info.datatype)
    for instance in top.each_inst():
        cell = instance.cell
        if not cell.name.startswith("VIA_"):
            continue
        size = instance.size() if instance.is_regular_array() else 1
        vias += size
        for index, label in cut_layers.items():
            shapes = cell.shapes(index).size()
            cuts[label] = cuts.get(label, 0) + shapes * size
    return vias, cuts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--allow-empty", default=r"RM_IHPSG13_\dP_BITKIT_.*")
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    faults = []
    layout = read_def(args.tech, args.def_file, args.lef)
    top = layout.cell(args.top)
    if top is None:
        raise StreamFailed(f"no cell {args.top} in {args.def_file}")
    used = sorted({layout.cell(index).name for index in top.each_child_cell()})
    masters = [name for name in used if not name.startswith("VIA_")]

    # the DEF reader's abstracts are replaced by the layouts
    merge_cells(layout, args.gds)
    prune_unused(layout, args.top)
    top = layout.cell(args.top)
    empty = [name for name in masters
             if layout.cell(name) is None or layout.cell(name).bbox().empty()]
    allowed = re.compile(args.allow_empty)
    missing = [name for name in empty if not allowed.fullmatch(name)]
    if missing:
        faults.append(f"{len(missing)} cells without a layout: {' '.join(missing[:20])}")
    lines.append(f"cells: {len(masters)} masters placed, {len(empty) - len(missing)} empty by rule")

    def_vias = count_def_vias(args.def_file)
    vias, cuts = count_gds_vias(layout, top)
    expected = sum(def_vias.values())
    lines.append(f"vias: DEF {expected} ({', '.join(f'{k} {v}' for k, v in def_vias.items())}), GDS {vias} via instances")
    lines.append("cuts in via instances: " + ", ".join(f"{k} {v}" for k, v in sorted(cuts.items())))
    if expected == 0 or vias != expected:
        faults.append(f"the GDS holds {vias} vias where the DEF has {expected}")
    if sum(cuts.values()) == 0:
        faults.append("the via cells hold no cuts")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(top.cell_index())
    layout.write(args.out, options)
    box = top.dbbox()
    lines.append(f"top {args.top}: {box.width():.2f} x {box.height():.2f} um")

    with open(args.report, "w") as report:
        for line in lines:
            report.write(line + "\n")
        for fault in faults:
            report.write("FAIL " + fault + "\n")
        report.write("PASS\n" if not faults else "")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except StreamFailed as error:
        print(f"stream_gds: {error}", file=sys.stderr)
        sys.exit(1)
