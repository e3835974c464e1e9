#!/usr/bin/env python3

import argparse
import collections
import csv
import hashlib
import re
import sys
from pathlib import Path

from placement_picture import attribute, read_def, unit_of

KINDS = ["sequential", "clock", "combinational", "repair", "SRAM", "physical"]
KIND_TITLES = {
    "sequential": "registers and latches",
    "clock": "clock tree, pin buffers and clock gates",
    "combinational": "logic from synthesis",
    "repair": "buffers, inverters, delay and logic cells added in layout",
    "SRAM": "SRAM macros",
    "physical": "fill and decap cells",
}
SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
CLOCK_BUFFER = re.compile(r"^clkbuf_|_pin_buffer$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
SYNTHESIS_NAME = re.compile(r"^_\d+_$")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit(f"power groups: {message}")


def existing(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path


def kind_of(name, cell):
    if cell.startswith("RM_IHPSG13"):
        return "SRAM"
    if PHYSICAL.match(cell):
        return "physical"
    if CLOCK_GATE.match(cell) or CLOCK_BUFFER.search(name):
        return "clock"
    if SEQUENTIAL.match(cell):
        return "sequential"
    if unit_of(name) is None and not SYNTHESIS_NAME.match(name):
        return "repair"
    return "combinational"


# density (transitions per second) of each pin and port, as sign-off annotated it
def read_activity(path):
    density = {}
    for line in existing(path).read_text().splitlines():
        match = ACTIVITY.match(line)
        if match:
            name = match.group(1).replace("\\[", "[").replace("\\]", "]").replace("\\$", "$").replace("\\\\", "\\")
            density[name] = float(match.group(2))
    if not density:
        fail(f"no activity in {path}")
    return density


# the layout without the writers' comment lines
def layout_digest(path):
    digest = hashlib.sha256()
    with existing(path).open("rb") as layout:
        for line in layout:
            if not line.startswith(b"#"):
                digest.update(line)
    return digest.hexdigest()


def read_table(path):
    lines = [line for line in existing(path).read_text().splitlines() if not line.startswith("#")]
    return list(csv.DictReader(lines, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off run folder of the design")
    parser.add_argument("--layout", required=True, help="DEF of the layout that the risky nets report measured")
    parser.add_argument("--nets", required=True, help="group net lists of the risky nets report")
    parser.add_argument("--capacitance", required=True, help="net capacitance from flow/report_group_capacitance.tcl")
    parser.add_argument("--liberty", required=True, help="typical cell library, for its voltage")
    parser.add_argument("--clock", default="eq_clk")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    signoff = Path(args.signoff)
    if layout_digest(args.layout) != layout_digest(signoff / "layout" / "final.def"):
        fail(f"{args.layout} and the sign-off run's layout/final.def differ")
    voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", existing(args.liberty).read_text())
    if not voltage:
        fail(f"no nom_voltage in {args.liberty}")
    voltage = float(voltage.group(1))
    density = read_activity(signoff / "activity" / "activity.tcl")
    if args.clock not in density or density[args.clock] <= 0:
        fail(f"no activity on the clock port {args.clock}")
    frequency = density[args.clock] / 2

    # group nets and their capacitance
    groups = collections.defaultdict(list)
    for row in read_table(args.nets):
        groups[row["group"]].extend([row["net"]] if row["net"] else [])
    if not groups:
        fail(f"no groups in {args.nets}")
    empty = sorted(group for group, nets in groups.items() if not nets)
    if empty:
        fail(f"groups without nets: {' '.join(empty)}")
    capacitance = {row["net"]: row for row in read_table(args.capacitance)}

    instances = read_table(signoff / "power" / "instances.tsv")
    power = {row["instance"]: row for row in instances}

    lines = [f"switched capacitance and power at the typical corner ({voltage:.2f} V), sign-off run {signoff}",
             f"{args.clock}: {frequency / 1e6:.2f} MHz from its activity ({1e9 / frequency:.3f} ns)",
             "",
             "Switched capacitance per cycle is the sum over the group's nets of C x D / (2 f), with C the net's",
             "pin and wire capacitance, D the transitions per second at its driver and f the clock frequency,",
             "so that switching power = switched capacitance x V^2 x f. The driver column is the switching power",
             "that sign-off gives the cells driving the nets.",
             "",
             f"{'group':<16} {'nets':>5} {'pin_pf':>8} {'wire_pf':>8} {'total_pf':>9} {'toggles':>8} "
             f"{'switched_pf':>11} {'switching_mw':>12} {'drivers_mw':>10}"]
    for group in sorted(groups):
        pin = wire = switched = toggles = driver_power = 0.0
        drivers = set()
        for net in groups[group]:
            if net not in capacitance:
                fail(f"{group} net {net} has no capacitance in {args.capacitance}")
            row = capacitance[net]
            driver = row["driver"]
            if driver not in density:
                fail(f"{group} net {net}: no activity for its driver {driver}")
            net_pf = float(row["pin_pf"]) + float(row["wire_pf"])
            pin += float(row["pin_pf"])
            wire += float(row["wire_pf"])
            toggles += density[driver] / frequency
            switched += net_pf * density[driver] / (2 * frequency)
            instance = driver.rsplit(".", 1)[0]
            if instance in power:
                drivers.add(instance)
        driver_power = sum(float(power[instance]["switching_w"]) for instance in drivers) * 1e3
        switching_mw = switched * 1e-12 * voltage ** 2 * frequency * 1e3
        lines.append(f"{group:<16} {len(groups[group]):>5} {pin:>8.2f} {wire:>8.2f} {pin + wire:>9.2f} "
                     f"{toggles / len(groups[group]):>8.3f} {switched:>11.3f} {switching_mw:>12.4f} {driver_power:>10.4f}")
    lines.append("toggles: mean transitions per net per cycle")

    # units of the cells as the placement picture attributes them, the macros by their names
    _, _, components, nets = read_def(existing(signoff / "layout" / "final.def"))
    missing = sorted(set(power) - set(components))
    if missing:
        fail(f"{len(missing)} instances of instances.tsv are not in the layout, {missing[0]} first")
    logic = {name: component for name, component in components.items()
             if kind_of(name, component[0]) not in ("SRAM", "physical")}
    units, _ = attribute(logic, nets)

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    parts = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    for name, row in power.items():
        kind = kind_of(name, row["cell"])
        unit = units.get(name) or unit_of(name) or ("no unit" if kind == "physical" else "unattributed")
        total = float(row["total_w"]) * 1e3
        table[unit][kind] += total
        table[unit]["total"] += total
        counts[kind] += 1
        for part in ("internal", "switching", "leakage"):
            parts[kind][part] += float(row[f"{part}_w"]) * 1e3
        parts[kind]["total"] += total
    block = sum(parts[kind]["total"] for kind in KINDS)

    lines += ["", "power by unit and kind (mW)",
              f"{'unit':<20} " + " ".join(f"{kind:>13}" for kind in KINDS) + f" {'total':>8} {'share':>6}"]
    for unit in sorted(table, key=lambda unit: -table[unit]["total"]):
        lines.append(f"{unit:<20} " + " ".join(f"{table[unit][kind]:>13.3f}" for kind in KINDS)
                     + f" {table[unit]['total']:>8.3f} {100 * table[unit]['total'] / block:>5.1f}%")
    lines.append(f"{'block':<20} " + " ".join(f"{parts[kind]['total']:>13.3f}" for kind in KINDS) + f" {block:>8.3f}")

    lines += ["", "power by kind (mW)",
              f"{'kind':<14} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>8} {'share':>6}  cells"]
    for kind in KINDS:
        lines.append(f"{kind:<14} {counts[kind]:>7} {parts[kind]['internal']:>9.3f} {parts[kind]['switching']:>9.3f} "
                     f"{parts[kind]['leakage']:>9.4f} {parts[kind]['total']:>8.3f} {100 * parts[kind]['total'] / block:>5.1f}%"
                     f"  {KIND_TITLES[kind]}")
    lines.append(f"{'block':<14} {len(power):>7} {sum(parts[k]['internal'] for k in KINDS):>9.3f} "
                 f"{sum(parts[k]['switching'] for k in KINDS):>9.3f} {sum(parts[k]['leakage'] for k in KINDS):>9.4f} {block:>8.3f}")

    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
