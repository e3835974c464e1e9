#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

import numpy as np
import klayout.db as db
import klayout.lay as lay

from placement_picture import ORIENT_SWAPS, colour, def_section, lef_masters, unescape

SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
TILE_UM = 10.0

# density classes, lower bounds in percent of the track length of a tile
DENSITY_BOUNDS = [0, 10, 15, 20, 25, 30, 35, 40, 45]
DENSITY_SHADES = ["#ffffcc", "#ffeda0", "#fed976", "#feb24c", "#fd8d3c", "#fc4e2a", "#e31a1c", "#bd0026", "#800026"]

SRAM_FILL = "#c6dbef"
SRAM_FRAME = "#08306b"
DIE_FILL = "#f4f4f4"
ROW_FRAME = "#4d4d4d"

# interface of a pin, first match wins
PIN_GROUPS = [
    ("CLOCKS", "eq_clk, eq_rst_n, hclk, hresetn", "#000000", r"(eq_clk|eq_rst_n|hclk|hresetn)$"),
    ("SCAN", "scan_in, scan_out, scan_en, test_mode", "#4daf4a", r"(scan_|test_mode)"),
    ("AHB", "the other h* ports", "#1b9e77", r"h"),
    ("SAMPLES", "smp_*", "#377eb8", r"smp_"),
    ("DECISIONS", "dec_*", "#984ea3", r"dec_"),
    ("TEST A", "memory test port A, bist_a_*, bist_en, bist_sel", "#a65628", r"bist_(a_|en|sel)"),
    ("TEST B", "memory test port B, bist_b_*", "#f781bf", r"bist_b_"),
]

# enlarged corner, in um of the die
INSET = (-14.0, -14.0, 196.0, 84.0)
INSET_WIRES = {"Metal2": "#4575b4", "Metal3": "#1a9850", "Metal4": "#d95f02", "Metal5": "#7b3294"}
CELL_FILL = "#d9d9d9"
CELL_FRAME = "#737373"
FILLER_FILL = "#fafafa"
PHYSICAL_MASTERS = re.compile(r"sg13g2_(fill|decap)")

ORIENT_TRANS = {"N": 0, "W": 1, "S": 2, "E": 3, "FN": 6, "FE": 5, "FS": 4, "FW": 7}

STATEMENT = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER)|\n\s*NEW)\s+(\w+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+|STYLE\s+\d+\s+)?"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(?:\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)|(RECT\s*\([^)]*\))|(\w+))")
STATEMENT_START = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER)|\n\s*NEW)\s")


def fail(message):
    sys.exit(f"layout picture: {message}")


def lef_layers(paths):
    layers = {}
    site_height = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            kind = re.search(r"TYPE\s+(\w+)", body)
            if kind and kind.group(1) == "ROUTING":
                direction = re.search(r"DIRECTION\s+(\w+)", body).group(1)
                width = float(re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M).group(1))
                layers[name] = (direction, width)
        for name, body in re.findall(r"^SITE\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", body)
            site_height[name] = float(size.group(2))
    return layers, site_height


def read_rows(text, units, site_height):
    rows = []
    pattern = r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
    for site, x, y, orient, count_x, count_y, step_x, step_y in re.findall(pattern, text, re.M):
        if site not in site_height:
            fail(f"no LEF size for site {site}")
        if int(count_y) != 1:
            fail(f"row at {x} {y} is not a single row")
        rows.append((int(x), int(y), int(x) + int(count_x) * int(step_x), int(y) + round(site_height[site] * units), orient))
    if not rows:
        fail("no rows in the DEF")
    return rows


def read_tracks(text):
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        tracks[layer, axis] = int(step)
    return tracks


def read_components(text):
    components = {}
    for body in def_section(text, "COMPONENTS").split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", body)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
        if not place:
            fail(f"{match.group(1)} is not placed")
        components[unescape(match.group(1))] = (match.group(2), int(place.group(2)), int(place.group(3)), place.group(4))
    return components


