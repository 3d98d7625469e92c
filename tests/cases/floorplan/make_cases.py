#!/usr/bin/env python3
"""Write the bad layouts that check_floorplan.py must refuse (the *.def here)."""

import os

HERE = os.path.dirname(os.path.abspath(__file__))
SCALE = 1000
SITE = 0.48
ROW = 3.78
MARGIN = 20.0
CORE_W = 1959.36
CORE_H = 1224.72
BANK = (784.48, 191.34)
CHANNEL = (784.48, 118.78)


def um(value):
    return int(round(value * SCALE))


def header(name, die):
    return [f"# written by make_cases.py: {name}", "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;",
            "BUSBITCHARS \"[]\" ;", "DESIGN prase_che ;", f"UNITS DISTANCE MICRONS {SCALE} ;",
            f"DIEAREA ( {um(die[0])} {um(die[1])} ) ( {um(die[2])} {um(die[3])} ) ;"]


def rows(llx, lly, width, height, full=False):
    count = int(round(width / SITE))
    ys = [lly + k * ROW for k in range(int(round(height / ROW)))] if full else [lly, lly + height - ROW]
    return [f"ROW ROW_{k} CoreSite {um(llx)} {um(y)} {'N' if k % 2 == 0 else 'FS'} DO {count} BY 1 "
            f"STEP {um(SITE)} 0 ;" for k, y in enumerate(ys)]


def section(name, records):
    return [f"{name} {len(records)} ;", *records, f"END {name}"]


def macros(changes=None, halo=20.0):
    east = MARGIN + CORE_W - BANK[0]
    middle = MARGIN + BANK[1] + 468.72
    places = {
        "u_sample_store/u_bank_0": ("RM_IHPSG13_1P_512x64_c2_bm_bist", MARGIN, MARGIN, "FS"),
        "u_sample_store/u_bank_1": ("RM_IHPSG13_1P_512x64_c2_bm_bist", east, MARGIN, "FS"),
        "u_sample_store/u_bank_2": ("RM_IHPSG13_1P_512x64_c2_bm_bist", MARGIN, middle, "N"),
        "u_sample_store/u_bank_3": ("RM_IHPSG13_1P_512x64_c2_bm_bist", east, middle, "N"),
        "u_posterior_store/u_sram": ("RM_IHPSG13_1P_512x64_c2_bm_bist", MARGIN,
                                     MARGIN + CORE_H - BANK[1], "N"),
        "u_channel_store/u_sram": ("RM_IHPSG13_1P_256x64_c2_bm_bist", east,
                                   MARGIN + CORE_H - CHANNEL[1], "N"),
    }
    places.update(changes or {})
    records = []
    for name, (master, x, y, orient) in places.items():
        halo_text = f" + HALO {um(halo)} {um(halo)} {um(halo)} {um(halo)}" if halo else ""
        records.append(f"- {name} {master} + FIXED ( {um(x)} {um(y)} ) {orient}{halo_text} ;")
    return records


def outline_die(margin=MARGIN, width=CORE_W, height=CORE_H):
    return (MARGIN - margin, MARGIN - margin, MARGIN + width + margin, MARGIN + height + margin)


def write(name, lines):
    with open(os.path.join(HERE, name), "w") as handle:
        handle.write("\n".join(lines + ["END DESIGN", ""]))


def floorplan_case(name, die, core=(MARGIN, MARGIN, CORE_W, CORE_H), components=None):
    lines = header(name, die) + rows(*core)
    lines += section("COMPONENTS", components if components is not None else macros())
    write(name, lines)


# outline: a 25 um margin, and a core of 2:1
floorplan_case("outline_margin.def", outline_die(margin=25.0))
floorplan_case("outline_aspect.def", outline_die(height=CORE_W / 2),
               core=(MARGIN, MARGIN, CORE_W, CORE_W / 2))

# utilization: one macro of 93,180 um2 in a core of 150,000 um2 (62%)
floorplan_case("utilization_high.def", outline_die(width=499.2, height=302.4),
               core=(MARGIN, MARGIN, 499.2, 302.4),
               components=["- u_channel_store/u_sram RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED "
                           f"( {um(MARGIN)} {um(MARGIN)} ) N ;"])

