#!/usr/bin/env python3

import argparse
import collections
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# unit of a named cell, first match wins
UNITS = [
    (r"u_tap_array\.gen_ff\[(\d+)\]\.", "FF lane {}"),
    (r"u_tap_array\.gen_fb\[(\d+)\]\.", "FB lane {}"),
    (r"u_tap_array\.", "tap array head"),
    (r"u_derotator\.", "derotator"),
    (r"u_sincos_table\.", "sine table"),
    (r"u_phase_loop\.", "phase loop"),
    (r"u_slicer\.", "slicer"),
    (r"u_error_unit\.", "error unit"),
    (r"u_mse_monitor\.", "MSE monitor"),
    (r"u_turn_control\.", "turn control"),
    (r"u_decision_fifo\.", "decision FIFO"),
    (r"u_context_store\.", "context store"),
    (r"u_sample_buffer\.", "sample buffers"),
    (r"u_ahb_regs\.", "AHB slave"),
    (r"u_config_sync\.", "crossings"),
    (r"u_bist_port\.", "memory test port"),
]

CENTRE = ["tap array head", "derotator", "sine table", "phase loop", "slicer", "error unit", "MSE monitor",
          "turn control", "decision FIFO"]

FF_SHADES = ["#08306b", "#2171b5", "#6baed6", "#9ecae1", "#c6dbef"]
FB_SHADES = ["#7f2704", "#a63603", "#d94801", "#f16913", "#fd8d3c", "#fdae6b"]

# colour groups in legend order
GROUPS = [
    ("centre units", "#e7298a", CENTRE),
    ("context store and staging", "#1b9e77", ["context store"]),
    ("sample buffers", "#17becf", ["sample buffers"]),
    ("AHB and crossings", "#e6ab02", ["AHB slave", "crossings"]),
    ("memory test port", "#7570b3", ["memory test port"]),
    ("clock, repair and hold cells", "#b4b4b4", []),
]
UNATTRIBUTED_COLOUR = "#404040"
TAGS = {f"FF lane {j}": f"FF{j}" for j in range(5)}
TAGS.update({f"FB lane {j}": f"FB{j}" for j in range(6)})
TAGS.update({"derotator": "DEROTATOR", "slicer": "SLICER", "error unit": "ERROR", "turn control": "TURN"})
SRAM_COLOUR = "#e0e0e0"

# physical cells that the picture leaves out
PHYSICAL_MASTERS = re.compile(r"sg13g2_(fill|decap)")
SYNTHESIS_NAME = re.compile(r"_\d+_$")
# layout adds logic of its own too, which is attributed like the synthesized cells
LAYOUT_BUFFERS = re.compile(r"sg13g2_(buf|inv|dlygate|antenna)")
LARGEST_NET = 24

ORIENT_SWAPS = {"E", "W", "FE", "FW"}


def unescape(name):
    return name.replace("\\", "")


