#!/usr/bin/env python3

import argparse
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
    decision_region = (south_pair_end + pin_margin, south_pair_end + pin_margin + 200.0)
    memory_test_regions = [(core[0] + pin_margin, south_x[0] - pin_margin), (decision_region[1] + pin_margin, core[2] - pin_margin)]
    with open(out / "pins.tcl", "w") as tcl:
        tcl.write(f"set_io_pin_constraint -pin_names {tcl_list(groups['samples'])} -region top:{sample_region[0]:.2f}-{sample_region[1]:.2f}\n")
        tcl.write(f"set_io_pin_constraint -pin_names {tcl_list(groups['decisions'])} -region bottom:{decision_region[0]:.2f}-{decision_region[1]:.2f}\n")
        west_half = [port for port in groups["memory_test"] if "_a_" in port or port.startswith(("bist_en", "bist_sel"))]
        east_half = [port for port in groups["memory_test"] if port not in west_half]
        for ports_part, region in zip((west_half, east_half), memory_test_regions):
            tcl.write(f"set_io_pin_constraint -pin_names {tcl_list(ports_part)} -region bottom:{region[0]:.2f}-{region[1]:.2f}\n")
        tcl.write(f"set_io_pin_constraint -pin_names {tcl_list(groups['ahb'])} -region left:*\n")
        tcl.write(f"set_io_pin_constraint -pin_names {tcl_list(groups['clocks_resets_scan'])} -region right:*\n")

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
    }
    (out / "floorplan.json").write_text(json.dumps(figures, indent=2) + "\n")
    print(f"floorplan: cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_width} x {core_height} um, "
          f"utilization {figures['utilization_pct']}%")


if __name__ == "__main__":
    main()
