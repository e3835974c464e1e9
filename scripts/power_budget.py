#!/usr/bin/env python3

import argparse
import collections
import csv
import re
import sys
from pathlib import Path

from placement_picture import unit_of
from power_groups import layout_digest

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl[hl])")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate)")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
# spare cells for metal-only changes, held still by their ties
SPARE = re.compile(r"^spare_")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
MACRO = "RM_IHPSG13"
CLOCK_PORTS = ("eq_clk", "hclk")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)")
SIGNAL = re.compile(r"\\\S+|[^\s,{}]+")
REGISTER_BIT = re.compile(r"\[\d+\]|\$_\w+$")

# register groups that the plan names, by instance name
NAMED_GROUPS = [
    ("record chain staging", r"^u_context_store\.gen_slice\[\d+\]\.(gen_part\[\d+\]\.)?slice(\[|\$)"),
    ("chain pin register", r"^u_context_store\.read_data\["),
    ("memory-test read-back", r"^u_bist_port\.bist_[ab]_dout\["),
    ("memory-test pin registers", r"^u_bist_port\.(context|sram)_"),
    ("status copies on hclk", r"^u_config_sync\.status_\w+_h\["),
    ("active configuration", r"^u_config_sync\.active_cfg\["),
    ("AHB configuration registers", r"^u_ahb_regs\.cfg_"),
    ("AHB read data", r"^u_ahb_regs\.hrdata\["),
    ("decision FIFO ring", r"^u_decision_fifo\.ring\["),
    ("sample buffer pointers and counts", r"^u_sample_buffer\.(count|unfetched|fetch_ptr|write_ptr)\["),
    ("sine table output", r"^u_sincos_table\."),
]
SEGMENTS = (2, 4, 6, 8)
TURN_CYCLES = 556

# the activity file ends in the loop that applies it
ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
    "sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]

# instance names of the cells that layout adds, by the step that names them
ADDED_CAUSES = [
    (re.compile(r"^clkbuf_"), "clock tree buffers"),
    (re.compile(r"_pin_buffer$"), "clock pin buffers"),
    (re.compile(r"^hold\d+$"), "hold cells"),
    (re.compile(r"^(scan_en|eq_rst_n|hresetn)_tree\d+$"), "fanout trees (scan enable, resets)"),
    (re.compile(r"^(input|output)\d+$"), "port buffers"),
    (re.compile(r"^scan_(in|out)_\d+_buffer$|_buffer$"), "scan port buffers"),
    (re.compile(r"^scan_lockup"), "scan lockup latch"),
    (re.compile(r"^(rebuffer|split)\d+$"), "setup repair buffers"),
    (re.compile(r"^(fanout|load_slew|max_cap|max_length|wire)\d+$"), "design repair buffers (fanout, slew, capacitance)"),
    (re.compile(r"^remap\d+$"), "setup repair remapped gates"),
]


def fail(message):
    sys.exit(f"power budget: {message}")


def existing(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path


def plain(name):
    return name.lstrip("\\").strip()


def read_activity(path):
    density, duty = {}, {}
    lines = existing(path).read_text().splitlines()
    trailer = 0
    for number, line in enumerate(lines, 1):
        match = ACTIVITY.match(line)
        if match and not trailer:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                density[name], duty[name] = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path}:{number}: activity not a number: {line}")
        elif trailer < len(ACTIVITY_TRAILER) and line == ACTIVITY_TRAILER[trailer]:
            trailer += 1
        elif not line.strip():
            continue
        else:
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
    if not density:
        fail(f"no activity in {path}")
    return density, duty


def read_instances(path):
    lines = existing(path).read_text().splitlines()
    header = lines[0].split("\t")
    wanted = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if header != wanted:
        fail(f"{path}: header {header} is not {wanted}")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(wanted):
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
        try:
            power[fields[0]] = {"cell": fields[1], "internal": float(fields[2]), "switching": float(fields[3]),
                                "leakage": float(fields[4]), "total": float(fields[5])}
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line[:120]}")
    return power


# pin directions of every cell of a Liberty file, buses by their base name
def read_directions(path, directions):
    cell = pin = None
    for line in existing(path).read_text().splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
        if match and cell and pin:
            directions[cell, pin] = match.group(1)