def lef_masters(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size and kind:
                masters[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
    return masters


def def_section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit(f"placement picture: no {name} section in the DEF")
    return match.group(1)


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    for body in def_section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", body)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
        if not place:
            sys.exit(f"placement picture: {match.group(1)} is not placed")
        components[unescape(match.group(1))] = (match.group(2), int(place.group(2)), int(place.group(3)), place.group(4))

    nets = []
    for body in def_section(text, "NETS").split(";"):
        connections = re.split(r"\s\+\s", body, maxsplit=1)[0]
        members = [unescape(inst) for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections) if inst != "PIN"]
        if members:
            nets.append(members)
    return units, die, components, nets


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return label.format(*match.groups())
    return None


# named cells take the unit of their prefix, the others the majority unit of their neighbours
def attribute(cells, nets):
    units = {name: unit_of(name) for name in cells}
    neighbours = collections.defaultdict(list)
    for members in nets:
        members = [name for name in members if name in units]
        if len(members) > LARGEST_NET:
            continue
        for name in members:
            neighbours[name].extend(other for other in members if other != name)

    # rounds of majority vote, each from the labels of the round before
    rounds = 0
    while True:
        labels = {}
        for name, unit in units.items():
            if unit is not None:
                continue
            votes = collections.Counter(units[other] for other in neighbours[name] if units[other] is not None)
            if votes:
                labels[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not labels:
            break
        units.update(labels)
        rounds += 1
    return units, rounds


def colour(value):
    return int(value.lstrip("#"), 16)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    masters = lef_masters(args.lef)
    units_per_um, die, components, nets = read_def(args.def_path)
    missing = sorted({master for master, *_ in components.values() if master not in masters})
    if missing:
        sys.exit(f"placement picture: no LEF size for {' '.join(missing)}")

    macros = {name: c for name, c in components.items() if masters[c[0]][2] == "BLOCK"}
    logic = {name: c for name, c in components.items() if name not in macros and not PHYSICAL_MASTERS.match(c[0])}
    named = [name for name in logic if unit_of(name)]
    added = {name for name in logic
             if not unit_of(name) and not SYNTHESIS_NAME.match(name) and LAYOUT_BUFFERS.match(logic[name][0])}
    if not named:
        sys.exit("placement picture: no cell carries a unit prefix")
    units, rounds = attribute(logic, nets)

    # unit table from the synthesized cells, without the cells that layout added
    boxes = {}
    for name, (master, x, y, orient) in components.items():
        width, height = (v * units_per_um for v in masters[master][:2])
        if orient in ORIENT_SWAPS:
            width, height = height, width
        boxes[name] = (x, y, x + round(width), y + round(height))
    members = collections.defaultdict(list)
    for name in logic:
        if name not in added:
            members[units[name] or "unattributed"].append(name)

    ff_lanes = [f"FF lane {j}" for j in range(len(FF_SHADES)) if f"FF lane {j}" in members]
    order = ff_lanes + CENTRE + [f"FB lane {j}" for j in range(len(FB_SHADES))] \
        + ["context store", "sample buffers", "AHB slave", "crossings", "memory test port", "unattributed"]
    centroids = {}
    lines = ["unit                 cells  named  area_um2  centroid_x  centroid_y  "
             "x_min    x_max    y_min   y_max   x_p10    x_p90  named_x  named_y"]
    for unit in order:
        cells = members.get(unit)
        if not cells:
            continue
        area = 0.0
        sum_x = sum_y = 0.0
        spread = []
        for name in cells:
            x0, y0, x1, y1 = (v / units_per_um for v in boxes[name])
            cell_area = (x1 - x0) * (y1 - y0)
            area += cell_area
            sum_x += cell_area * (x0 + x1) / 2
            sum_y += cell_area * (y0 + y1) / 2
            spread.append(((x0 + x1) / 2, cell_area))
        spread.sort()
        running = 0.0
        p10 = p90 = None
        for x, cell_area in spread:
            running += cell_area
            if p10 is None and running >= 0.1 * area:
                p10 = x
            if p90 is None and running >= 0.9 * area:
                p90 = x
        x_min = min(boxes[name][0] for name in cells) / units_per_um
        x_max = max(boxes[name][2] for name in cells) / units_per_um
        y_min = min(boxes[name][1] for name in cells) / units_per_um
        y_max = max(boxes[name][3] for name in cells) / units_per_um
        centroids[unit] = (sum_x / area, sum_y / area)

        # the named cells alone, as a check on the attribution
        named_cells = [name for name in cells if unit_of(name)]
        if named_cells:
            named_x = sum(boxes[name][0] + boxes[name][2] for name in named_cells) / 2 / len(named_cells) / units_per_um
            named_y = sum(boxes[name][1] + boxes[name][3] for name in named_cells) / 2 / len(named_cells) / units_per_um
            named_place = f"{named_x:>8.1f} {named_y:>8.1f}"
        else:
            named_place = f"{'-':>8} {'-':>8}"
        lines.append(f"{unit:<20} {len(cells):>6} {len(named_cells):>6} {area:>9.0f} {sum_x / area:>11.1f} {sum_y / area:>11.1f}  "
                     f"{x_min:>7.1f} {x_max:>8.1f} {y_min:>7.1f} {y_max:>7.1f} {p10:>7.1f} {p90:>8.1f} {named_place}")
    for name, (master, x, y, orient) in sorted(macros.items()):
        x0, y0, x1, y1 = (v / units_per_um for v in boxes[name])
        lines.append(f"macro {name} {master} {orient} x {x0:.2f} to {x1:.2f}, y {y0:.2f} to {y1:.2f}")
    unattributed = len(members.get("unattributed", []))
    lines.append(f"cells {len(logic)}: {len(named)} named, {len(logic) - len(named) - len(added)} by connectivity "
                 f"in {rounds} rounds ({unattributed} left unattributed), {len(added)} buffers and delay cells added in layout")
    Path(args.table).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    # one layer per colour
    layout = db.Layout()
    layout.dbu = 1.0 / units_per_um
    top = layout.create_cell("placement")
    shades = {f"FF lane {j}": value for j, value in enumerate(FF_SHADES)}
    shades.update({f"FB lane {j}": value for j, value in enumerate(FB_SHADES)})
    for label, value, group_units in GROUPS:
        shades.update({unit: value for unit in group_units})
    layers = {}

    def layer(value, hollow=False):
        if (value, hollow) not in layers:
            layers[value, hollow] = layout.layer(len(layers) + 1, 0)
        return layers[value, hollow]

    outline = layer("#000000", hollow=True)
    for name, (master, *_rest) in macros.items():
        x0, y0, x1, y1 = boxes[name]
        top.shapes(layer(SRAM_COLOUR)).insert(db.Box(x0, y0, x1, y1))
        top.shapes(outline).insert(db.Box(x0, y0, x1, y1))
    grey = GROUPS[-1][1]
    for name in logic:
        value = grey if name in added else shades.get(units[name], UNATTRIBUTED_COLOUR)
        top.shapes(layer(value)).insert(db.Box(*boxes[name]))
    die_box = db.Box(*die)
    top.shapes(outline).insert(die_box)

    # tags at the centroids of the lanes and the main centre units
    text_height = die_box.height() * 0.045
    generator = db.TextGenerator.default_generator()
    tag = layer("#ffffff")
    text = layer("#000000")
    for unit, short in TAGS.items():
        if unit not in centroids:
            continue
        x, y = (round(v * units_per_um) for v in centroids[unit])
        glyphs = generator.text(short, layout.dbu, text_height * layout.dbu * 0.9)
        box = glyphs.bbox()
        glyphs.move(x - box.center().x, y - box.center().y)
        top.shapes(tag).insert(glyphs.bbox().enlarged(round(text_height * 0.2)))
        top.shapes(text).insert(glyphs)

    # legend below the die
    swatch = round(text_height)
    entries = [(f"FF lanes 0 to {len(ff_lanes) - 1}, dark to light", FF_SHADES[:len(ff_lanes)]),
               ("FB lanes 0 to 5, dark to light", FB_SHADES)]
    entries += [(label, [value]) for label, value, _ in GROUPS] + [("SRAM", [SRAM_COLOUR])]
    row_pitch = round(2.2 * text_height)
    column_width = die_box.width() // 3
    for index, (label, values) in enumerate(entries):
        x = die_box.left + (index % 3) * column_width
        y = die_box.bottom - round(1.8 * text_height) - (index // 3) * row_pitch
        for value in values:
            top.shapes(layer(value)).insert(db.Box(x, y, x + swatch, y + swatch))
            top.shapes(outline).insert(db.Box(x, y, x + swatch, y + swatch))
            x += swatch
        glyphs = generator.text(label.upper(), layout.dbu, text_height * layout.dbu * 0.8)
        top.shapes(text).insert(glyphs.moved(x + swatch // 2, y))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for (value, hollow), index in layers.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(index).layer}/0@1"
        node.fill_color = colour(value)
        node.frame_color = colour(value)
        node.dither_pattern = 1 if hollow else 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    rows = (len(entries) + 2) // 3
    frame = db.DBox(die_box.left, die_box.bottom - round(1.8 * text_height) - (rows - 1) * row_pitch - swatch,
                    die_box.right, die_box.top).enlarged(die_box.width() * 0.005, die_box.width() * 0.005)
    frame = frame * layout.dbu
    height = round(args.width * frame.height() / frame.width())
    view.save_image_with_options(args.png, args.width, height, 0, 1, 0, frame, False)
    print(f"placement picture: {args.png}, {args.width} x {height} px")


if __name__ == "__main__":
    main()
