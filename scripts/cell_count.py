#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def liberty_cells(path):
    cells = {}
    name = None
    for line in Path(path).read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', line)
        if match:
            name = match.group(1)
            cells[name] = {"area": 0.0, "register": False}
            continue
        if name is None:
            continue
        match = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
        if match and not cells[name]["area"]:
            cells[name]["area"] = float(match.group(1))
        if re.match(r"\s*ff\s*\(", line):
            cells[name]["register"] = True
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    args = parser.parse_args()

    library = liberty_cells(args.liberty)
    used = Counter()
    for cell in re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?\S+\s*\(", Path(args.netlist).read_text(), re.M):
        if cell not in ("module", "input", "output", "wire", "assign"):
            used[cell] += 1
    if not used:
        sys.exit(f"cell_count: no cells in {args.netlist}")

    macros = sum(count for cell, count in used.items() if cell not in library)
    standard = {cell: count for cell, count in used.items() if cell in library}
    buffers = sum(count for cell, count in standard.items() if re.match(r"sg13g2_(buf|tie)", cell))
    registers = sum(count for cell, count in standard.items() if library[cell]["register"])
    area = sum(count * library[cell]["area"] for cell, count in standard.items())
    print(f"cells {sum(standard.values())}")
    print(f"logic_cells {sum(standard.values()) - buffers}")
    print(f"registers {registers}")
    print(f"buffers_and_ties {buffers}")
    print(f"macros {macros}")
    print(f"cell_area_um2 {area:.0f}")


if __name__ == "__main__":
    main()
