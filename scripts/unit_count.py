#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_count import liberty_cells  # noqa: E402

GROUPS = [
    ("FF lanes", [r"u_tap_array\.gen_ff\[\d+\]\.u_lane"]),
    ("FB lanes", [r"u_tap_array\.gen_fb\[\d+\]\.u_lane"]),
    ("tap array sums and broadcast", [r"u_tap_array"]),
    ("context store and staging", [r"u_context_store"]),
    ("centre units", [r"u_(derotator|sincos_table|phase_loop|slicer|error_unit|mse_monitor|turn_control|decision_fifo)"]),
    ("sample buffers", [r"u_sample_buffer"]),
    ("AHB slave and crossings", [r"u_(ahb_regs|config_sync)"]),
    ("memory test port", [r"u_bist_port"]),
    ("top level", []),
]


def read_modules(path):
    text = Path(path).read_text()
    modules = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
        instances = re.findall(r"^\s*(\\?[A-Za-z_][\w$\\]*)\s+(\\?\S+)\s*\(", match.group(2), re.M)
        modules[match.group(1)] = [(cell, name.lstrip("\\")) for cell, name in instances
                                   if cell not in ("module", "input", "output", "inout", "wire", "assign")]
    return modules


def walk(modules, module, path, cells):
    for cell, name in modules[module]:
        here = f"{path}.{name}" if path else name
        if cell in modules:
            walk(modules, cell, here, cells)
        else:
            cells.append((here, cell))


def group_of(path):
    unit = path.rsplit(".", 1)[0] if "." in path else ""
    for group, patterns in GROUPS[:-1]:
        for pattern in patterns:
            if re.match(pattern + r"(\.|$)", unit):
                return group
    return GROUPS[-1][0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    library = liberty_cells(args.liberty)
    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"unit_count: module {args.top} not in {args.netlist}")
    cells = []
    walk(modules, args.top, "", cells)
    unknown = sorted({cell for _, cell in cells if cell not in library and not cell.startswith("RM_IHPSG13")})
    if unknown:
        sys.exit(f"unit_count: cells not in the Liberty: {' '.join(unknown)}")

    logic = Counter()
    registers = Counter()
    buffers = Counter()
    area = Counter()
    for path, cell in cells:
        if cell not in library:
            continue
        group = group_of(path)
        area[group] += library[cell]["area"]
        if re.match(r"sg13g2_(buf|tie)", cell):
            buffers[group] += 1
            continue
        logic[group] += 1
        if library[cell]["register"]:
            registers[group] += 1

    print(f"{'unit':32s} {'logic':>8s} {'registers':>10s} {'buffers_ties':>13s} {'area_um2':>10s}")
    for group, _ in GROUPS:
        print(f"{group:32s} {logic[group]:8d} {registers[group]:10d} {buffers[group]:13d} {area[group]:10.0f}")
    print(f"{'total':32s} {sum(logic.values()):8d} {sum(registers.values()):10d} {sum(buffers.values()):13d} "
          f"{sum(area.values()):10.0f}")


if __name__ == "__main__":
    main()