def read_netlist(path, module=None):
    text = re.sub(r"//[^\n]*", "", existing(path).read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances, assigns, ports = {}, {}, {}
    statements = text.split(";")
    for statement in statements:
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            continue
        if head in ("input", "output", "inout"):
            for name in SIGNAL.findall(statement.split(None, 1)[1]):
                if not name.startswith("["):
                    ports[plain(name)] = head
            continue
        if head == "wire":
            continue
        if head == "assign":
            match = re.match(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+)$", statement)
            if not match:
                fail(f"{path}: unparsed assign: {statement[:120]}")
            assigns[plain(match.group(1)).replace(" ", "")] = plain(match.group(2))
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:120]}")
        cell, name, body = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                bits = [plain(bit) for bit in SIGNAL.findall(net[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            elif net:
                pins[pin] = plain(net)
        if body.count(".") and not pins and body.strip():
            fail(f"{path}: no pins parsed for {name}")
        instances[plain(name)] = (cell, pins)
    if not instances:
        fail(f"no instances in {path}")
    return instances, assigns, ports


def base_pin(pin):
    return pin.split("[", 1)[0]


def connectivity(instances, directions):
    drivers, loads = {}, collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            direction = directions.get((cell, base_pin(pin)))
            if direction is None:
                fail(f"no direction for {cell} pin {pin} (instance {name})")
            if direction == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def register_of(name):
    return REGISTER_BIT.sub("", name)


def unit_label(name):
    return unit_of(name) or "top level"


# clock source of a pin: the gate or port, and the buffers between
def trace_clock(net, drivers, instances, ports):
    path = []
    while True:
        if net in ports:
            return ("port", net), path
        if net not in drivers:
            return ("undriven", net), path
        name, pin = drivers[net]
        cell, pins = instances[name]
        if CLOCK_GATE.match(cell):
            return ("gate", name), path
        if PASS_THROUGH.match(cell) and "A" in pins:
            path.append(name)
            net = pins["A"]
            continue
        return ("logic", name), path


def root_of(source, instances, drivers, ports):
    kind, name = source
    if kind == "port":
        return name
    if kind == "gate":
        (kind, name), _ = trace_clock(instances[name][1]["CLK"], drivers, instances, ports)
        return name if kind == "port" else f"{kind} {name}"
    return f"{kind} {name}"


# internal power groups of the macro's pins, energies in pJ per transition
def read_macro_power(path):
    groups = []
    pin = None
    lines = existing(path).read_text().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w]+)", line)
        if match:
            pin = match.group(1)
        if re.match(r"\s*internal_power\s*\(\s*\)", line):
            depth = line.count("{") - line.count("}")
            body = [line]
            while depth > 0:
                index += 1
                body.append(lines[index])
                depth += lines[index].count("{") - lines[index].count("}")
            text = "\n".join(body)
            when = re.search(r"when\s*:\s*\"([^\"]*)\"", text)
            related = re.search(r"related_pin\s*:\s*\"([^\"]*)\"", text)
            rise = re.search(r"rise_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-0-9.eE]+)", text)
            fall = re.search(r"fall_power\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-0-9.eE]+)", text)
            if ("rise_power" in text and not rise) or ("fall_power" in text and not fall):
                fail(f"{path}: internal power of {pin} is not scalar")
            groups.append({"pin": pin, "when": when.group(1) if when else "",
                           "related": related.group(1) if related else "",
                           "rise": float(rise.group(1)) if rise else 0.0,
                           "fall": float(fall.group(1)) if fall else 0.0})
        index += 1
    if not groups:
        fail(f"no internal power in {path}")
    return groups


def condition_probability(when, duty):
    if not when:
        return 1.0
    names = set(re.findall(r"[A-Z_][A-Z0-9_]*", when))
    missing = [name for name in names if name not in duty]
    if missing:
        fail(f"no activity for {' '.join(sorted(missing))} in condition {when}")
    # pins are taken as independent, exact where they are constant
    names = sorted(names)
    total = 0.0
    for state in range(1 << len(names)):
        values = {name: bool(state >> bit & 1) for bit, name in enumerate(names)}
        weight = 1.0
        for name in names:
            weight *= duty[name] if values[name] else 1 - duty[name]
        if weight == 0:
            continue
        expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ").replace("*", " and ")
        if eval(expression, {}, values):
            total += weight
    return total


def table(title, header, rows, formats):
    widths = [max(len(header[column]), *(len(format_cell(row[column], formats[column])) for row in rows))
              if rows else len(header[column]) for column in range(len(header))]
    lines = [title, "  ".join(f"{header[column]:<{widths[column]}}" if formats[column] == "s"
                              else f"{header[column]:>{widths[column]}}" for column in range(len(header)))]
    for row in rows:
        lines.append("  ".join(f"{format_cell(row[column], formats[column]):<{widths[column]}}" if formats[column] == "s"
                               else f"{format_cell(row[column], formats[column]):>{widths[column]}}"
                               for column in range(len(header))))
    return lines + [""]


def format_cell(value, form):
    if form == "s":
        return str(value)
    return format(value, form)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--netlist", required=True, help="routed netlist")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--synthesis", required=True, help="synthesis netlist")
    parser.add_argument("--synthesis-cells", required=True, help="cells.txt of synthesis")
    parser.add_argument("--liberty", required=True, help="typical cell library")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    signoff = Path(args.signoff)
    if layout_digest(args.layout) != layout_digest(signoff / "layout" / "final.def"):
        fail(f"{args.layout} and the sign-off run's layout/final.def differ")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    density, duty = read_activity(signoff / "activity" / "activity.tcl")
    power = read_instances(signoff / "power" / "instances.tsv")
    macro_lib = signoff / "power" / "macro0.lib"
    run_log = existing(signoff / "activity" / "run.log").read_text()
    cycles = {clock: int(count) for clock, count in re.findall(r"^SIGNOFF clock (\w+) [0-9.]+ (\d+)$", run_log, re.M)}
    if set(cycles) != set(CLOCK_PORTS):
        fail(f"run.log names clocks {sorted(cycles)}, not {list(CLOCK_PORTS)}")
    frequency = {}
    for clock in CLOCK_PORTS:
        if density.get(clock, 0) <= 0:
            fail(f"no activity on the clock port {clock}")
        frequency[clock] = density[clock] / 2

    directions = {}
    read_directions(args.liberty, directions)
    read_directions(macro_lib, directions)
    instances, _, ports = read_netlist(args.netlist)
    drivers, loads = connectivity(instances, directions)
    missing = sorted(set(instances) - set(power))
    if missing:
        fail(f"{len(missing)} instances of the netlist have no power in instances.tsv, {missing[0]} first")

    def pin_density(name, pin):
        key = f"{name}.{pin}"
        if key not in density:
            fail(f"no activity for {key}")
        return density[key]

    # registers and their clocks
    registers = []
    tree_cells = {}
    for name, (cell, pins) in instances.items():
        if not SEQUENTIAL.match(cell) or SPARE.match(name):
            continue
        clock_pin = "CLK" if "CLK" in pins else "GATE" if "GATE" in pins else "GATE_N"
        source, path = trace_clock(pins[clock_pin], drivers, instances, ports)
        root = root_of(source, instances, drivers, ports)
        if root not in CLOCK_PORTS:
            fail(f"{name}: clock does not trace to a port ({root})")
        f = frequency[root]
        clocked = pin_density(name, clock_pin) / (2 * f)
        output = "Q" if "Q" in pins else next(pin for pin in pins if directions.get((cell, pin)) == "output")
        changed = pin_density(name, output) / f
        gate = source[1] if source[0] == "gate" else "free-running"
        registers.append({"name": name, "cell": cell, "clock_pin": clock_pin, "unit": unit_label(name), "register": register_of(name),
                          "clock": root, "gate": gate, "depth": len(path), "clocked": clocked, "changed": changed,
                          "internal": power[name]["internal"], "switching": power[name]["switching"],
                          "total": power[name]["total"]})
        for buffer in path:
            tree_cells.setdefault(buffer, set()).add(gate)

    # clock gates and the tree above them
    gates = {}
    for name, (cell, pins) in instances.items():
        if CLOCK_GATE.match(cell):
            source, path = trace_clock(pins["CLK"], drivers, instances, ports)
            root = root_of(source, instances, drivers, ports)
            if root not in CLOCK_PORTS:
                fail(f"clock gate {name}: clock does not trace to a port ({root})")
            gates[name] = {"clock": root, "depth": len(path), "unit": unit_label(name),
                           "open": pin_density(name, "GCLK") / (2 * frequency[root])}
            for buffer in path:
                tree_cells.setdefault(buffer, set()).add("above gates")
    macros = {name: pins for name, (cell, pins) in instances.items() if cell.startswith(MACRO)}
    for name, pins in macros.items():
        for pin in ("A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"):
            source, path = trace_clock(pins[pin], drivers, instances, ports)
            for buffer in path:
                tree_cells.setdefault(buffer, set()).add("free-running")

    # energy per clock cycle and per output change of a register, fitted to sign-off's internal power
    fit_rows = [row for row in registers if row["cell"].startswith("sg13g2_sdfrbpq_1")]
    for row in registers:
        row["edges"] = row["clocked"] * frequency[row["clock"]]
        row["changes"] = row["changed"] * frequency[row["clock"]]
    sxx = sum(row["edges"] ** 2 for row in fit_rows)
    sxy = sum(row["edges"] * row["changes"] for row in fit_rows)
    syy = sum(row["changes"] ** 2 for row in fit_rows)
    sxp = sum(row["edges"] * row["internal"] for row in fit_rows)
    syp = sum(row["changes"] * row["internal"] for row in fit_rows)
    determinant = sxx * syy - sxy * sxy
    if determinant <= 0:
        fail("register energies cannot be fitted")
    energy_clock = (sxp * syy - syp * sxy) / determinant
    energy_change = (syp * sxx - sxp * sxy) / determinant
    residual = max(abs(row["internal"] - energy_clock * row["edges"] - energy_change * row["changes"])
                   for row in fit_rows)
    for row in registers:
        row["clock_power"] = energy_clock * row["edges"]

    # clock tree leaf of each register and its share of the leaf's power
    leaf_sinks = collections.Counter()
    for row in registers:
        _, path = trace_clock(instances[row["name"]][1][row["clock_pin"]], drivers, instances, ports)
        row["leaf"] = path[0] if path else None
        leaf_sinks[row["leaf"]] += 1
    for row in registers:
        row["leaf_power"] = power[row["leaf"]]["total"] / leaf_sinks[row["leaf"]] if row["leaf"] else 0.0

    # full register table
    with (out / "registers.tsv").open("w") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["register", "cell", "unit", "clock", "gate", "buffers", "clocked", "changed",
                         "internal_uw", "switching_uw", "total_uw", "clock_pin_uw"])
        for row in sorted(registers, key=lambda row: row["name"]):
            writer.writerow([row["name"], row["cell"], row["unit"], row["clock"], row["gate"], row["depth"],
                             f"{row['clocked']:.4f}", f"{row['changed']:.4f}", f"{row['internal'] * 1e6:.3f}",
                             f"{row['switching'] * 1e6:.3f}", f"{row['total'] * 1e6:.3f}",
                             f"{row['clock_power'] * 1e6:.3f}"])

    # tree power by gate and position
    def tree_power(cells):
        return sum(power[cell]["total"] for cell in cells) * 1e3

    below = collections.defaultdict(list)
    position = {}
    for buffer, users in tree_cells.items():
        if "above gates" in users:
            position[buffer] = "root to gates"
        elif users <= {"free-running"}:
            position[buffer] = "root to free-running registers and SRAMs"
        elif len(users) == 1:
            position[buffer] = "gate to registers"
            below[next(iter(users))].append(buffer)
        else:
            fail(f"clock buffer {buffer} serves several gates: {sorted(users)[:3]}")

    # registers by gate
    lines = [f"registers and latches of the routed netlist, sign-off run {signoff}",
             f"eq_clk {frequency['eq_clk'] / 1e6:.2f} MHz over {cycles['eq_clk']} cycles, "
             f"hclk {frequency['hclk'] / 1e6:.2f} MHz over {cycles['hclk']} cycles",
             "clocked: CLK transitions / (2 f); changed: Q transitions / f; power in mW at the typical corner",
             "clock_pin: the part of the registers' internal power that their clock alone costs (fit, free_running.txt)",
             "tree: clock gate and the buffers between it and its registers, for free-running registers their share",
             "of the last buffer", ""]
    by_gate = collections.defaultdict(list)
    for row in registers:
        by_gate[row["clock"], row["gate"]].append(row)
    for clock in CLOCK_PORTS:
        rows = []
        for (root, gate), members in by_gate.items():
            if root != clock:
                continue
            count = len(members)
            if gate in gates:
                tree = tree_power(below[gate] + [gate])
            else:
                tree = sum(row["leaf_power"] for row in members) * 1e3
            rows.append([gate if gate != "free-running" else "(free-running)",
                         collections.Counter(row["unit"] for row in members).most_common(1)[0][0], count,
                         sum(row["clocked"] for row in members) / count, sum(row["changed"] for row in members) / count,
                         sum(row["total"] for row in members) * 1e3,
                         sum(row["clock_power"] for row in members) * 1e3, tree,
                         sum(row["total"] for row in members) * 1e3 + tree])
        rows.sort(key=lambda row: -row[8])
        totals = ["all", "", sum(row[2] for row in rows),
                  sum(row[3] * row[2] for row in rows) / max(1, sum(row[2] for row in rows)),
                  sum(row[4] * row[2] for row in rows) / max(1, sum(row[2] for row in rows)),
                  sum(row[5] for row in rows), sum(row[6] for row in rows), sum(row[7] for row in rows),
                  sum(row[8] for row in rows)]
        lines += table(f"{clock}: registers by clock gate", ["gate", "unit", "flops", "clocked", "changed",
                                                             "flops_mw", "clock_pin_mw", "tree_mw", "total_mw"],
                       rows + [totals], ["s", "s", "d", ".3f", ".3f", ".3f", ".3f", ".3f", ".3f"])
        units = collections.defaultdict(list)
        for row in registers:
            if row["clock"] == clock:
                units[row["unit"], row["gate"] == "free-running"].append(row)
        rows = []
        for (unit, free), members in units.items():
            count = len(members)
            rows.append([unit, "free-running" if free else "gated", count,
                         sum(row["clocked"] for row in members) / count, sum(row["changed"] for row in members) / count,
                         sum(row["total"] for row in members) * 1e3,
                         sum(row["clock_power"] for row in members) * 1e3])
        rows.sort(key=lambda row: -row[5])
        lines += table(f"{clock}: registers by unit", ["unit", "clock", "flops", "clocked", "changed", "flops_mw",
                                                       "clock_pin_mw"],
                       rows, ["s", "s", "d", ".3f", ".3f", ".3f", ".3f"])
    (out / "registers_by_gate.txt").write_text("\n".join(lines) + "\n")

    # free-running registers by name
    candidates = []
    free = collections.defaultdict(list)
    for row in registers:
        if row["gate"] == "free-running":
            free[row["clock"], row["register"]].append(row)
    for (clock, register), members in free.items():
        count = len(members)
        candidates.append([clock, register, unit_label(register), count,
                           sum(row["changed"] for row in members) / count,
                           max(row["changed"] for row in members),
                           sum(row["total"] for row in members) * 1e3,
                           sum(row["clock_power"] for row in members) * 1e3,
                           sum(row["leaf_power"] for row in members) * 1e3])
    candidates.sort(key=lambda row: (row[0] != "eq_clk", -row[7] - row[8]))
    lines = [f"free-running registers (no clock gate, clocked every cycle), sign-off run {signoff}",
             "changed: mean Q transitions / f over the bits; most: the busiest bit",
             "flops_mw: the registers' power in sign-off; clock_mw: the part of their internal power that",
             f"their clock alone costs, {energy_clock * 1e12:.4f} pJ a cycle ({energy_change * 1e12:.4f} pJ a change), fitted to",
             f"sign-off's internal power of every sg13g2_sdfrbpq_1 (worst residual {residual * 1e6:.3f} uW);",
             "leaf_mw: their share of the last clock buffer's power, by its register count",
             "An enable saves at most clock_mw + leaf_mw in the cycles it closes, less its gate's own power.", ""]
    for clock in CLOCK_PORTS:
        rows = [row[1:] for row in candidates if row[0] == clock]
        bits = sum(row[2] for row in rows)
        lines += table(f"{clock}: free-running registers", ["register", "unit", "bits", "changed", "most",
                                                            "flops_mw", "clock_mw", "leaf_mw"],
                       rows + [["all", "", bits, sum(row[3] * row[2] for row in rows) / max(1, bits),
                                max([row[4] for row in rows] or [0]), sum(row[5] for row in rows),
                                sum(row[6] for row in rows), sum(row[7] for row in rows)]],
                       ["s", "s", "d", ".4f", ".4f", ".4f", ".4f", ".4f"])
    (out / "free_running.txt").write_text("\n".join(lines) + "\n")

    # register groups by the clock power they spend in cycles where they hold their value
    groups_by_name = collections.defaultdict(list)
    for row in registers:
        groups_by_name[row["clock"], row["register"], row["gate"] == "free-running"].append(row)
    ranking = []
    for (clock, register, free), members in groups_by_name.items():
        count = len(members)
        held = sum((row["clock_power"] + row["leaf_power"]) * max(0.0, 1 - row["changed"] / row["clocked"])
                   for row in members if row["clocked"] > 0)
        ranking.append([register, unit_label(register), clock, "free" if free else "gated", count,
                        sum(row["clocked"] for row in members) / count, sum(row["changed"] for row in members) / count,
                        sum(row["total"] for row in members) * 1e3,
                        sum(row["leaf_power"] for row in members) * 1e3, held * 1e3,
                        sum(row["clock_power"] * max(0.0, 1 - row["changed"] / row["clocked"])
                            for row in members if row["clocked"] > 0) * 1e3])
    ranking.sort(key=lambda row: -row[9])
    with (out / "register_groups.tsv").open("w") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(["register", "unit", "clock", "gate", "bits", "clocked", "changed", "flops_mw", "leaf_mw",
                         "held_mw", "held_registers_mw"])
        for row in ranking:
            writer.writerow(row[:5] + [f"{value:.4f}" for value in row[5:]])

    # named groups with their gates and tree
    gate_users = collections.defaultdict(set)
    for row in registers:
        gate_users[row["gate"]].add(row["name"])
    named = {}
    lines = [f"candidate register groups, sign-off run {signoff}",
             "flops_mw: the registers in sign-off; tree_mw: gates serving only the group and the buffers below them,",
             "or for free-running registers their share of the last clock buffer; held_mw: clock and tree power spent",
             "in cycles where a register keeps its value (clocked less changed), the most that a perfect enable saves", ""]
    rows = []
    for title, pattern in NAMED_GROUPS:
        members = [row for row in registers if re.match(pattern, row["name"])]
        if not members:
            fail(f"no registers match {title} ({pattern})")
        names = {row["name"] for row in members}
        own_gates = sorted({row["gate"] for row in members if row["gate"] in gates and gate_users[row["gate"]] <= names})
        buffers = sum(tree_power(below[gate]) for gate in own_gates)
        gate_power = sum(tree_power([gate]) for gate in own_gates)
        tree = buffers + gate_power + sum(row["leaf_power"] for row in members if row["gate"] == "free-running") * 1e3
        flops = sum(row["total"] for row in members) * 1e3
        count = len(members)
        clocked = sum(row["clocked"] for row in members) / count
        changed = sum(row["changed"] for row in members) / count
        held = sum((row["clock_power"] + row["leaf_power"]) * max(0.0, 1 - row["changed"] / row["clocked"])
                   for row in members if row["clocked"] > 0) * 1e3
        kind = "/".join(sorted({"free" if row["gate"] == "free-running" else "gated" for row in members}))
        named[title] = {"flops": flops, "tree": tree, "count": count, "clocked": clocked, "changed": changed,
                        "gates": len(own_gates), "held": held, "buffers": buffers, "gate_power": gate_power,
                        "internal": sum(row["internal"] for row in members) * 1e3}
        rows.append([title, members[0]["clock"], kind, count, len(own_gates), clocked, changed, flops, tree, held])
    lines += table("named groups", ["group", "clock", "gate", "bits", "gates", "clocked", "changed", "flops_mw",
                                    "tree_mw", "held_mw"], rows,
                   ["s", "s", "s", "d", "d", ".4f", ".4f", ".3f", ".3f", ".3f"])
    rows = [row[:10] for row in ranking[:40]]
    lines += table("register groups by held_mw, first 40 (all in register_groups.tsv)",
                   ["register", "unit", "clock", "gate", "bits", "clocked", "changed", "flops_mw", "leaf_mw", "held_mw"],
                   rows, ["s", "s", "s", "s", "d", ".4f", ".4f", ".3f", ".3f", ".3f"])
    candidate_lines = lines

    # clock tree above and below the gates
    levels = collections.defaultdict(lambda: collections.defaultdict(lambda: [0, 0.0]))
    depth_of = {}

    def depth(buffer):
        if buffer not in depth_of:
            cell, pins = instances[buffer]
            upstream = drivers.get(pins["A"])
            depth_of[buffer] = 0 if upstream is None or upstream[0] not in tree_cells else depth(upstream[0]) + 1
        return depth_of[buffer]

    for buffer, where in position.items():
        source, _ = trace_clock(instances[buffer][1]["A"], drivers, instances, ports)
        clock = root_of(source, instances, drivers, ports)
        entry = levels[clock, where][depth(buffer)]
        entry[0] += 1
        entry[1] += power[buffer]["total"] * 1e3
    lines = [f"clock tree by position and depth (0 is the buffer nearest the root or gate), sign-off run {signoff}",
             "power is the cell's internal power and the switching of the net it drives, in mW", ""]
    summary = collections.defaultdict(lambda: [0, 0.0])
    rows = []
    for (clock, where), by_depth in sorted(levels.items()):
        for level in sorted(by_depth):
            count, watts = by_depth[level]
            rows.append([clock, where, level, count, watts])
            summary[clock, where][0] += count
            summary[clock, where][1] += watts
    for name, gate in gates.items():
        summary[gate["clock"], "clock gates"][0] += 1
        summary[gate["clock"], "clock gates"][1] += power[name]["total"] * 1e3
    lines += table("buffers by depth", ["clock", "position", "depth", "cells", "mw"], rows, ["s", "s", "d", "d", ".3f"])
    rows = [[clock, where, count, watts] for (clock, where), (count, watts) in sorted(summary.items())]
    lines += table("clock tree by position", ["clock", "position", "cells", "mw"],
                   rows + [["all", "", sum(row[2] for row in rows), sum(row[3] for row in rows)]],
                   ["s", "s", "d", ".3f"])
    clock_pin_power = {clock: sum(row["clock_power"] for row in registers if row["clock"] == clock) * 1e3
                       for clock in CLOCK_PORTS}
    lines.append("registers' own clock power (fit): " + ", ".join(f"{clock} {watts:.3f} mW"
                                                                   for clock, watts in clock_pin_power.items()))
    (out / "clock_tree.txt").write_text("\n".join(lines) + "\n")
    tree_summary = dict(summary)

    # SRAM ports
    groups = read_macro_power(macro_lib)
    sram_lines = [f"SRAM ports from {macro_lib.name} and the workload activity, sign-off run {signoff}",
                  "energies in pJ; a port's clock edge is active when its MEN is high at the edge", ""]
    clock_groups = collections.defaultdict(list)
    for group in groups:
        if group["pin"].endswith("CLK"):
            clock_groups[group["pin"]].append(group)
    sram_lines.append("clock pin internal energy per rising edge, by condition")
    for pin, members in clock_groups.items():
        for group in members:
            sram_lines.append(f"  {pin:<11} {group['when']:<42} rise {group['rise']:8.4f}  fall {group['fall']:8.4f}")
    sram_lines.append("")
    rows = []
    sram_total = collections.defaultdict(float)
    for name, pins in sorted(macros.items()):
        state = {}
        for group in groups:
            for signal in re.findall(r"[A-Z_][A-Z0-9_]*", group["when"]):
                value = duty.get(f"{name}.{signal}")
                if value is None:
                    fail(f"no activity for {name}.{signal}")
                state[signal] = value
        modelled = 0.0
        for port in ("A", "B", "A_BIST", "B_BIST"):
            clock_pin = f"{port}_CLK"
            enable = f"{port}_MEN"
            edges = pin_density(name, clock_pin) / 2
            active_energy = idle_energy = 0.0
            active_share = state[enable]
            for group in clock_groups[clock_pin]:
                probability = condition_probability(group["when"], state)
                energy = group["rise"] + group["fall"]
                if "!" + enable in group["when"].replace(" ", ""):
                    idle_energy += energy * probability / max(1e-12, 1 - active_share)
                else:
                    active_energy += energy * probability / max(1e-12, active_share) if active_share else 0.0
            # A gated port clock rises only with MEN high, so its edges are counted as they come;
            # sign-off weighs every edge by the condition's probability, which counts MEN twice there.
            active_edges = min(edges, frequency["eq_clk"] * active_share)
            active_power = active_edges * active_energy * 1e-12 * 1e3
            idle_power = (edges - active_edges) * idle_energy * 1e-12 * 1e3
            sram_total["independent"] += edges * (active_share * active_energy + (1 - active_share) * idle_energy) * 1e-9
            modelled += active_power + idle_power
            rows.append([name, clock_pin, active_share, active_energy, idle_energy, active_power, idle_power])
            sram_total["active"] += active_power
            sram_total["idle"] += idle_power
        pin_power = 0.0
        for group in groups:
            if group["pin"].endswith("CLK"):
                continue
            probability = condition_probability(group["when"], state)
            members = [pin for pin in pins if base_pin(pin) == group["pin"]]
            if not members:
                fail(f"{name}: no connection for {group['pin']}")
            transitions = sum(pin_density(name, pin) for pin in members)
            pin_power += transitions / 2 * (group["rise"] + group["fall"]) * probability * 1e-12 * 1e3
        sram_total["pins"] += pin_power
        sram_total["leakage"] += power[name]["leakage"] * 1e3
        sram_total["signoff"] += power[name]["total"] * 1e3
        rows.append([name, "other pins", 0.0, 0.0, 0.0, pin_power, 0.0])
        rows.append([name, "model / sign-off", 0.0, 0.0, 0.0, modelled + pin_power + power[name]["leakage"] * 1e3,
                     power[name]["total"] * 1e3])
    sram_lines += table("per port: share of active edges, energy per active and idle edge (pJ), power (mW)",
                        ["macro", "port", "active", "pj_active", "pj_idle", "active_mw", "idle_mw"], rows,
                        ["s", "s", ".4f", ".3f", ".4f", ".4f", ".4f"])
    sram_lines.append(f"all six: active edges {sram_total['active']:.4f} mW, idle edges {sram_total['idle']:.4f} mW, "
                      f"other pins {sram_total['pins']:.4f} mW, leakage {sram_total['leakage']:.4f} mW, "
                      f"model {sram_total['active'] + sram_total['idle'] + sram_total['pins'] + sram_total['leakage']:.4f}"
                      f" mW against sign-off's {sram_total['signoff']:.4f} mW")
    sram_lines.append(f"clock edges weighed by MEN's probability, as sign-off reads them: {sram_total['independent']:.4f} mW "
                      f"against {sram_total['active'] + sram_total['idle']:.4f} mW counted edge by edge")
    (out / "sram.txt").write_text("\n".join(sram_lines) + "\n")

    # cells added in layout
    counts = {}
    for line in existing(args.synthesis_cells).read_text().splitlines():
        match = re.match(r"^(\w+) (\d+)$", line)
        if not match:
            fail(f"{args.synthesis_cells}: unparsed line: {line}")
        counts[match.group(1)] = int(match.group(2))
    synthesis, _, _ = read_netlist(args.synthesis)
    synthesis_cells = {name for name, (cell, _) in synthesis.items() if not cell.startswith(MACRO)}
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", existing(args.layout).read_text().split("END COMPONENTS")[0]
                            .split("COMPONENTS", 1)[1], re.M)
    physical = sum(1 for _, cell in components if PHYSICAL.match(cell))
    routed = [name for name, cell in components if not PHYSICAL.match(cell) and not cell.startswith(MACRO)]
    routed_names = {re.sub(r"\\(.)", r"\1", name) for name in routed}
    if routed_names != {name for name, (cell, _) in instances.items() if not cell.startswith(MACRO)}:
        fail("the DEF's cells and the netlist's instances differ")
    spares = {name for name in routed_names if SPARE.match(name)}
    added = sorted(routed_names - synthesis_cells - spares)
    removed = sorted(synthesis_cells - routed_names)
    causes = collections.Counter()
    unattributed = collections.Counter()
    ties = collections.Counter()
    tie_rows = collections.Counter()
    for name in added:
        cell = instances[name][0]
        if TIE.match(cell):
            constant = "1" if cell.endswith("tiehi") else "0"
            output = "L_HI" if constant == "1" else "L_LO"
            sinks = loads.get(instances[name][1].get(output), [])
            kinds = []
            for sink, pin in sinks:
                sink_cell = instances[sink][0]
                if SEQUENTIAL.match(sink_cell):
                    kinds.append(f"register {pin}")
                elif sink_cell.startswith(MACRO):
                    kinds.append(f"SRAM {base_pin(pin)}")
                elif CLOCK_GATE.match(sink_cell):
                    kinds.append(f"clock gate {pin}")
                else:
                    kinds.append("logic input")
            ties[constant, ", ".join(sorted(set(kinds))) or "nothing"] += 1
            tie_rows[constant, "pins", ", ".join(sorted(set(kinds))) or "nothing"] += len(sinks)
            causes[f"tie cells ({constant})"] += 1
            continue
        for pattern, cause in ADDED_CAUSES:
            if pattern.search(name):
                causes[cause] += 1
                break
        else:
            if re.match(r"^_\d+_$", name):
                causes["synthesis-style names not in the synthesis netlist"] += 1
            else:
                unattributed[re.sub(r"\d+", "N", name)] += 1
                causes["unattributed"] += 1
    resized = collections.Counter()
    for name in synthesis_cells & routed_names:
        before, after = synthesis[name][0], instances[name][0]
        if before != after:
            if SEQUENTIAL.match(before) and after == before.replace("sg13g2_df", "sg13g2_sdf"):
                resized["scan flops (same drive)"] += 1
            elif SEQUENTIAL.match(before):
                resized["scan flops (other drive)"] += 1
            else:
                resized["logic resized"] += 1
    removed_kinds = collections.Counter(synthesis[name][0] for name in removed)
    lines = [f"cells added in layout: routed netlist {args.netlist}, synthesis netlist {args.synthesis}",
             f"routed DEF components {len(components)}: {physical} fill and decap, {len(routed)} cells, "
             f"{len(components) - physical - len(routed)} SRAMs",
             f"synthesis cells.txt: cells {counts.get('cells')}, logic_cells {counts.get('logic_cells')}, "
             f"buffers_and_ties {counts.get('buffers_and_ties')}, macros {counts.get('macros')}",
             f"routed cells less logic cells of synthesis: {len(routed) - counts.get('logic_cells', 0)}",
             f"spare cells: {len(spares)}; routed cells less spares and logic cells of synthesis: "
             f"{len(routed) - len(spares) - counts.get('logic_cells', 0)}",
             f"routed cells less every cell of synthesis: {len(routed) - len(synthesis_cells)}",
             f"routed cells whose name is not in synthesis: {len(added)}; synthesis cells gone in layout: {len(removed)}",
             ""]
    lines += table("added cells by cause", ["cause", "cells"],
                   [[cause, count] for cause, count in causes.most_common()], ["s", "d"])
    lines += table("tie cells by constant and what they drive", ["constant", "drives", "cells", "pins"],
                   [[constant, kinds, count, tie_rows[constant, "pins", kinds]]
                    for (constant, kinds), count in ties.most_common()], ["s", "s", "d", "d"])
    lines += table("synthesis cells removed in layout", ["cell", "cells"],
                   [[cell, count] for cell, count in removed_kinds.most_common()], ["s", "d"])
    lines += table("cells kept by name with another cell", ["change", "cells"],
                   [[kind, count] for kind, count in resized.most_common()], ["s", "d"])
    if unattributed:
        lines += table("unattributed names", ["pattern", "cells"],
                       [[pattern, count] for pattern, count in unattributed.most_common(20)], ["s", "d"])
    added_power = collections.defaultdict(float)
    for name in added:
        cell = instances[name][0]
        cause = "tie cells" if TIE.match(cell) else next((cause for pattern, cause in ADDED_CAUSES
                                                           if pattern.search(name)), "other")
        added_power[cause] += power[name]["total"] * 1e3
    lines += table("power of the added cells by cause (mW)", ["cause", "mw"],
                   sorted(([cause, watts] for cause, watts in added_power.items()), key=lambda row: -row[1]),
                   ["s", ".3f"])
    (out / "added_cells.txt").write_text("\n".join(lines) + "\n")

    # budget by source
    total = sum(row["total"] for row in power.values()) * 1e3
    target = total / 10
    staging = named["record chain staging"]
    words = staging["count"] / 64
    if words != int(words):
        fail(f"{staging['count']} staging registers are not whole 64-bit words")
    words = int(words)
    window = staging["clocked"] * TURN_CYCLES
    scalable = staging["flops"] + staging["buffers"]
    idle_gates = [name for name, gate in gates.items() if gate["clock"] == "eq_clk" and gate["open"] < 0.05]
    gate_cost = sum(power[name]["total"] for name in idle_gates) / max(1, len(idle_gates)) * 1e3
    cost = {"eq_clk": gate_cost, "hclk": gate_cost * frequency["hclk"] / frequency["eq_clk"]}
    enables = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0, 0.0, 0.0])
    enable_rows = []
    for register, unit, clock, kind, bits, clocked, changed, flops, leaf, held, held_registers in ranking:
        if kind != "free" or changed >= 0.05 or held <= cost[clock]:
            continue
        entry = enables[clock]
        entry[0] += 1
        entry[1] += bits
        entry[2] += held - cost[clock]
        entry[3] += max(0.0, held_registers - cost[clock])
        if bits >= 8:
            entry[4] += bits
            entry[5] += held - cost[clock]
            entry[6] += max(0.0, held_registers - cost[clock])
        enable_rows.append([register, clock, bits, changed, held_registers, held, held - cost[clock]])
    lines = [f"budget by source against 10% of {total:.3f} mW ({target:.3f} mW), sign-off run {signoff}", "",
             f"record chain staging: {staging['count']} registers ({words} words), clocked {staging['clocked']:.4f} "
             f"({window:.1f} of {TURN_CYCLES} cycles), changed {staging['changed']:.4f}",
             f"  registers {staging['flops']:.3f} mW, buffers below their {staging['gates']} gates {staging['buffers']:.3f} mW, "
             f"gates {staging['gate_power']:.3f} mW",
             f"  a segment of S is clocked in W / S + 1 of the W + 1 cycles; the registers and buffers scale with it, "
             f"the gates are kept", ""]
    rows = []
    for segments in SEGMENTS:
        share = (words / segments + 1) / (words + 1)
        rows.append([segments, f"{words / segments + 1:.2f}", share, scalable * share, scalable * (1 - share)])
    lines += table("segmented record chain", ["segments", "cycles", "share", "left_mw", "saved_mw"], rows,
                   ["d", "s", ".3f", ".3f", ".3f"])
    lines += [f"SRAM idle clock edges: {sram_total['idle']:.3f} mW over six macros (Liberty model, "
              f"{sram_total['active'] + sram_total['idle'] + sram_total['pins'] + sram_total['leakage']:.3f} against "
              f"sign-off's {sram_total['signoff']:.3f} mW)", "",
              f"new enables on free-running registers changing in under 5% of cycles, less a gate each "
              f"({cost['eq_clk'] * 1e3:.2f} uW on eq_clk, {cost['hclk'] * 1e3:.2f} uW on hclk, from the mean of the "
              f"{len(idle_gates)} eq_clk gates open under 5%):"]
    lines += table("", ["register", "clock", "bits", "changed", "held_registers_mw", "held_mw", "saved_mw"], enable_rows,
                   ["s", "s", "d", ".4f", ".4f", ".4f", ".4f"])
    for clock in CLOCK_PORTS:
        entry = enables[clock]
        lines.append(f"  {clock}: {entry[0]} groups, {entry[1]} registers, {entry[3]:.3f} to {entry[2]:.3f} mW "
                     f"(registers alone to registers and leaf share); groups of 8 bits or more: {entry[4]} registers, "
                     f"{entry[6]:.3f} to {entry[5]:.3f} mW")
    lines.append("")
    tree_rows = [[clock, where, count, watts] for (clock, where), (count, watts) in sorted(tree_summary.items())]
    lines += table("clock tree (for changes to it)", ["clock", "position", "cells", "mw"], tree_rows,
                   ["s", "s", "d", ".3f"])
    lines += table("cells added in layout, power by cause", ["cause", "mw"],
                   sorted(([cause, watts] for cause, watts in added_power.items()), key=lambda row: -row[1]),
                   ["s", ".3f"])
    (out / "budget.txt").write_text("\n".join(lines) + "\n")

    candidate_lines += [f"SRAM clocks: idle edges {sram_total['idle']:.3f} mW, active edges {sram_total['active']:.3f} mW "
                        f"over six macros (sram.txt)",
                        f"clock tree: see clock_tree.txt; staging registers {staging['flops']:.3f} mW and buffers below "
                        f"their gates {staging['buffers']:.3f} mW"]
    (out / "candidates.txt").write_text("\n".join(candidate_lines) + "\n")

    sram_model = sram_total["active"] + sram_total["idle"] + sram_total["pins"] + sram_total["leakage"]
    print(f"block {total:.3f} mW; registers {sum(row['total'] for row in registers) * 1e3:.3f} mW; "
          f"SRAMs {sram_total['signoff']:.3f} mW in sign-off, {sram_model:.3f} mW counted edge by edge, "
          f"block {total - sram_total['signoff'] + sram_model:.3f} mW so; written to {out}")


if __name__ == "__main__":
    main()