# macros: bank 2 turned to MX, bank 3 moved onto bank 1
floorplan_case("macros_orientation.def", outline_die(),
               components=macros({"u_sample_store/u_bank_2": ("RM_IHPSG13_1P_512x64_c2_bm_bist",
                                                              MARGIN, 680.06, "FS")}))
floorplan_case("macros_overlap.def", outline_die(),
               components=macros({"u_sample_store/u_bank_3": ("RM_IHPSG13_1P_512x64_c2_bm_bist",
                                                              MARGIN + CORE_W - BANK[0], 100.0, "N")}))

# halos: none given, and a cell inside one
floorplan_case("halos_missing.def", outline_die(), components=macros(halo=0))
floorplan_case("halos_cell.def", outline_die(),
               components=macros() + [f"- u_lane_cell sg13g2_inv_1 + PLACED ( {um(MARGIN + 100)} "
                                      f"{um(MARGIN + BANK[1] + 5.0)} ) N ;"])


# pins: in_valid on the east edge
def pin(name, direction, x, y, layer="Metal3"):
    return (f"- {name} + NET {name} + DIRECTION {direction} + USE SIGNAL + PORT + LAYER {layer} "
            f"( -100 -100 ) ( 100 100 ) + PLACED ( {um(x)} {um(y)} ) N ;")


die = outline_die()
pins = [pin("in_valid", "INPUT", die[2], 400.0), pin("out_valid", "OUTPUT", die[2], 420.0),
        pin("ahb_hsel", "INPUT", 1000.0, die[3], "Metal2"), pin("core_clk", "INPUT", 1000.0, die[1], "Metal2")]
write("pins_side.def", header("pins_side.def", die) + rows(MARGIN, MARGIN, CORE_W, CORE_H)
      + section("PINS", pins))

# pin order: the west edge against a reference with two pins swapped, and the
# north edge against one with a pin moved by one track
west = [pin(f"in_data[{k}]", "INPUT", die[0], 400.0 + 0.84 * k) for k in range(4)]
north = [pin(f"ahb_hwdata[{k}]", "INPUT", 900.0 + 0.96 * k, die[3], "Metal2") for k in range(4)]
write("pin_order.def", header("pin_order.def", die) + rows(MARGIN, MARGIN, CORE_W, CORE_H)
      + section("PINS", west + north))
swapped = [pin("in_data[1]", "INPUT", die[0], 400.0), pin("in_data[0]", "INPUT", die[0], 400.84)] + west[2:]
write("pin_order_swapped.def", header("pin_order_swapped.def", die) + rows(MARGIN, MARGIN, CORE_W, CORE_H)
      + section("PINS", swapped + north))
moved = north[:3] + [pin("ahb_hwdata[3]", "INPUT", 900.0 + 0.96 * 4, die[3], "Metal2")]
write("pin_order_spacing.def", header("pin_order_spacing.def", die) + rows(MARGIN, MARGIN, CORE_W, CORE_H)
      + section("PINS", west + moved))

# layers: a signal pin on TopMetal1
pins = [pin("in_valid", "INPUT", die[0], 400.0, "TopMetal1")]
write("layers_pin.def", header("layers_pin.def", die) + rows(MARGIN, MARGIN, CORE_W, CORE_H)
      + section("PINS", pins))