def read_pins(text):
    pins = []
    for body in def_section(text, "PINS").split(";"):
        match = re.match(r"\s*-\s+(\S+)", body)
        if not match:
            continue
        if re.search(r"\+\s+SPECIAL|\+\s+USE\s+(POWER|GROUND)", body):
            continue
        name = unescape(match.group(1))
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", body)
        if not shape or not place:
            fail(f"pin {name} has no shape or place")
        box = db.Box(*(int(v) for v in shape.groups()[1:]))
        trans = db.Trans(ORIENT_TRANS[place.group(3)], False, int(place.group(1)), int(place.group(2)))
        pins.append((name, shape.group(1), box.transformed(trans)))
    if not pins:
        fail("no signal pins in the DEF")
    return pins


# straight wire segments of the signal nets, as (layer, x0, y0, x1, y1)
def read_wires(text):
    nets = def_section(text, "NETS")
    statements = len(STATEMENT_START.findall(nets))
    segments = []
    parsed = 0
    for layer, x, y, next_x, next_y, rect, via in STATEMENT.findall(nets):
        parsed += 1
        if rect or via:
            continue
        x0, y0 = int(x), int(y)
        x1 = x0 if next_x == "*" else int(next_x)
        y1 = y0 if next_y == "*" else int(next_y)
        if x0 != x1 and y0 != y1:
            fail(f"diagonal wire on {layer} at {x0} {y0}")
        segments.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if parsed != statements:
        fail(f"{statements - parsed} of {statements} routing statements not understood")
    return segments


