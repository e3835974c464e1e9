#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# interfaces in the order of the integration notes, each bus by its base name
GROUPS = [
    ("samples", ["smp_valid", "smp_chan", "smp_i", "smp_q"]),
    ("decisions", ["dec_valid", "dec_ready", "dec_chan", "dec_i", "dec_q", "dec_lock"]),
    ("AHB", ["hsel", "haddr[11:2]", "haddr[1:0]", "htrans[1]", "htrans[0]", "hwrite", "hsize", "hwdata", "hready",
             "hreadyout", "hresp", "hrdata"]),
    ("clocks and resets", ["eq_clk", "hclk", "eq_rst_n", "hresetn"]),
    ("scan and test", ["scan_en", "test_mode", "scan_in", "scan_out"]),
    ("memory test, port A", ["bist_en", "bist_sel", "bist_a_addr", "bist_a_din", "bist_a_bm", "bist_a_men", "bist_a_wen",
                             "bist_a_ren", "bist_a_dout"]),
    ("memory test, port B", ["bist_b_addr", "bist_b_din", "bist_b_bm", "bist_b_men", "bist_b_wen", "bist_b_ren",
                             "bist_b_dout"]),
]


def read_pins(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nPINS"):text.index("END PINS")]
    pins = {}
    for entry in section.split(" ;\n"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if not name or not place or name.group(1) in ("VDD", "VSS"):
            continue
        layer = re.search(r"LAYER (\w+)", entry).group(1)
        direction = re.search(r"DIRECTION (\w+)", entry).group(1)
        pins[name.group(1)] = (int(place.group(1)) / units, int(place.group(2)) / units, layer, direction)
    return die, pins


def members(spec, pins):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", spec)
    if match:
        base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        return [f"{base}[{bit}]" for bit in range(low, high + 1)]
    if spec in pins:
        return [spec]
    found = [name for name in pins if re.fullmatch(re.escape(spec) + r"\[\d+\]", name)]
    return sorted(found, key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1)))


def label(spec, names):
    if len(names) > 1 and "[" not in spec:
        bits = [int(re.search(r"\[(\d+)\]", name).group(1)) for name in names]
        return f"``{spec}[{max(bits)}:{min(bits)}]``"
    return f"``{spec}``"


def side(die, x, y):
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def extent(die, pins, names):
    missing = [name for name in names if name not in pins]
    if not names or missing:
        sys.exit(f"pin table: no pin for {' '.join(missing) or 'an empty group'}")
    edge = side(die, *pins[names[0]][:2])
    if any(side(die, *pins[name][:2]) != edge for name in names):
        sys.exit(f"pin table: {names[0]} and its bus lie on more than one edge")
    axis = 0 if edge in ("north", "south") else 1
    values = [pins[name][axis] for name in names]
    text = f"{'xy'[axis]} {min(values):,.2f}"
    if max(values) != min(values):
        text += f" to {max(values):,.2f}"
    return edge, pins[names[0]][2], text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--before", help="an earlier layout's DEF, for a table of moved pins")
    args = parser.parse_args()

    die, pins = read_pins(args.layout)
    listed = set()
    rows = []
    if args.before:
        _, before = read_pins(args.before)
        header = ("port", "edge", "before (um)", "now (um)")
        for group, specs in GROUPS:
            rows.append((f"*{group}*",))
            for spec in specs:
                names = members(spec, pins)
                listed.update(names)
                edge, _, now = extent(die, pins, names)
                old_edge, _, old = extent(die, before, names)
                rows.append((label(spec, names), edge if edge == old_edge else f"{old_edge} to {edge}", old, now))
    else:
        header = ("port", "dir", "edge", "layer", "pin centres (um)")
        for group, specs in GROUPS:
            rows.append((f"*{group}*",))
            for spec in specs:
                names = members(spec, pins)
                listed.update(names)
                edge, layer, place = extent(die, pins, names)
                direction = "in" if pins[names[0]][3] == "INPUT" else "out"
                rows.append((label(spec, names), direction, edge, layer, place))
    unlisted = sorted(set(pins) - listed)
    if unlisted:
        sys.exit(f"pin table: pins in no group: {' '.join(unlisted[:8])}")

    widths = [max(len(header[column]), *(len(row[column]) for row in rows if len(row) > column))
              for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
