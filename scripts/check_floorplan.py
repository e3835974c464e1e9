#!/usr/bin/env python3
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

SIDE_GROUPS = [
    ("clocks, resets and scan", "east", ["eq_clk", "hclk", "eq_rst_n", "hresetn", "scan_*", "test_mode"]),
    ("samples", "north", ["smp_*"]),
    ("decisions", "south", ["dec_*"]),
    ("memory test", "south", ["bist_*"]),
    ("ahb-lite", "west", ["h*"]),
]
SCAN_PORTS = ["scan_en", "test_mode"] + [f"scan_in[{bit}]" for bit in range(6)] + [f"scan_out[{bit}]" for bit in range(6)]
LAYER_ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
TOLERANCE = 0.01


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    layout = {"components": [], "pins": {}, "rows": [], "special_layers": set(), "units": 1000.0}
    section = None
    pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            layout["units"] = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            layout["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif words[0] == "ROW":
            x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
            layout["rows"].append((x, y, x + count * step, y))
        elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and len(words) > 1:
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if place:
                layout["components"].append({
                    "name": words[1].replace("\\", ""), "master": words[2],
                    "x": float(place.group(2)), "y": float(place.group(3)), "orient": place.group(4)})
        elif section == "PINS":
            if words[0] == "-":
                pin = words[1].replace("\\", "")
                layout["pins"][pin] = {}
            match = re.search(r"\+ LAYER (\S+)", line)
            if match and pin:
                layout["pins"][pin]["layer"] = match.group(1)
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and pin:
                layout["pins"][pin]["at"] = (float(match.group(1)), float(match.group(2)))
        elif section == "SPECIALNETS":
            for layer in re.findall(r"\b(Metal\d|TopMetal\d)\b", line):
                layout["special_layers"].add(layer)
    units = layout["units"]
    layout["die"] = tuple(value / units for value in layout["die"])
    for component in layout["components"]:
        component["x"] /= units
        component["y"] /= units
    for entry in layout["pins"].values():
        if "at" in entry:
            entry["at"] = (entry["at"][0] / units, entry["at"][1] / units)
    layout["rows"] = [tuple(value / units for value in row) for row in layout["rows"]]
    return layout


class Report:
    def __init__(self):
        self.faults = 0

    def check(self, passed, text):
        print(f"{'ok  ' if passed else 'FAIL'} {text}")
        if not passed:
            self.faults += 1

    def note(self, text):
        print(f"     {text}")


def port_group(name):
    for group, _, patterns in SIDE_GROUPS:
        if any(fnmatch.fnmatchcase(name.split("[")[0], pattern) for pattern in patterns):
            return group
    return None


def ram_index(name):
    match = re.search(r"u_ram\D*?(\d+)", name)
    return int(match.group(1)) if match else -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--plan")
    parser.add_argument("--utilization", type=float, required=True)
    parser.add_argument("--aspect", type=float, required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--min-layer", required=True)
    parser.add_argument("--max-layer", required=True)
    args = parser.parse_args()

    report = Report()
    sizes = lef_sizes([args.cell_lef, args.macro_lef])
    layout = read_def(args.def_path)
    rows = layout["rows"]
    if not rows:
        sys.exit("check_floorplan: the DEF has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[1] for r in rows) + 3.78)
    die = layout["die"]
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # outline and utilization
    aspect = core_width / core_height
    report.check(abs(aspect - args.aspect) <= 0.02 * args.aspect,
                 f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f} (target {args.aspect})")
    unknown = sorted({c["master"] for c in layout["components"] if c["master"] not in sizes})
    report.check(not unknown, f"every master has a LEF size {' '.join(unknown[:5])}")
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in layout["components"]
                    if c["master"] in sizes and not c["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    utilization = cell_area / (core_width * core_height)
    report.note(f"utilization {100 * utilization:.1f}% of the core at this stage (target {100 * args.utilization:.0f}% from synthesis)")
    if args.plan:
        plan = json.loads(Path(args.plan).read_text())
        planned = plan["utilization_pct"] / 100
        report.note(f"planned utilization {100 * planned:.1f}% from the synthesized netlist")
        report.check(planned <= args.utilization + 0.005,
                     f"the outline holds synthesis at {100 * planned:.1f}%, no more than the {100 * args.utilization:.0f}% target")

    # macros
    width, height = sizes[args.macro]
    macros = [c for c in layout["components"] if c["master"] == args.macro]
    north = sorted((c for c in macros if "u_sample_buffer" in c["name"]), key=lambda c: ram_index(c["name"]))
    south = sorted((c for c in macros if "u_context_store" in c["name"]), key=lambda c: ram_index(c["name"]))
    report.check(len(north) == 4 and len(south) == 2, f"{len(north)} sample and {len(south)} context SRAMs, of {len(macros)}")
    for ram in north:
        report.check(ram["orient"] == "N" and abs(ram["y"] + height - core[3]) < TOLERANCE,
                     f"{ram['name']} on the north edge, unflipped with pins facing south ({ram['orient']} at {ram['x']:.2f} {ram['y']:.2f})")
    report.check([c["x"] for c in north] == sorted(c["x"] for c in north), "sample SRAMs in channel order from the west")
    if north:
        report.check(abs(north[0]["x"] - core[0]) < TOLERANCE and abs(north[-1]["x"] + width - core[2]) < TOLERANCE,
                     "the north row runs from the west to the east core edge")
    for ram in south:
        report.check(ram["orient"] == "FS" and abs(ram["y"] - core[1]) < TOLERANCE,
                     f"{ram['name']} on the south edge, flipped with pins facing north ({ram['orient']} at {ram['x']:.2f} {ram['y']:.2f})")
    if len(south) == 2:
        centre = (core[0] + core[2]) / 2
        report.check(south[0]["x"] < centre < south[1]["x"] + width, "context SRAMs side by side below the centre")
    for row in (north, south):
        for left, right in zip(row, row[1:]):
            gap = right["x"] - left["x"] - width
            report.check(gap >= args.channel - TOLERANCE, f"channel {gap:.2f} um between {left['name']} and {right['name']}")

    # keep-outs: no cell on a macro
    boxes = [(m["x"], m["y"], m["x"] + width, m["y"] + height) for m in macros]
    overlapping = 0
    for component in layout["components"]:
        if component["master"] == args.macro or component["master"] not in sizes:
            continue
        cell_width, cell_height = sizes[component["master"]]
        x, y = component["x"], component["y"]
        for box in boxes:
            if x < box[2] and box[0] < x + cell_width and y < box[3] and box[1] < y + cell_height:
                overlapping += 1
                break
    report.check(overlapping == 0, f"{overlapping} cells on the SRAMs")

    # pin sides
    def side(at):
        distances = {"west": at[0] - die[0], "east": die[2] - at[0], "south": at[1] - die[1], "north": die[3] - at[1]}
        return min(distances, key=distances.get)

    placed = {name: entry for name, entry in layout["pins"].items() if "at" in entry and not name.startswith(("VDD", "VSS"))}
    members = {group: [] for group, _, _ in SIDE_GROUPS}
    for name in placed:
        group = port_group(name)
        if group:
            members[group].append(name)
    for group, wanted, _ in SIDE_GROUPS:
        wrong = [name for name in members[group] if side(placed[name]["at"]) != wanted]
        report.check(members[group] and not wrong, f"{len(members[group])} {group} pins on the {wanted} edge {' '.join(wrong[:4])}")
    if len(north) == 4:
        samples = [placed[n]["at"][0] for n in placed if n.startswith("smp_")]
        report.check(samples and min(samples) > north[1]["x"] + width and max(samples) < north[2]["x"],
                     "sample pins in the middle gap of the north row")
    if len(south) == 2:
        under = [n for n in placed if side(placed[n]["at"]) == "south"
                 and south[0]["x"] - TOLERANCE < placed[n]["at"][0] < south[1]["x"] + width + TOLERANCE]
        report.check(not under, f"no pin below the context SRAMs {' '.join(under[:4])}")
        decisions = [placed[n]["at"][0] for n in placed if n.startswith("dec_")]
        pair = (south[0]["x"], south[1]["x"] + width)
        report.check(decisions and all(min(abs(x - pair[0]), abs(x - pair[1])) < 300 for x in decisions),
                     "decision pins beside the context SRAMs")

    # layers
    allowed = LAYER_ORDER[LAYER_ORDER.index("Metal1"):LAYER_ORDER.index("Metal5") + 1]
    report.check(args.max_layer == "Metal5" and args.min_layer in allowed,
                 f"signal routing from {args.min_layer} to {args.max_layer}")
    signal_pins = {entry.get("layer") for name, entry in layout["pins"].items() if not name.startswith(("VDD", "VSS"))}
    report.check(signal_pins <= set(allowed), f"signal pins on {' '.join(sorted(l for l in signal_pins if l))}")
    supply_pins = {entry.get("layer") for name, entry in layout["pins"].items() if name.startswith(("VDD", "VSS"))}
    report.check(supply_pins == {"TopMetal1"}, f"supply pins on {' '.join(sorted(l for l in supply_pins if l)) or 'nothing'}")
    report.check("TopMetal2" not in layout["special_layers"], "nothing on TopMetal2")

    # scan, with the spare flops apart
    spare = [c["name"] for c in layout["components"] if re.match(r"sg13g2_df", c["master"]) and re.match(r"spare_\d+_\d+_flop$", c["name"])]
    plain = [c["name"] for c in layout["components"] if re.match(r"sg13g2_df", c["master"]) and c["name"] not in spare]
    scan = [c for c in layout["components"] if re.match(r"sg13g2_sdf", c["master"])]
    report.check(not plain and scan, f"{len(scan)} scan flops, {len(plain)} plain flops"
                 + (f" {' '.join(plain[:3])}" if plain else "") + (f", {len(spare)} spare flops" if spare else ""))
    missing = [port for port in SCAN_PORTS if port not in layout["pins"]]
    report.check(not missing, f"scan ports present {' '.join(missing)}")

    print(f"{report.faults} faults")
    sys.exit(1 if report.faults else 0)


if __name__ == "__main__":
    main()