# wire length on the signal layers against their track length, per tile
def density_map(segments, die, tracks, layers, units):
    tile = round(TILE_UM * units)
    columns = -(-(die[2] - die[0]) // tile)
    rows = -(-(die[3] - die[1]) // tile)
    length = np.zeros((rows, columns))

    capacity_per_area = 0.0
    for name in SIGNAL_LAYERS:
        direction = layers[name][0]
        axis = "X" if direction == "VERTICAL" else "Y"
        if (name, axis) not in tracks:
            fail(f"no {axis} tracks for {name}")
        capacity_per_area += 1.0 / tracks[name, axis]

    chosen = [s for s in segments if s[0] in SIGNAL_LAYERS]
    if not chosen:
        fail("no wire on the signal layers")
    array = np.array([s[1:] for s in chosen], dtype=np.int64)
    array[:, [0, 2]] -= die[0]
    array[:, [1, 3]] -= die[1]
    horizontal = array[:, 1] == array[:, 3]
    for along, across, mask, transpose in ((0, 1, horizontal, False), (1, 0, ~horizontal, True)):
        part = array[mask]
        start, end, line = part[:, along], part[:, along + 2], part[:, across]
        grid = length.T if transpose else length
        line_index = np.minimum(line // tile, grid.shape[0] - 1)
        first = np.minimum(start // tile, grid.shape[1] - 1)
        last = np.minimum(end // tile, grid.shape[1] - 1)
        same = first == last
        np.add.at(grid, (line_index[same], first[same]), (end - start)[same])
        split = ~same
        np.add.at(grid, (line_index[split], first[split]), ((first + 1) * tile - start)[split])
        np.add.at(grid, (line_index[split], last[split]), (end - last * tile)[split])
        steps = np.zeros((grid.shape[0], grid.shape[1] + 1))
        np.add.at(steps, (line_index[split], first[split] + 1), tile)
        np.add.at(steps, (line_index[split], last[split]), -tile)
        grid += np.cumsum(steps, axis=1)[:, :-1]

    widths = np.minimum(tile, (die[2] - die[0]) - np.arange(columns) * tile)
    heights = np.minimum(tile, (die[3] - die[1]) - np.arange(rows) * tile)
    capacity = np.outer(heights, widths) * capacity_per_area
    return 100.0 * length / capacity, tile


class Canvas:
    def __init__(self, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("layout")
        self.styles = []
        self.generator = db.TextGenerator.default_generator()

    # styles are drawn by level, and within a level in the order they are first asked for
    def layer(self, value, hollow=False, width=1, level=0):
        key = (level, value, hollow, width)
        for style, layer_index in self.styles:
            if style == key:
                return layer_index
        layer_index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((key, layer_index))
        return layer_index

    def text(self, string, x, y, height, value="#000000", anchor="left", backing=None):
        glyphs = self.generator.text(string.upper(), self.layout.dbu, height * self.layout.dbu / 0.8)
        box = glyphs.bbox()
        dx = {"left": x - box.left, "centre": x - box.center().x, "right": x - box.right}[anchor]
        glyphs.move(round(dx), round(y - box.bottom))
        if backing:
            self.top.shapes(self.layer(backing, level=3)).insert(glyphs.bbox().enlarged(round(height * 0.25)))
        self.top.shapes(self.layer(value, level=4)).insert(glyphs)
        return glyphs.bbox()

    def text_width(self, string, height):
        return self.generator.text(string.upper(), self.layout.dbu, height * self.layout.dbu / 0.8).bbox().width()


def marker(edge, centre, die, length, base):
    x, y = centre
    half = base // 2
    if edge == "S":
        points = [(x, die.bottom), (x - half, die.bottom - length), (x + half, die.bottom - length)]
    elif edge == "N":
        points = [(x, die.top), (x - half, die.top + length), (x + half, die.top + length)]
    elif edge == "W":
        points = [(die.left, y), (die.left - length, y - half), (die.left - length, y + half)]
    else:
        points = [(die.right, y), (die.right + length, y - half), (die.right + length, y + half)]
    return db.Polygon([db.Point(*p) for p in points])


def scale_bar(canvas, right, bottom, length, label, height):
    bar = db.Box(right - length, bottom, right, bottom + height // 4)
    canvas.top.shapes(canvas.layer("#000000", level=4)).insert(bar)
    for x in (bar.left, bar.right):
        canvas.top.shapes(canvas.layer("#000000", level=4)).insert(db.Box(x - height // 8, bottom, x + height // 8, bottom + height))
    canvas.text(label, bar.left - height, bottom, height, anchor="right")


def edge_of(box, die):
    distances = {"W": box.left - die.left, "E": die.right - box.right, "S": box.bottom - die.bottom, "N": die.top - box.top}
    return min(distances, key=lambda edge: (distances[edge], edge))


def group_of(name):
    for index, (_label, _short, _value, pattern) in enumerate(PIN_GROUPS):
        if re.match(pattern, name):
            return index
    fail(f"pin {name} belongs to no interface")


def sram_label(name):
    match = re.match(r"u_(\w+?)\.u_ram\[(\d+)\]", name)
    if not match:
        return name
    return f"{match.group(1).replace('_', ' ')} RAM {match.group(2)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=2000)
    args = parser.parse_args()

    masters = lef_masters(args.lef)
    layers, site_height = lef_layers(args.lef)
    for name in SIGNAL_LAYERS:
        if name not in layers:
            fail(f"no LEF routing layer {name}")
    text = Path(args.def_path).read_text()
    design = re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = db.Box(*(int(v) for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()))
    rows = read_rows(text, units, site_height)
    tracks = read_tracks(text)
    components = read_components(text)
    pins = read_pins(text)
    segments = read_wires(text)
    del text
    missing = sorted({master for master, *_ in components.values() if master not in masters})
    if missing:
        fail(f"no LEF size for {' '.join(missing)}")

    boxes = {}
    for name, (master, x, y, orient) in components.items():
        width, height = (round(v * units) for v in masters[master][:2])
        if orient in ORIENT_SWAPS:
            width, height = height, width
        boxes[name] = db.Box(x, y, x + width, y + height)
    macros = sorted(name for name, c in components.items() if masters[c[0]][2] == "BLOCK")
    density, tile = density_map(segments, [die.left, die.bottom, die.right, die.top], tracks, layers, units)

    canvas = Canvas(units)
    top = canvas.top
    um = units
    side = round(200 * um)
    pixel = (die.width() + 2 * side) / args.width
    label_height = round(13 * pixel)
    small_height = round(10 * pixel)

    # die, heat map, row outline, SRAMs
    top.shapes(canvas.layer(DIE_FILL)).insert(die)
    shade_layers = [canvas.layer(value) for value in DENSITY_SHADES]
    classes = np.searchsorted(DENSITY_BOUNDS, density, side="right") - 1
    for (row, column), value in np.ndenumerate(density):
        if value <= 0:
            continue
        box = db.Box(die.left + column * tile, die.bottom + row * tile,
                     die.left + (column + 1) * tile, die.bottom + (row + 1) * tile) & die
        top.shapes(shade_layers[classes[row, column]]).insert(box)

    row_region = db.Region([db.Box(*r[:4]) for r in rows]).merged()
    top.shapes(canvas.layer(ROW_FRAME, hollow=True, width=2)).insert(row_region)

    sram_fill = canvas.layer(SRAM_FILL)
    sram_frame = canvas.layer(SRAM_FRAME, hollow=True, width=2, level=1)
    for name in macros:
        top.shapes(sram_fill).insert(boxes[name])
        top.shapes(sram_frame).insert(boxes[name])
    for name in macros:
        box = boxes[name]
        centre = box.center()
        canvas.text(sram_label(name), centre.x, centre.y + round(0.3 * label_height), round(1.3 * label_height), SRAM_FRAME, "centre")
        canvas.text(components[name][0], centre.x, centre.y - round(1.3 * label_height), small_height, SRAM_FRAME, "centre")
    top.shapes(canvas.layer("#000000", hollow=True, level=1)).insert(die)

    # pin markers outside the die, and one tag per cluster of an interface along an edge
    marker_length = round(18 * pixel)
    marker_base = round(6 * pixel)
    clusters = {}
    counts = {}
    for name, layer, box in pins:
        edge = edge_of(box, die)
        group = group_of(name)
        centre = (box.center().x, box.center().y)
        top.shapes(canvas.layer(PIN_GROUPS[group][2], level=1)).insert(marker(edge, centre, die, marker_length, marker_base))
        clusters.setdefault((edge, group), []).append(centre[0] if edge in "NS" else centre[1])
        counts[edge] = counts.get(edge, 0) + 1

    gap = round(60 * um)
    tags = []
    for (edge, group), places in sorted(clusters.items()):
        places.sort()
        start = 0
        for index in range(1, len(places) + 1):
            if index == len(places) or places[index] - places[index - 1] > gap:
                tags.append((-(index - start), edge, group, (places[start] + places[index - 1]) // 2))
                start = index
    placed = []
    clearance = marker_length + round(4 * pixel)
    for _size, edge, group, place in sorted(tags):
        short = PIN_GROUPS[group][0]
        width = canvas.text_width(short, label_height)
        if edge == "S":
            box = db.Box(place - width // 2, die.bottom - clearance - label_height, place + width // 2, die.bottom - clearance)
        elif edge == "N":
            box = db.Box(place - width // 2, die.top + clearance, place + width // 2, die.top + clearance + label_height)
        elif edge == "W":
            box = db.Box(die.left - clearance - width, place - label_height // 2, die.left - clearance, place + label_height // 2)
        else:
            box = db.Box(die.right + clearance, place - label_height // 2, die.right + clearance + width, place + label_height // 2)
        if any(box.enlarged(round(3 * pixel)).overlaps(other) for other in placed):
            continue
        placed.append(box)
        canvas.text(short, box.left, box.bottom, label_height, PIN_GROUPS[group][2])

    # inset frame on the main view
    inset_box = db.Box(*(round(v * um) for v in INSET))
    top.shapes(canvas.layer("#000000", hollow=True, width=2, level=2)).insert(inset_box)

    # enlarged corner below the main view
    corner = canvas.layout.create_cell("corner")
    corner_die = db.Region(die) & db.Region(inset_box)
    corner.shapes(canvas.layer(DIE_FILL)).insert(corner_die)
    row_fill = {"N": canvas.layer("#ffffff"), "FS": canvas.layer("#ececec")}
    for x0, y0, x1, y1, orient in rows:
        clipped = db.Box(x0, y0, x1, y1) & inset_box
        if not clipped.empty():
            corner.shapes(row_fill.get(orient, row_fill["N"])).insert(clipped)
    cell_fill = canvas.layer(CELL_FILL)
    filler_fill = canvas.layer(FILLER_FILL)
    cell_frame = canvas.layer(CELL_FRAME, hollow=True)
    cells_in_inset = 0
    for name, box in boxes.items():
        if name in macros or not box.overlaps(inset_box):
            continue
        clipped = box & inset_box
        filler = PHYSICAL_MASTERS.match(components[name][0])
        corner.shapes(filler_fill if filler else cell_fill).insert(clipped)
        corner.shapes(cell_frame).insert(clipped)
        cells_in_inset += 0 if filler else 1
    corner_rows = canvas.layer(ROW_FRAME, hollow=True, level=1)
    for x0, y0, x1, y1, orient in rows:
        clipped = db.Box(x0, y0, x1, y1) & inset_box
        if not clipped.empty():
            corner.shapes(corner_rows).insert(clipped)

    wire_layers = {name: canvas.layer(value, level=1) for name, value in INSET_WIRES.items()}
    for layer, x0, y0, x1, y1 in segments:
        if layer not in wire_layers:
            continue
        half = round(layers[layer][1] * um / 2)
        box = db.Box(x0 - half, y0 - half, x1 + half, y1 + half)
        if box.overlaps(inset_box):
            corner.shapes(wire_layers[layer]).insert(box & inset_box)

    corner_marker_length = round(4 * um)
    corner_marker_base = round(1.2 * um)
    for name, layer, box in pins:
        if not box.overlaps(inset_box):
            continue
        group_layer = canvas.layer(PIN_GROUPS[group_of(name)][2], level=2)
        corner.shapes(group_layer).insert(box)
        corner.shapes(group_layer).insert(marker(edge_of(box, die), (box.center().x, box.center().y), die,
                                                 corner_marker_length, corner_marker_base))
    corner.shapes(canvas.layer("#000000", hollow=True, level=2)).insert(corner_die)

    main_bottom = die.bottom - clearance - 2 * label_height
    magnification = 0.62 * args.width * pixel / inset_box.width()
    inset_top = main_bottom - round(3 * label_height)
    inset_height = round(inset_box.height() * magnification)
    inset_left = die.left - side + round(10 * pixel)
    placement = db.ICplxTrans(magnification, 0, False,
                              round(inset_left - inset_box.left * magnification),
                              round(inset_top - inset_height - inset_box.bottom * magnification))
    top.insert(db.CellInstArray(corner.cell_index(), placement))
    inset_frame = inset_box.transformed(placement)
    top.shapes(canvas.layer("#000000", hollow=True, width=2, level=2)).insert(inset_frame)
    canvas.text(f"south-west corner (black frame above), {inset_box.width() / um:.0f} x {inset_box.height() / um:.0f} um",
                inset_frame.left, inset_frame.top + round(0.5 * label_height), label_height)
    scale_bar(canvas, inset_frame.right, inset_frame.top + round(0.5 * label_height), round(20 * um * magnification), "20 um",
              small_height)

    # legend beside the inset
    legend_left = inset_frame.right + round(30 * pixel)
    line = round(1.75 * label_height)
    swatch = label_height
    y = inset_frame.top - label_height
    frame_layer = canvas.layer("#000000", hollow=True)

    def entry(values, label, hollow=False):
        nonlocal y
        x = legend_left
        for value in values:
            box = db.Box(x, y, x + swatch, y + swatch)
            top.shapes(canvas.layer(value, hollow=hollow)).insert(box)
            if not hollow:
                top.shapes(frame_layer).insert(box)
            x += swatch
        canvas.text(label, x + swatch // 2, y, label_height)
        y -= line

    canvas.text(f"signal wire on Metal2 to Metal5 per {TILE_UM:.0f} um tile, % of track length", legend_left, y, label_height)
    y -= line
    x = legend_left
    bar = round(3.2 * swatch)
    for value, bound in zip(DENSITY_SHADES, DENSITY_BOUNDS):
        box = db.Box(x, y, x + bar, y + swatch)
        top.shapes(canvas.layer(value)).insert(box)
        top.shapes(frame_layer).insert(box)
        canvas.text(f"{bound}", x, y - round(1.2 * small_height), small_height)
        x += bar
    y -= line + small_height
    entry([SRAM_FILL], "SRAM, named by instance and master")
    entry([ROW_FRAME], "edge of the cell rows")
    y -= line // 3
    canvas.text("pins, by interface", legend_left, y, label_height)
    y -= line
    for short, ports, value, _pattern in PIN_GROUPS:
        entry([value], f"{short}: {ports}")
    y -= line // 3
    canvas.text("corner view", legend_left, y, label_height)
    y -= line
    entry([DIE_FILL], "die outside the rows")
    entry(["#ffffff", "#ececec"], "cell rows, N and FS")
    entry([CELL_FILL], "standard cell")
    entry([FILLER_FILL], "fill or decap cell")
    entry(list(INSET_WIRES.values()), "Metal2, Metal3, Metal4, Metal5")
    y -= line // 3
    canvas.text("supply rails and straps are not drawn", legend_left, y, small_height)
    legend_bottom = y - line

    # title above the main view
    top_edge = die.top + clearance + 2 * label_height
    cells = sum(1 for name, c in components.items() if name not in macros and not PHYSICAL_MASTERS.match(c[0]))
    canvas.text(f"{design}, {die.width() / um:,.2f} x {die.height() / um:,.2f} um, {cells:,} cells, {len(macros)} SRAMs, "
                f"{len(pins)} signal pins", die.left - side + round(10 * pixel), top_edge, round(1.3 * label_height))
    title_top = top_edge + round(3 * label_height)
    scale_bar(canvas, die.right, top_edge, round(500 * um), "500 um", small_height)

    bottom = min(inset_frame.bottom, legend_bottom) - round(10 * pixel)
    frame = db.DBox(die.left - side, bottom, die.right + side, title_top) * canvas.layout.dbu
    height = round(args.width * frame.height() / frame.width())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(canvas.layout, False)
    view.max_hier()
    view.clear_layers()
    for (_level, value, hollow, width), index in sorted(canvas.styles, key=lambda style: style[0][0]):
        node = lay.LayerPropertiesNode()
        node.source = f"{canvas.layout.get_info(index).layer}/0@1"
        node.fill_color = colour(value)
        node.frame_color = colour(value)
        node.dither_pattern = 1 if hollow else 0
        node.width = width
        view.insert_layer(view.end_layers(), node)
    view.save_image_with_options(args.png, args.width, height, 0, 1, 0, frame, False)

    busiest = np.unravel_index(np.argmax(density), density.shape)
    print(f"layout picture: {args.png}, {args.width} x {height} px")
    print(f"wire segments {len(segments)}, tiles {density.shape[1]} x {density.shape[0]} of {TILE_UM:.0f} um, "
          f"density median {np.median(density[density > 0]):.1f}%, 90th percentile {np.percentile(density, 90):.1f}%, "
          f"highest {density.max():.1f}% at x {busiest[1] * TILE_UM:.0f} um, y {busiest[0] * TILE_UM:.0f} um")
    print("pins by edge: " + ", ".join(f"{edge} {counts.get(edge, 0)}" for edge in "NESW")
          + f"; corner view holds {cells_in_inset} cells")


if __name__ == "__main__":
    main()
