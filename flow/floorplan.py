#!/usr/bin/env python3

import argparse
import collections
import fnmatch
import json
import math
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005

# port groups, first match wins
PORT_GROUPS = [
    ("clocks_resets_scan", ["eq_clk", "hclk", "eq_rst_n", "hresetn", "scan_*", "test_mode"]),
    ("samples", ["smp_*"]),
    ("decisions", ["dec_*"]),
    ("memory_test", ["bist_*"]),
    ("ahb", ["h*"]),
]


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 3)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def liberty_areas(paths):
    areas = {}
    cell = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
    return areas


def macro_size(lef_path, name):
    text = Path(lef_path).read_text()
    block = re.search(r"MACRO\s+%s\b(.*?)END\s+%s" % (name, name), text, re.S)
    if not block:
        sys.exit(f"floorplan: {name} not in {lef_path}")
    width, height = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", block.group(1)).groups()
    return float(width), float(height)


def read_netlist(path, top):
    text = Path(path).read_text()
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not module:
        sys.exit(f"floorplan: module {top} not in {path}")
    body = module.group(1)
    ports = []
    for direction, msb, lsb, names in re.findall(
        r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body
    ):
        for name in names.split(","):
            name = name.strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports.append(name)
    instances = re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", body, re.M)
    instances = [(cell, name.lstrip("\\")) for cell, name in instances if cell not in ("module", "assign")]
    return ports, instances


def macro_index(name):
    match = re.search(r"u_ram\D*?(\d+)", name) or re.search(r"\[(\d+)\]", name)
    if not match:
        sys.exit(f"floorplan: no index in macro name {name}")
    return int(match.group(1))


def find_macros(instances, master, pattern):
    found = sorted((macro_index(name), name) for cell, name in instances if cell == master and re.search(pattern, name))
    return [name for _, name in found]


# units of the named registers, first match wins
UNITS = [
    (r"u_tap_array\.gen_ff\[(\d+)\]\.", "ff{}"),
    (r"u_tap_array\.gen_fb\[(\d+)\]\.", "fb{}"),
    (r"u_(derotator|sincos_table|phase_loop)\.", "rotation"),
    (r"u_(tap_array|error_unit|mse_monitor|turn_control)\.", "error"),
    (r"u_slicer\.", "slicer"),
    (r"u_decision_fifo\.", "fifo"),
    (r"u_context_store\.", "context"),
    (r"u_sample_buffer\.", "samples"),
    (r"u_bist_port\.", "memory_test"),
    (r"u_(ahb_regs|config_sync)\.", "ahb"),
]
LARGEST_NET = 24

# registers that anchor each unit in its band, by the staging slices of the context store too: slices 0 to 5
# hold the centre units' state, then come the FF coefficients, the FF sums, the FB coefficients and the FB sums
CENTRE = ["rotation", "error", "slicer"]
CENTRE_REGISTERS = {
    "rotation": r"^u_(derotator|sincos_table|phase_loop)\.",
    "error": r"^u_(error_unit|mse_monitor|turn_control)\.|^u_context_store\.gen_slice\[[0-5]\]\.",
    "slicer": r"^u_slicer\.",
}
CENTRE_LABELS = {"rotation": "derotator", "error": "error unit", "slicer": "slicer"}
AHB_REGISTERS = r"^u_(ahb_regs|config_sync)\."
FIFO_REGISTERS = r"^u_decision_fifo\."
HOLD_REGISTER = r"^u_turn_control\.hold\$"
# the scaled errors leave the centre at the side of their lanes, and the lanes' own copies stay free to
# sit between the lanes
FF_ERRORS = r"^u_error_unit\.eps_ff_"
FB_ERRORS = r"^u_error_unit\.eps_fb_"
FREE_REGISTERS = r"^u_tap_array\.gen_f[fb]\[\d+\]\.u_lane\.eps_lane\["


def lane_registers(side, lane, ff_lanes, fb_lanes):
    first = {"ff": 6, "fb": 6 + 2 * ff_lanes}[side]
    count = {"ff": ff_lanes, "fb": fb_lanes}[side]
    slices = (first + lane, first + count + lane)
    return r"^u_tap_array\.gen_%s\[%d\]\.|^u_context_store\.gen_slice\[(%d|%d)\]\." % (side, lane, *slices)


