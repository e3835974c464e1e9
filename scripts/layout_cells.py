#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

from power_budget import ADDED_CAUSES, MACRO, PHYSICAL, SEQUENTIAL, SPARE, TIE, connectivity, read_directions, read_netlist

DELAY = re.compile(r"sg13g2_dlygate")
HOLD = re.compile(r"^hold\d+$")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate)")


def fail(message):
    sys.exit(f"layout cells: {message}")


def existing(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path


def cell_areas(lefs):
    areas = {}
    for lef in lefs:
        macro = None
        for line in existing(lef).read_text().splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                areas[macro] = float(match.group(1)) * float(match.group(2))
                macro = None
    return areas


def components(layout):
    text = existing(layout).read_text()
    if "END COMPONENTS" not in text:
        fail(f"{layout} has no components")
    section = text.split("END COMPONENTS")[0].split("COMPONENTS", 1)[1]
    return [(re.sub(r"\\(.)", r"\1", name), cell) for name, cell in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section, re.M)]


# what a hold or delay cell holds: the kinds of pin at the end of its chain of buffers
def end_kind(sink, pin, instances):
    cell = instances[sink][0]
    if cell.startswith(MACRO):
        return "SRAM inputs"
    if SEQUENTIAL.match(cell):
        return {"D": "register D", "SCD": "scan data (SCD)", "SCE": "scan enable (SCE)"}.get(pin, f"register {pin}")
    return "logic inputs"


def held_ends(name, instances, loads, output_ports, seen):
    kinds = set()
    for pin, net in instances[name][1].items():
        if pin not in ("X", "Y"):
            continue
        if net in output_ports or net.split("[")[0] in output_ports:
            kinds.add("output ports")
        for sink, sink_pin in loads.get(net, []):
            if sink in seen:
                continue
            seen.add(sink)
            if PASS_THROUGH.match(instances[sink][0]) and sink_pin == "A":
                kinds |= held_ends(sink, instances, loads, output_ports, seen)
            else:
                kinds.add(end_kind(sink, sink_pin, instances))
    return kinds


def main():
    parser = argparse.ArgumentParser(description="routed cells, cell area and the cells added in layout by cause")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--synthesis", required=True, help="synthesis netlist")
    parser.add_argument("--synthesis-cells", required=True, help="cells.txt of synthesis")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and SRAM libraries, for pin directions")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF files, for cell areas")
    args = parser.parse_args()

    counts = {}
    for line in existing(args.synthesis_cells).read_text().splitlines():
        match = re.match(r"^(\w+) (\d+)$", line)
        if not match:
            fail(f"{args.synthesis_cells}: unparsed line: {line}")
        counts[match.group(1)] = int(match.group(2))
    if "logic_cells" not in counts:
        fail(f"{args.synthesis_cells} has no logic_cells")

    areas = cell_areas(args.lef)
    placed = components(args.layout)
    cell_of = dict(placed)
    routed = {name for name, cell in placed if not PHYSICAL.match(cell) and not cell.startswith(MACRO)}
    unknown = sorted({cell_of[name] for name in routed if cell_of[name] not in areas})
    if unknown:
        fail(f"no LEF size for {', '.join(unknown[:5])}")
    area = sum(areas[cell_of[name]] for name in routed)
    physical = sum(1 for _, cell in placed if PHYSICAL.match(cell))

    synthesis, _, _ = read_netlist(args.synthesis)
    synthesis_cells = {name for name, (cell, _) in synthesis.items() if not cell.startswith(MACRO)}
    instances, _, ports = read_netlist(args.netlist)
    if routed != {name for name, (cell, _) in instances.items() if not cell.startswith(MACRO)}:
        fail("the DEF's cells and the netlist's instances differ")
    directions = {}
    for liberty in args.liberty:
        read_directions(existing(liberty), directions)
    _, loads = connectivity(instances, directions)
    output_ports = {name for name, direction in ports.items() if direction == "output"}

    spares = {name for name in routed if SPARE.match(name)}
    added = sorted(routed - synthesis_cells - spares)
    causes = collections.Counter()
    for name in added:
        if TIE.match(cell_of[name]):
            causes["tie cells"] += 1
            continue
        for pattern, cause in ADDED_CAUSES:
            if pattern.search(name):
                causes[cause] += 1
                break
        else:
            causes["synthesis-style names" if re.match(r"^_\d+_$", name) else "unattributed"] += 1

    # hold repair's own cells, and the delay cells that other repairs placed
    holding = collections.Counter()
    for name in added:
        if HOLD.match(name) or DELAY.match(cell_of[name]):
            step = "hold cells" if HOLD.match(name) else "delay cells of other repairs"
            kinds = held_ends(name, instances, loads, output_ports, {name}) or {"nothing"}
            holding[step, ", ".join(sorted(kinds))] += 1

    print(f"routed cells {len(routed)} ({physical} fill and decap apart), cell area {area:,.0f} um2")
    print(f"spare cells {len(spares)}, logic cells of synthesis {counts['logic_cells']}, "
          f"added in layout {len(routed) - len(spares) - counts['logic_cells']}")
    print(f"routed cells whose name is not in synthesis: {len(added)}")
    print("added cells by cause")
    for cause, number in causes.most_common():
        print(f"  {cause:<52} {number:>6}")
    print("hold and delay cells by what they hold")
    for (step, kinds), number in sorted(holding.items(), key=lambda item: (item[0][0], -item[1])):
        print(f"  {step:<30} {kinds:<40} {number:>6}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