# chains: lengths and clocks per chain, and the name of each chain's last register
def chain_case(name, lengths, clocks, last_names=None):
    components, nets, pins = [], [], []
    clock_loads = {"core_clk": [], "hclk": []}
    for index, (length, clock) in enumerate(zip(lengths, clocks)):
        names = [f"chain_{index}_reg_{k}" for k in range(length)]
        if last_names and index in last_names:
            names[-1] = last_names[index]
        previous = f"scan_in\\[{index}\\]"
        pins.append(f"- scan_in[{index}] + NET {previous} + DIRECTION INPUT + USE SIGNAL ;")
        for k, reg in enumerate(names):
            escaped = reg.replace("[", "\\[").replace("]", "\\]")
            components.append(f"- {escaped} sg13g2_sdfrbpq_1 + PLACED ( {um(100 + 10 * k)} {um(100 + 10 * index)} ) N ;")
            nets.append(f"- {previous} ( {'PIN ' + previous if k == 0 else prev_reg + ' Q'} ) ( {escaped} SCD ) ;")
            nets.append(f"- data_{index}_{k} ( {escaped} D ) ;")
            clock_loads[clock].append(f"( {escaped} CLK )")
            previous = f"chain_{index}_q_{k}"
            prev_reg = escaped
        components.append(f"- scan_out_buffer_{index} sg13g2_buf_2 + PLACED ( 50000 {um(100 + 10 * index)} ) N ;")
        nets.append(f"- {previous} ( {prev_reg} Q ) ( scan_out_buffer_{index} A ) ;")
        out = f"scan_out\\[{index}\\]"
        nets.append(f"- {out} ( PIN {out} ) ( scan_out_buffer_{index} X ) ;")
        pins.append(f"- scan_out[{index}] + NET {out} + DIRECTION OUTPUT + USE SIGNAL ;")
    for clock, loads in clock_loads.items():
        pins.append(f"- {clock} + NET {clock} + DIRECTION INPUT + USE SIGNAL ;")
        nets.append(f"- {clock} ( PIN {clock} ) {' '.join(loads)} ;")
    lines = header(name, die) + section("COMPONENTS", components) + section("PINS", pins)
    write(name, lines + section("NETS", nets))


core = ["core_clk"] * 4 + ["hclk"]
chain_case("chains_unbalanced.def", [4, 2, 2, 2, 3], core)
chain_case("chains_clock.def", [2, 2, 2, 2, 3], ["core_clk"] * 3 + ["hclk", "hclk"])
chain_case("chains_synchronizer.def", [2, 2, 2, 2, 3], core,
           {0: "u_control/u_request_sync/stage[0]$_DFF_PN0_"})

# density: one 40 um bin filled to 86% by 40 cells, rows over a 200 um core
cells = []
for row in range(10):
    for column in range(4):
        cells.append(f"- fill_{row}_{column} sg13g2_inv_16 + PLACED ( {um(MARGIN + column * 9.12)} "
                     f"{um(MARGIN + row * ROW)} ) {'N' if row % 2 == 0 else 'FS'} ;")
write("density_bin.def", header("density_bin.def", (0, 0, 240.0, 240.0 + 1.26))
      + rows(MARGIN, MARGIN, 199.68, 200.34, full=True) + section("COMPONENTS", cells))

# macros: three columns of three, the centre column's south bank 10 um east
# of the core's middle
WIDE_W = 2920.80
WIDE_H = 1810.62
centre = MARGIN + round((WIDE_W - BANK[0]) / 2 / SITE) * SITE
east = MARGIN + WIDE_W - BANK[0]
middle = MARGIN + BANK[1] + 778.68
north = MARGIN + WIDE_H - BANK[1]
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"
places = [
    ("u_sample_store/u_bank_0", sram, MARGIN, MARGIN, "FS"),
    ("u_sample_store/u_bank_1", sram, centre + 10.0, MARGIN, "FS"),
    ("u_sample_store/u_bank_2", sram, east, MARGIN, "FS"),
    ("u_sample_store/u_bank_3", sram, MARGIN, middle, "N"),
    ("u_sample_store/u_bank_4", sram, centre, middle, "N"),
    ("u_sample_store/u_bank_5", sram, east, middle, "N"),
    ("u_posterior_store/u_sram_0", sram, MARGIN, north, "N"),
    ("u_channel_store/u_sram", "RM_IHPSG13_1P_256x64_c2_bm_bist", centre, MARGIN + WIDE_H - CHANNEL[1], "N"),
    ("u_posterior_store/u_sram_1", sram, east, north, "N"),
]
floorplan_case("macros_centre.def", outline_die(width=WIDE_W, height=WIDE_H),
               core=(MARGIN, MARGIN, WIDE_W, WIDE_H),
               components=[f"- {name} {master} + FIXED ( {um(x)} {um(y)} ) {orient} + HALO 20000 20000 20000 20000 ;"
                           for name, master, x, y, orient in places])