def read_cells(path, top):
    text = Path(path).read_text()
    body = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S).group(1)
    statement = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.M | re.S)
    signal = re.compile(r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)")
    pin = re.compile(r"\.\w+\s*\(")
    cells = {}
    for cell, name, connections in statement.findall(body):
        if cell in ("module", "assign", "input", "output", "wire"):
            continue
        nets = [net.rstrip() for net in signal.findall(pin.sub(" ", connections))]
        cells[name.lstrip("\\")] = (cell, nets)
    return cells


# named registers take their unit from the name, the other cells the majority unit of their neighbours
def unit_areas(cells, areas, macro):
    units = {}
    for name, (cell, _) in cells.items():
        if cell == macro:
            continue
        units[name] = next((label.format(*match.groups()) for pattern, label in UNITS
                            for match in [re.match(pattern, name)] if match), None)
    members = collections.defaultdict(list)
    for name, (cell, nets) in cells.items():
        if name in units:
            for net in set(nets):
                members[net].append(name)
    neighbours = collections.defaultdict(list)
    for names in members.values():
        if len(names) <= LARGEST_NET:
            for name in names:
                neighbours[name].extend(other for other in names if other != name)
    while True:
        labels = {}
        for name, unit in units.items():
            if unit is None:
                votes = collections.Counter(units[other] for other in neighbours[name] if units[other])
                if votes:
                    labels[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not labels:
            break
        units.update(labels)
    totals = collections.Counter()
    for name, unit in units.items():
        totals[unit or "other"] += areas[cells[name][0]]
    return totals


# west to east: AHB slave, FF lanes from the last to 0, centre units, FB lanes from 0, each as wide as its
# share of the band's cells; the context store's cells go to the lanes in proportion to their own, and the
# decision FIFO sits at its pins
def bands(totals, x0, x1):
    ff = sorted((unit for unit in totals if re.fullmatch(r"ff\d+", unit)), key=lambda unit: -int(unit[2:]))
    fb = sorted((unit for unit in totals if re.fullmatch(r"fb\d+", unit)), key=lambda unit: int(unit[2:]))
    lanes = sum(totals[unit] for unit in ff + fb)
    shares = {unit: totals[unit] * (1 + totals["context"] / lanes) for unit in ff + fb}
    shares["ahb"] = totals["ahb"]
    shares.update({unit: totals[unit] for unit in CENTRE})
    order = ["ahb", *ff, *CENTRE, *fb]
    scale = (x1 - x0) / sum(shares[unit] for unit in order)
    placed = {}
    for unit in order:
        width = shares[unit] * scale
        placed[unit] = (x0, x0 + width)
        x0 += width
    return placed


def port_groups(ports):
    groups = {name: [] for name, _ in PORT_GROUPS}
    for port in ports:
        base = port.split("[")[0]
        for name, patterns in PORT_GROUPS:
            if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
                groups[name].append(port)
                break
        else:
            sys.exit(f"floorplan: port {port} belongs to no group")
    return groups


def tcl_list(names):
    return "{" + " ".join("{%s}" % name for name in names) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--margin", type=float, required=True)
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--fifo-height", type=float, default=40.0, help="height of the decision FIFO's registers above the core's south edge, um")
    parser.add_argument("--fifo-width", type=float, default=140.0, help="width of the decision FIFO's block of registers, um")
    parser.add_argument("--pin-places", help="pins to keep where an earlier release had them (scripts/pin_places.py)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    areas = liberty_areas(args.liberty)
    macro_width, macro_height = macro_size(args.macro_lef, args.macro)
    ports, instances = read_netlist(args.netlist, args.top)

    missing = sorted({cell for cell, _ in instances if cell not in areas and cell != args.macro})
    if missing:
        sys.exit(f"floorplan: no area for {' '.join(missing)}")
    cell_area = sum(areas[cell] for cell, _ in instances if cell != args.macro)
    sample_rams = find_macros(instances, args.macro, r"u_sample_buffer\b.*u_ram")
    context_rams = find_macros(instances, args.macro, r"u_context_store\b.*u_ram")
    if len(sample_rams) != 4 or len(context_rams) != 2:
        sys.exit(f"floorplan: expected 4 sample and 2 context SRAMs, found {sample_rams} {context_rams}")
    macro_area = 6 * macro_width * macro_height

    # outline from the target utilization, or as frozen
    core_area = (cell_area + macro_area) / args.utilization
    core_height = snap(math.sqrt(core_area / args.aspect), ROW_HEIGHT)
    core_width = snap(core_height * args.aspect, SITE_WIDTH)
    if args.core:
        core_width, core_height = args.core
        if snap(core_width, SITE_WIDTH) != core_width or snap(core_height, ROW_HEIGHT) != core_height:
            sys.exit(f"floorplan: frozen core {core_width} x {core_height} um is off the site and row grid")
    groups = port_groups(ports)
    sample_gap = len(groups["samples"]) * 2 * 0.48 + 2 * args.channel
    least_width = snap_up(4 * macro_width + 2 * args.channel + sample_gap, SITE_WIDTH)
    if core_width < least_width:
        print(f"floorplan: core widened from {core_width} to {least_width} um for the north row")
        core_width = least_width
        core_height = snap_up(core_width / args.aspect, ROW_HEIGHT)
    margin_x = snap_up(args.margin, SITE_WIDTH)
    margin_y = snap_up(args.margin, ROW_HEIGHT)
    core = (margin_x, margin_y, round(margin_x + core_width, 3), round(margin_y + core_height, 3))
    die = (0, 0, round(core[2] + margin_x, 3), round(core[3] + margin_y, 3))

    # sample SRAMs in the north row, flush with the top and side edges, pins facing south
    north_y = snap(core[3] - macro_height, GRID)
    north_x = [
        core[0],
        snap_up(core[0] + macro_width + args.channel, SITE_WIDTH),
        snap_down(core[2] - 2 * macro_width - args.channel, SITE_WIDTH),
        snap_down(core[2] - macro_width, GRID),
    ]
    # context SRAMs below the centre, flipped so the pins face north
    centre_x = (core[0] + core[2]) / 2
    south_x = [
        snap_down(centre_x - args.channel / 2 - macro_width, SITE_WIDTH),
        snap_up(centre_x + args.channel / 2, SITE_WIDTH),
    ]
    south_y = core[1]

    placements = [(name, x, north_y, "R0") for name, x in zip(sample_rams, north_x)]
    placements += [(name, x, south_y, "MX") for name, x in zip(context_rams, south_x)]
    with open(out / "macros.tcl", "w") as tcl:
        for name, x, y, orientation in placements:
            tcl.write(f"place_macro -macro_name {{{name}}} -location {{{x} {y}}} -orientation {orientation} -exact\n")

    # pin regions on the die edges, clear of the macros
    pin_margin = args.channel / 2
    sample_region = (north_x[1] + macro_width + pin_margin, north_x[2] - pin_margin)
    south_pair_end = south_x[1] + macro_width
    decision_region = (south_x[0] - pin_margin - 200.0, south_x[0] - pin_margin)
    memory_test_regions = [(core[0] + pin_margin, decision_region[0] - pin_margin), (south_pair_end + pin_margin, core[2] - pin_margin)]
    # Pins keep the places of the release given, so that the chip sees no pin move; a pin that it
    # does not list goes into its interface's region.
    kept = {}
    if args.pin_places:
        for line in Path(args.pin_places).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                name, x, y, layer, width, height = line.split()
                kept[name] = (float(x), float(y), layer, float(width), float(height))

    def constrain(tcl, ports, region):
        free = [port for port in ports if port not in kept]
        if free:
            tcl.write(f"set_io_pin_constraint -pin_names {tcl_list(free)} -region {region}\n")

    with open(out / "pins.tcl", "w") as tcl:
        for name, (x, y, layer, width, height) in sorted(kept.items()):
            tcl.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -pin_size {{{width:.3f} {height:.3f}}}\n")
        constrain(tcl, groups["samples"], f"top:{sample_region[0]:.2f}-{sample_region[1]:.2f}")
        constrain(tcl, groups["decisions"], f"bottom:{decision_region[0]:.2f}-{decision_region[1]:.2f}")
        west_half = [port for port in groups["memory_test"] if "_a_" in port or port.startswith(("bist_en", "bist_sel"))]
        east_half = [port for port in groups["memory_test"] if port not in west_half]
        for ports_part, region in zip((west_half, east_half), memory_test_regions):
            constrain(tcl, ports_part, f"bottom:{region[0]:.2f}-{region[1]:.2f}")
        constrain(tcl, groups["ahb"], "left:*")
        constrain(tcl, groups["clocks_resets_scan"], "right:*")

    # unit bands, and the logic's rows between the SRAM rows
    cells = read_cells(args.netlist, args.top)
    totals = unit_areas(cells, areas, args.macro)
    placed_bands = bands(totals, core[0], core[2])
    ff_lanes = sum(1 for unit in placed_bands if unit.startswith("ff"))
    fb_lanes = sum(1 for unit in placed_bands if unit.startswith("fb"))
    anchors = []
    for unit, (x0, x1) in placed_bands.items():
        if unit in CENTRE:
            anchors.append((CENTRE_LABELS[unit], x0, x1, CENTRE_REGISTERS[unit]))
        elif unit == "ahb":
            anchors.append(("AHB slave", x0, x1, AHB_REGISTERS))
        else:
            side, lane = unit[:2], int(unit[2:])
            anchors.append((f"{side.upper()} lane {lane}", x0, x1, lane_registers(side, lane, ff_lanes, fb_lanes)))
    # the decision FIFO's block ends at the first context SRAM, above the east end of its pins
    fifo = (south_x[0] - args.fifo_width / 2, core[1] + args.fifo_height)
    # hold stops every lane, so it sits halfway between the far ends of the lane bands
    lane_ends = [x for unit, band in placed_bands.items() if unit[:2] in ("ff", "fb") for x in band]
    middle_y = snap((south_y + macro_height + north_y) / 2, ROW_HEIGHT)
    hold = ((min(lane_ends) + max(lane_ends)) / 2, middle_y)
    centre_ends = [x for unit in CENTRE for x in placed_bands[unit]]
    errors = {"FF errors": (min(centre_ends), FF_ERRORS), "FB errors": (max(centre_ends), FB_ERRORS)}
    with open(out / "anchors.tcl", "w") as tcl:
        tcl.write("set anchor_bands {\n")
        for label, x0, x1, pattern in anchors:
            tcl.write(f"    {{{{{label}}} {x0:.2f} {x1:.2f} {{{pattern}}}}}\n")
        tcl.write("}\n")
        tcl.write("set anchor_points {\n")
        tcl.write(f"    {{{{decision FIFO}} {fifo[0]:.2f} {fifo[1]:.2f} {{{FIFO_REGISTERS}}}}}\n")
        tcl.write(f"    {{{{hold}} {hold[0]:.2f} {hold[1]:.2f} {{{HOLD_REGISTER}}}}}\n")
        for label, (x, pattern) in errors.items():
            tcl.write(f"    {{{{{label}}} {x:.2f} {middle_y:.2f} {{{pattern}}}}}\n")
        tcl.write("}\n")
        tcl.write(f"set anchor_free {{{FREE_REGISTERS}}}\n")

    with open(out / "floorplan.mk", "w") as make:
        make.write(f"export DIE_AREA = {' '.join(str(v) for v in die)}\n")
        make.write(f"export CORE_AREA = {' '.join(str(v) for v in core)}\n")

    figures = {
        "cell_area_um2": round(cell_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "core_um": [core_width, core_height],
        "die_um": [die[2], die[3]],
        "utilization_pct": round(100 * (cell_area + macro_area) / (core_width * core_height), 2),
        "macros": {name: {"x": x, "y": y, "orientation": o} for name, x, y, o in placements},
        "pin_regions": {
            "samples": ["top", *sample_region],
            "decisions": ["bottom", *decision_region],
            "memory_test": [["bottom", *region] for region in memory_test_regions],
            "ahb": ["left"],
            "clocks_resets_scan": ["right"],
        },
        "pins_kept": len(kept),
        "unit_area_um2": {unit: round(area) for unit, area in sorted(totals.items())},
        "bands": {unit: [round(x0, 1), round(x1, 1)] for unit, (x0, x1) in placed_bands.items()},
        "anchors": {label: [round(x0, 1), round(x1, 1)] for label, x0, x1, _ in anchors},
        "fifo_anchor": [round(fifo[0], 1), round(fifo[1], 1)],
        "hold_anchor": [round(hold[0], 1), round(hold[1], 1)],
    }
    (out / "floorplan.json").write_text(json.dumps(figures, indent=2) + "\n")
    print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_width} x {core_height} um, "
          f"utilization {figures['utilization_pct']}%")


if __name__ == "__main__":
    main()
