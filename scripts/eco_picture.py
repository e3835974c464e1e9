#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

from layout_picture import SIGNAL_LAYERS, STATEMENT, Canvas, lef_layers, read_components, read_rows, read_wires, sram_label
from placement_picture import ORIENT_SWAPS, colour, def_section, lef_masters, unescape

# wire colour by function, in legend order
FUNCTIONS = [
    ("shared", "write, alive, read select", "#ff7f00"),
    ("clock", "hclk leaves", "#e31a1c"),
    ("reset", "hresetn", "#6a3d9a"),
    ("channel 0", "", "#1f78b4"),
    ("channel 1", "", "#33a02c"),
    ("channel 2", "", "#e7298a"),
    ("channel 3", "", "#00a5b5"),
]
REROUTED = "#000000"
KEPT = "#8c8c8c"

BACKGROUND_WIRE = "#e3e3e3"
DIE_FILL = "#eeeeee"
ROW_FILL = "#ffffff"
SRAM_FILL = "#dfe7f0"
SRAM_FRAME = "#8fa6bf"
AHB_FILL = "#fbd27a"
HRDATA_FILL = "#8c5a00"
SPARE_USED = "#000000"
SPARE_UNUSED = "#7f7f7f"

AHB_CELL = re.compile(r"u_ahb_regs\.")
HRDATA_FLOP = re.compile(r"u_ahb_regs\.hrdata\[(\d+)\]")
SPARE_CELL = re.compile(r"(spare_\d+_\d+)_")
PHYSICAL_MASTERS = re.compile(r"sg13g2_(fill|decap)")


def fail(message):
    sys.exit(f"eco picture: {message}")


def read_map(path):
    lines = []
    channel = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        heading = re.match(r"#\s*channel\s+(\d+)\s*$", line)
        if heading:
            channel = int(heading.group(1))
            continue
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path} line {number} is not INSTANCE PIN NET")
        lines.append((*fields, channel))
    if not lines:
        fail(f"{path} holds no pin")
    return lines


# connections and raw text of every net, by name
def read_nets(text):
    nets = {}
    for chunk in re.split(r"\n\s*-\s+", def_section(text, "NETS"))[1:]:
        name, rest = chunk.split(None, 1)
        head = re.split(r"\s\+\s", rest, maxsplit=1)[0]
        pins = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        nets[unescape(name)] = (pins, rest)
    if not nets:
        fail("no nets in the DEF")
    return nets


def pin_nets(nets, instances):
    found = {}
    for name, (pins, _rest) in nets.items():
        for instance, pin in pins:
            if instance in instances:
                found[instance, pin] = name
    return found


def function_of(net, channel):
    if channel is not None:
        return f"channel {channel}"
    if "hclk" in net:
        return "clock"
    if "hresetn" in net:
        return "reset"
    return "shared"


# centre lines of a net's straight wires by layer and track, and its vias and patches
def net_geometry(rest):
    lines = {}
    points = set()
    for statement in STATEMENT.findall(rest):
        layer, x, y, next_x, next_y, rect, via = statement
        if rect or via:
            points.add(statement)
            continue
        x0, y0 = int(x), int(y)
        x1 = x0 if next_x == "*" else int(next_x)
        y1 = y0 if next_y == "*" else int(next_y)
        if y0 == y1 and x0 != x1:
            lines.setdefault((layer, "y", y0), []).append((min(x0, x1), max(x0, x1)))
        else:
            lines.setdefault((layer, "x", x0), []).append((min(y0, y1), max(y0, y1)))
    return {key: merged(spans) for key, spans in lines.items()}, points


def merged(spans):
    result = []
    for start, end in sorted(spans):
        if result and start <= result[-1][1]:
            result[-1] = (result[-1][0], max(result[-1][1], end))
        else:
            result.append((start, end))
    return result


def subtract(spans, taken):
    result = []
    for start, end in spans:
        for cut_start, cut_end in taken:
            if cut_end <= start or cut_start >= end:
                continue
            if cut_start > start:
                result.append((start, cut_start))
            start = max(start, cut_end)
            if start >= end:
                break
        if start < end:
            result.append((start, end))
    return result


def line_box(key, span, half):
    _layer, axis, place = key
    if axis == "y":
        return db.Box(span[0] - half, place - half, span[1] + half, place + half)
    return db.Box(place - half, span[0] - half, place + half, span[1] + half)


def visible_length(key, span, window):
    _layer, axis, place = key
    low, high, across_low, across_high = ((window.left, window.right, window.bottom, window.top) if axis == "y"
                                          else (window.bottom, window.top, window.left, window.right))
    if not across_low <= place <= across_high:
        return 0
    return max(0, min(span[1], high) - max(span[0], low))


def point_box(statement, half):
    _layer, x, y, _next_x, _next_y, rect, _via = statement
    x0, y0 = int(x), int(y)
    if rect:
        left, bottom, right, top = (int(v) for v in re.findall(r"-?\d+", rect))
        return db.Box(x0 + left, y0 + bottom, x0 + right, y0 + top)
    return db.Box(x0 - half, y0 - half, x0 + half, y0 + half)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--reference", required=True, help="DEF of the layout before the change")
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"), help="um, the die if not given")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--title")
    args = parser.parse_args()

    map_lines = read_map(args.map)
    masters = lef_masters(args.lef)
    layers, site_height = lef_layers(args.lef)
    text = Path(args.def_path).read_text()
    design = re.search(r"^DESIGN\s+(\S+)", text, re.M).group(1)
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = db.Box(*(int(v) for v in re.search(
        r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()))
    rows = read_rows(text, units, site_height)
    components = read_components(text)
    segments = read_wires(text)
    nets = read_nets(text)
    del text
    reference = read_nets(Path(args.reference).read_text())

    # nets of the map, checked against the pins of both layouts
    instances = {line[0] for line in map_lines}
    missing = sorted(instances - components.keys())
    if missing:
        fail(f"no instance {' '.join(missing[:5])} in {args.def_path}")
    after = pin_nets(nets, instances)
    before = pin_nets(reference, {line[2][1:].rsplit("/", 1)[0] for line in map_lines if line[2].startswith("=")})
    functions = {}
    for instance, pin, target, channel in map_lines:
        net = after.get((instance, pin))
        if net is None:
            fail(f"{instance}/{pin} is on no net")
        if target.startswith("="):
            source = tuple(target[1:].rsplit("/", 1))
            if before.get(source) != net:
                fail(f"{instance}/{pin} is on {net}, but {target[1:]} was on {before.get(source)} before the change")
        elif net != target:
            fail(f"{instance}/{pin} is on {net}, not {target}")
        functions.setdefault(net, function_of(net, channel))
    rerouted = sorted(name for name, (pins, rest) in nets.items()
                      if name not in functions and (name not in reference or reference[name][1] != rest))

    boxes = {}
    for name, (master, x, y, orient) in components.items():
        if master not in masters:
            fail(f"no LEF size for {master}")
        width, height = (round(v * units) for v in masters[master][:2])
        if orient in ORIENT_SWAPS:
            width, height = height, width
        boxes[name] = db.Box(x, y, x + width, y + height)

    window = db.Box(*(round(v * units) for v in args.window)) & die if args.window else die
    if window.empty():
        fail("the window misses the die")
    legend_share = 0.27
    pixel = window.width() / ((1 - legend_share) * args.width - 30)
    label_height = round(13 * pixel)
    small_height = round(11 * pixel)
    canvas = Canvas(units)
    top = canvas.top

    # die, rows, SRAMs and the other wiring, dimmed
    top.shapes(canvas.layer(DIE_FILL)).insert(window)
    row_region = db.Region([db.Box(*r[:4]) for r in rows]).merged() & db.Region(window)
    top.shapes(canvas.layer(ROW_FILL)).insert(row_region)
    macros = [name for name, c in components.items() if masters[c[0]][2] == "BLOCK" and boxes[name].overlaps(window)]
    for name in macros:
        top.shapes(canvas.layer(SRAM_FILL)).insert(boxes[name] & window)
        top.shapes(canvas.layer(SRAM_FRAME, hollow=True, width=2)).insert(boxes[name] & window)
    background = canvas.layer(BACKGROUND_WIRE)
    for layer, x0, y0, x1, y1 in segments:
        if layer not in SIGNAL_LAYERS:
            continue
        half = round(layers[layer][1] * units / 2)
        box = db.Box(x0 - half, y0 - half, x1 + half, y1 + half)
        if box.overlaps(window):
            top.shapes(background).insert(box & window)
    for name in macros:
        centre = (boxes[name] & window).center()
        canvas.text(sram_label(name), centre.x, centre.y, label_height, SRAM_FRAME, "centre")

    # AHB register cells and hrdata flops
    ahb = [name for name in components if AHB_CELL.match(name) and boxes[name].overlaps(window)
           and not PHYSICAL_MASTERS.match(components[name][0])]
    hrdata = {name: int(HRDATA_FLOP.match(name).group(1)) for name in ahb if HRDATA_FLOP.match(name)}
    changed_flops = sorted(name for name in hrdata if any(line[0] == name for line in map_lines))
    for name in ahb:
        top.shapes(canvas.layer(HRDATA_FILL if name in hrdata else AHB_FILL, level=1)).insert(boxes[name] & window)
    for name in changed_flops:
        top.shapes(canvas.layer("#000000", hollow=True, width=2, level=3)).insert(boxes[name].enlarged(round(1.5 * pixel)) & window)

    # wire of the touched nets, new in colour over what they kept from the reference in grey
    colours = {group: value for group, _label, value in FUNCTIONS}
    colours["rerouted"] = REROUTED
    bright = round(1.3 * pixel)
    lengths = {}
    in_view = {}
    removed = 0
    for net in list(functions) + rerouted:
        group = functions.get(net, "rerouted")
        lines, points = net_geometry(nets[net][1])
        old_lines, old_points = net_geometry(reference[net][1]) if net in reference else ({}, set())
        for key, spans in lines.items():
            half = round(layers[key[0]][1] * units / 2)
            for span in spans:
                box = line_box(key, span, max(half, round(0.6 * pixel)))
                if box.overlaps(window):
                    top.shapes(canvas.layer(KEPT, level=1)).insert(box & window)
            for span in subtract(spans, old_lines.get(key, [])):
                lengths[group] = lengths.get(group, 0) + span[1] - span[0]
                box = line_box(key, span, max(half, bright))
                in_view[group] = in_view.get(group, 0) + visible_length(key, span, window)
                if box.overlaps(window):
                    top.shapes(canvas.layer(colours[group], level=2)).insert(box & window)
        for key, spans in old_lines.items():
            removed += sum(end - start for start, end in subtract(spans, lines.get(key, [])))
        for statement in points - old_points:
            box = point_box(statement, bright)
            if box.overlaps(window):
                top.shapes(canvas.layer(colours[group], level=2)).insert(box & window)
    if not any(lengths.get(group) for group in colours if group != "rerouted"):
        fail("the change's nets hold no new wire")

    # spare cells, used ones filled, and a tag per cluster in use
    used = {instance for instance in instances if SPARE_CELL.match(instance)}
    clusters = {}
    for name in components:
        cluster = SPARE_CELL.match(name)
        if not cluster or not boxes[name].overlaps(window):
            continue
        if name in used:
            top.shapes(canvas.layer(SPARE_USED, level=3)).insert(boxes[name] & window)
            clusters[cluster.group(1)] = clusters.get(cluster.group(1), db.Box()) + boxes[name]
        else:
            top.shapes(canvas.layer(SPARE_UNUSED, hollow=True, level=3)).insert(boxes[name] & window)
    for cluster, box in sorted(clusters.items()):
        canvas.text(cluster, box.center().x, box.top + round(5 * pixel), small_height, "#000000", "centre", backing="#ffffff")

    # tags of the AHB area and the changed flops
    if ahb:
        area = db.Box()
        for name in ahb:
            area += boxes[name]
        canvas.text("AHB registers", area.right + round(6 * pixel), area.center().y, label_height, "#7a5a00", backing="#ffffff")
    if changed_flops:
        span = db.Box()
        for name in changed_flops:
            span += boxes[name]
        indices = sorted(hrdata[name] for name in changed_flops)
        canvas.text(f"hrdata[{indices[0]}:{indices[-1]}]", span.right + round(8 * pixel), span.center().y - label_height // 2,
                    label_height, "#000000", backing="#ffffff")
    top.shapes(canvas.layer("#000000", hollow=True, width=2, level=3)).insert(window)

    # legend at the right
    legend_left = window.right + round(30 * pixel)
    line = round(1.7 * label_height)
    swatch = label_height
    y = window.top - label_height
    frame_layer = canvas.layer("#000000", hollow=True, level=3)
    legend_right = legend_left

    def entry(values, label, hollow=False, bar=False):
        nonlocal y, legend_right
        x = legend_left
        for value in values:
            box = db.Box(x, y + (swatch // 3 if bar else 0), x + 2 * swatch, y + (2 * swatch // 3 if bar else swatch))
            top.shapes(canvas.layer(value, hollow=hollow, level=3)).insert(box)
            if not hollow and not bar:
                top.shapes(frame_layer).insert(box)
            x += round(2.5 * swatch)
        legend_right = max(legend_right, canvas.text(label, x + swatch // 2, y, label_height).right)
        y -= line

    def heading(label):
        nonlocal y
        y -= line // 3
        canvas.text(label, legend_left, y, label_height, "#404040")
        y -= line

    heading("new wire of the change's nets")
    channels = [value for group, _label, value in FUNCTIONS if group.startswith("channel")]
    for group, label, value in FUNCTIONS:
        if not group.startswith("channel"):
            entry([value], label, bar=True)
    entry(channels, "channels 0 to 3", bar=True)
    entry([REROUTED], f"other nets rerouted ({len(rerouted)})", bar=True)
    entry([KEPT], "kept wire of a touched net", bar=True)
    total = sum(lengths.values()) / units
    seen = sum(in_view.values()) / units
    canvas.text(f"{total:,.0f} um new, {seen:,.0f} um in view", legend_left, y, small_height)
    y -= line
    heading("cells")
    entry([SPARE_USED], f"spare cell used ({len(used)})")
    entry([SPARE_UNUSED], "spare cell unused", hollow=True)
    entry([AHB_FILL], "AHB register cell")
    entry([HRDATA_FILL], "hrdata flop")
    canvas.text("clusters are spare_COLUMN_ROW", legend_left, y, small_height)
    y -= round(1.3 * small_height)
    canvas.text("and channel c uses row c", legend_left, y, small_height)
    y -= line
    heading("dimmed")
    entry([BACKGROUND_WIRE], "other signal wire")
    entry([ROW_FILL], "cell rows")
    entry([DIE_FILL], "die outside rows")
    entry([SRAM_FILL], "SRAM")
    y -= line // 3
    canvas.text("wires widened to be seen, cut at the frame", legend_left, y, small_height)
    y -= line
    scale = max([length for length in (10, 20, 50, 100, 200) if length * units <= window.width() / 6] or [10])
    bar = db.Box(legend_left, y, legend_left + round(scale * units), y + small_height // 3)
    top.shapes(canvas.layer("#000000", level=3)).insert(bar)
    canvas.text(f"{scale} um", bar.right + round(8 * pixel), y - small_height // 3, small_height)
    legend_bottom = y - line

    title = window.top + round(1.2 * label_height)
    canvas.text(args.title or f"{design}, wiring of the change", window.left, title + round(1.6 * label_height),
                round(1.2 * label_height))
    canvas.text(f"x {window.left / units:.0f} to {window.right / units:.0f} um, y {window.bottom / units:.0f} to "
                f"{window.top / units:.0f} um of {die.width() / units:.2f} x {die.height() / units:.2f} um",
                window.left, title, small_height, "#404040")

    left = window.left - round(15 * pixel)
    frame = db.DBox(left, min(window.bottom, legend_bottom) - round(15 * pixel), left + round(args.width * pixel),
                    title + round(4 * label_height)) * canvas.layout.dbu
    if legend_right > left + args.width * pixel:
        fail("the legend is wider than the picture")
    width = args.width
    height = round(width * frame.height() / frame.width())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(canvas.layout, False)
    view.max_hier()
    view.clear_layers()
    for (_level, value, hollow, line_width), index in sorted(canvas.styles, key=lambda style: style[0][0]):
        node = lay.LayerPropertiesNode()
        node.source = f"{canvas.layout.get_info(index).layer}/0@1"
        node.fill_color = colour(value)
        node.frame_color = colour(value)
        node.dither_pattern = 1 if hollow else 0
        node.width = line_width
        view.insert_layer(view.end_layers(), node)
    view.save_image_with_options(args.png, width, height, 0, 1, 0, frame, False)

    print(f"eco picture: {args.png}, {width} x {height} px")
    print(f"nets of the map {len(functions)}, of them new {sum(1 for n in functions if n not in reference)}, "
          f"other nets rerouted {len(rerouted)} ({' '.join(rerouted)})")
    print("new wire in um, all / in view: " + ", ".join(
        f"{group} {lengths.get(group, 0) / units:.1f} / {in_view.get(group, 0) / units:.1f}"
        for group in [f[0] for f in FUNCTIONS] + ["rerouted"]) + f"; wire taken off the touched nets {removed / units:.1f}")
    print(f"spare cells used {len(used)}, in view {sum(1 for n in used if boxes[n].overlaps(window))}; "
          f"AHB cells in view {len(ahb)}, hrdata flops {len(hrdata)}, rewired {len(changed_flops)}")


if __name__ == "__main__":
    main()
