#!/usr/bin/env python3
import argparse
import re
import sys

CLUSTER = {
    "inv0": "sg13g2_inv_2",
    "inv1": "sg13g2_inv_2",
    "nand": "sg13g2_nand2_2",
    "nor": "sg13g2_nor2_2",
    "mux": "sg13g2_mux2_2",
    "buf": "sg13g2_buf_4",
    "flop": "sg13g2_sdfrbp_1",
    "tielo": "sg13g2_tielo",
    "tiehi": "sg13g2_tiehi",
}
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
TIE_FANOUT = 8
NAME = re.compile(r"spare_(\d+)_(\d+)_(\w+)$")
# the flop's pins that the scan chain and its clock take, and the level that holds each other input
FLOP_SCAN_PINS = ("SCD", "SCE", "CLK")
FLOP_HELD = {"D": "sg13g2_tielo", "RESET_B": "sg13g2_tiehi"}
CLOCK_GATE = "spare_clock_gate"
# cells that pass a net on unchanged: clock tree, repair and hold buffers
PASSING = ("sg13g2_buf", "sg13g2_dlygate")
INVERTING = ("sg13g2_inv",)


def read_lef(paths):
    """Size in um and signal pin directions of each macro."""
    macros = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "class": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1].rstrip(";")
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1].rstrip(";")
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_def(path):
    """Units, rows, components and the connections of each net (routing left out)."""
    units = None
    rows = []
    components = {}
    nets = {}
    section = None
    statement = ""
    net = None
    routed = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = float(words[3])
                elif words[0] == "ROW":
                    rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[9]),
                                 int(words[11]), int(words[12])))
                elif words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    match = re.match(r"\s*- (\S+) (\S+)(.*);", statement)
                    if not match:
                        sys.exit(f"check_spares: unread component: {statement.strip()[:120]}")
                    name, master, rest = match.groups()
                    place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
                    components[name.replace("\\", "")] = {
                        "master": master,
                        "status": place.group(1) if place else "UNPLACED",
                        "x": int(place.group(2)) if place else None,
                        "y": int(place.group(3)) if place else None,
                        "orient": place.group(4) if place else None,
                    }
                    statement = ""
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                    nets[net] = []
                    routed = False
                if not routed:
                    head = line.split("+", 1)[0]
                    for owner, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        nets[net].append((owner.replace("\\", ""), pin.replace("\\", "")))
                    if "+" in line:
                        routed = True
    if units is None or not rows or not components or not nets:
        sys.exit(f"check_spares: {path} lacks units, rows, components or nets")
    return units, rows, components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True, help="chain definition written by the stitching")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--reach", type=float, default=250.0, help="largest Manhattan distance to a cluster, um")
    parser.add_argument("--span", type=float, default=60.0, help="largest side of a cluster's box, um")
    parser.add_argument("--step", type=float, default=5.0, help="sample pitch along the rows, um")
    parser.add_argument("--table", action="store_true", help="print the cluster table only")
    parser.add_argument("--used", action="store_true",
                        help="a change has wired some spares: list them, hold the others to the rules, and give the reach "
                             "of the complete clusters without a limit")
    args = parser.parse_args()

    lef = read_lef(args.lef)
    units, rows, components, nets = read_def(args.def_path)
    pins_of = {}
    for net, members in nets.items():
        for owner, pin in members:
            pins_of[(owner, pin)] = net

    faults = 0

    def check(passed, text):
        nonlocal faults
        print(f"{'ok  ' if passed else 'FAIL'} {text}")
        faults += not passed

    def direction(owner, pin):
        component = components.get(owner)
        if component is None:
            return None
        return lef.get(component["master"], {"pins": {}})["pins"].get(pin, {}).get("direction")

    def source(net):
        """the port or cell pin that drives a net, back through buffers and pairs of inverters"""
        inverted = False
        for _ in range(64):
            members = nets.get(net, [])
            drivers = [(owner, pin) for owner, pin in members if direction(owner, pin) == "OUTPUT"]
            if not drivers:
                ports = [pin for owner, pin in members if owner == "PIN"]
                return ("port", ports[0]) if ports and not inverted else None
            owner, pin = drivers[0]
            master = components[owner]["master"]
            if master.startswith(INVERTING):
                inverted = not inverted
            elif not master.startswith(PASSING):
                return None if inverted else drivers[0]
            net = pins_of.get((owner, "A"))
        return None

    def ends(net):
        """the pins and ports that a net reaches, on through buffers and inverters"""
        found = []
        for owner, pin in nets.get(net, []):
            if owner == "PIN":
                found.append(("port", pin))
            elif direction(owner, pin) != "OUTPUT":
                master = components[owner]["master"]
                if master.startswith(PASSING + INVERTING):
                    found.extend(ends(pins_of.get((owner, "Y" if master.startswith(INVERTING) else "X"))))
                else:
                    found.append((owner, pin))
        return found

    def chain_end(found):
        """one load that continues a scan chain: a scan flop's SCD, a lockup latch or a scan output"""
        if len(found) != 1:
            return False
        owner, pin = found[0]
        if owner == "port":
            return pin.startswith("scan_out[")
        master = components[owner]["master"]
        return (master.startswith("sg13g2_sdf") and pin == "SCD") or (master.startswith("sg13g2_dllrq") and pin == "D")

    # clusters by name
    spares = {}
    for name, component in components.items():
        match = NAME.match(name)
        if match:
            column, row, kind = int(match.group(1)), int(match.group(2)), match.group(3)
            spares.setdefault((column, row), {})[kind] = name

    # cluster places
    clusters = {}
    for key, members in sorted(spares.items()):
        boxes = []
        for kind, name in members.items():
            component = components[name]
            if component["x"] is None:
                continue
            width, height = lef[component["master"]]["size"]
            x, y = component["x"] / units, component["y"] / units
            boxes.append((x, y, x + width, y + height))
        if boxes:
            left, bottom = min(box[0] for box in boxes), min(box[1] for box in boxes)
            right, top = max(box[2] for box in boxes), max(box[3] for box in boxes)
            clusters[key] = ((left + right) / 2, (bottom + top) / 2, right - left, top - bottom)

    if args.table:
        rule = "==========  ======  ===  =============  =============  ===========  ====="
        print(rule)
        print("cluster     column  row  centre x (um)  centre y (um)  box (um)     cells")
        print(rule)
        for (column, row), (x, y, width, height) in sorted(clusters.items(), key=lambda item: (item[0][1], item[0][0])):
            box = f"{width:.1f} x {height:.1f}"
            print(f"{f'spare_{column}_{row}':<10}  {column:<6}  {row:<3}  {x:<13.2f}  {y:<13.2f}  {box:<11}  {len(spares[(column, row)])}")
        print(rule)
        return 0

    # every cluster with every kind, fixed and compact
    columns, grid_rows = args.grid
    expected = {(column, row) for column in range(columns) for row in range(grid_rows)}
    missing = sorted(expected - set(spares))
    check(not missing, f"{len(expected) - len(missing)} of {len(expected)} clusters present"
          + (f", missing {missing[:8]}" if missing else ""))
    extra = sorted(set(spares) - expected)
    check(not extra, f"no cluster outside the {columns} x {grid_rows} grid" + (f": {extra[:8]}" if extra else ""))
    wrong = []
    for key in sorted(expected & set(spares)):
        for kind, master in CLUSTER.items():
            name = spares[key].get(kind)
            if name is None or components[name]["master"] != master:
                wrong.append(f"spare_{key[0]}_{key[1]}_{kind}")
        wrong.extend(name for kind, name in spares[key].items() if kind not in CLUSTER)
    check(not wrong, f"every cluster holds {', '.join(f'{kind} ({master})' for kind, master in CLUSTER.items())}"
          + (f"; wrong or missing: {wrong[:8]}" if wrong else ""))
    names = [name for members in spares.values() for name in members.values()]
    loose = [name for name in names if components[name]["status"] != "FIXED"]
    check(bool(names) and not loose, f"{len(names)} spare cells, all FIXED" + (f"; not fixed: {loose[:8]}" if loose else ""))
    spread = [key for key, cluster in clusters.items() if max(cluster[2], cluster[3]) > args.span]
    check(not spread, f"every cluster within a box of {args.span:g} um" + (f"; spread: {spread[:8]}" if spread else ""))

    # the flops in the scan chains, and no other spare
    chained = set()
    with open(args.chains) as stream:
        for line in stream:
            words = line.split()
            if len(words) < 2 or not words[0].isdigit():
                sys.exit(f"check_spares: unread line in {args.chains}: {line.strip()}")
            chained.add(words[1].replace("\\", ""))
    check(bool(chained), f"{len(chained)} cells in the chain definition")
    flops = [name for name in names if NAME.match(name).group(3) == "flop"]
    unchained = sorted(set(flops) - chained)
    check(bool(flops) and not unchained, f"{len(flops) - len(unchained)} of {len(flops)} spare flops in a scan chain"
          + (f"; not: {unchained[:8]}" if unchained else ""))
    others = sorted((set(names) - set(flops)) & chained)
    check(not others, "no other spare in a scan chain" + (f": {others[:8]}" if others else ""))

    # each flop's chain: the scan enable from scan_en, its Q on to the next element alone
    stray_enables = [name for name in flops if source(pins_of.get((name, "SCE"))) != ("port", "scan_en")]
    check(not stray_enables, "every spare flop's scan enable comes from scan_en"
          + (f"; not: {stray_enables[:8]}" if stray_enables else ""))
    unlinked = [name for name in flops if not chain_end(ends(pins_of.get((name, "Q"))))
                or source(pins_of.get((name, "SCD"))) in (None, ("port", "scan_en"))]
    check(not unlinked, "every spare flop takes its scan data from the chain and drives only the next element"
          + (f"; not: {unlinked[:8]}" if unlinked else ""))

    # the flops' clock: one gate on eq_clk, open in memory test and scan test alone
    gate = components.get(CLOCK_GATE)
    if gate is None:
        check(False, f"no {CLOCK_GATE}")
    else:
        check(gate["master"].startswith("sg13g2_slgcp")
              and source(pins_of.get((CLOCK_GATE, "GATE"))) == ("port", "bist_en")
              and source(pins_of.get((CLOCK_GATE, "SCE"))) == ("port", "test_mode")
              and source(pins_of.get((CLOCK_GATE, "CLK"))) == ("port", "eq_clk"),
              f"{CLOCK_GATE} ({gate['master']}) on eq_clk, its enable from bist_en and its test enable from test_mode")
    unclocked = [name for name in flops if source(pins_of.get((name, "CLK"))) != (CLOCK_GATE, "GCLK")]
    check(not unclocked, f"every spare flop clocked from {CLOCK_GATE}" + (f"; not: {unclocked[:8]}" if unclocked else ""))

    # cells that a change has wired: an input off its tie cell or an output with loads, beside the
    # flops' chain and clock
    used = set()
    if args.used:
        for name in names:
            master = components[name]["master"]
            if master in TIES:
                continue
            for pin, facts in lef[master]["pins"].items():
                net = pins_of.get((name, pin))
                if facts["use"] != "SIGNAL" or net is None or (name in flops and pin in FLOP_SCAN_PINS):
                    continue
                if name in flops and pin == "Q":
                    if not chain_end(ends(net)):
                        used.add(name)
                    continue
                tied = [owner for owner, _ in nets[net] if components.get(owner, {}).get("master") in TIES]
                if (facts["direction"] == "INPUT" and not tied) or (facts["direction"] == "OUTPUT" and len(nets[net]) > 1):
                    used.add(name)
        partial = sorted({NAME.match(name).group(1, 2) for name in used}, key=lambda key: (int(key[0]), int(key[1])))
        print(f"in use: {len(used)} cells of {len(partial)} clusters: "
              + ", ".join(f"spare_{column}_{row} ({sum(1 for name in used if name.startswith(f'spare_{column}_{row}_'))})"
                          for column, row in partial))
        for name in sorted(used, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]):
            print(f"  {name} ({components[name]['master']})")

    # inputs tied, outputs open, for every cell not in use
    untied = []
    driven = []
    tie_loads = {}
    for name in (name for name in names if name not in used):
        master = components[name]["master"]
        for pin, facts in lef[master]["pins"].items():
            if facts["use"] != "SIGNAL" or (name in flops and pin in FLOP_SCAN_PINS + ("Q",)):
                continue
            net = pins_of.get((name, pin))
            if facts["direction"] == "INPUT":
                drivers = [owner for owner, _ in nets.get(net, []) if components.get(owner, {}).get("master") in TIES]
                if len(drivers) != 1 or (name in flops and components[drivers[0]]["master"] != FLOP_HELD.get(pin)):
                    untied.append(f"{name}/{pin}")
            elif facts["direction"] == "OUTPUT" and master in TIES:
                tie_loads[name] = len([member for member in nets.get(net, []) if member != (name, pin)])
            elif facts["direction"] == "OUTPUT" and net is not None and len(nets[net]) > 1:
                driven.append(f"{name}/{pin}")
    check(not untied, "every spare input is held by a tie cell, the flops' D low and RESET_B high, beside the chain and clock"
          + (f"; not: {untied[:8]}" if untied else ""))
    check(not driven, "every spare output is open, beside the flops' Q in the chain" + (f"; connected: {driven[:8]}" if driven else ""))
    crowded = {name: count for name, count in tie_loads.items() if count > TIE_FANOUT or (count == 0 and not args.used)}
    check(bool(tie_loads) and not crowded,
          f"each spare tie cell drives {0 if args.used else 1} to {TIE_FANOUT} pins, {max(tie_loads.values(), default=0)} at most"
          + (f"; not: {dict(list(crowded.items())[:8])}" if crowded else ""))

    # every point of the cell rows within reach of a cluster, points inside macros left out
    blocks = []
    for name, component in components.items():
        master = lef.get(component["master"])
        if master is None:
            sys.exit(f"check_spares: no LEF for {component['master']}")
        if master["class"] == "BLOCK" and component["x"] is not None:
            x, y = component["x"] / units, component["y"] / units
            width, height = master["size"]
            if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            blocks.append((x, y, x + width, y + height))
    heights = sorted({row[1] for row in rows})
    row_height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0) / units
    complete = {key for key in clusters if not any(name in used for name in spares[key].values())}
    places = [(x, y) for key, (x, y, _, _) in clusters.items() if key in complete]
    worst = (0.0, None)
    samples = 0
    for x0, y0, orient, count, _, step, _ in rows:
        left, right = x0 / units, (x0 + count * step) / units
        for y in (y0 / units, y0 / units + row_height):
            for index in range(int((right - left) / args.step) + 2):
                x = min(left + index * args.step, right)
                if any(box[0] < x < box[2] and box[1] < y < box[3] for box in blocks):
                    continue
                samples += 1
                distance = min((abs(x - px) + abs(y - py) for px, py in places), default=float("inf"))
                if distance > worst[0]:
                    worst = (distance, (x, y))
    where = f", worst at {worst[1][0]:.1f} {worst[1][1]:.1f} um" if worst[1] else ""
    if args.used:
        check(samples > 0 and bool(places), f"{samples} row points within {worst[0]:.1f} um of one of the {len(complete)} "
              f"complete clusters{where}")
    else:
        check(samples > 0 and places and worst[0] <= args.reach,
              f"{samples} row points within {worst[0]:.1f} um of a cluster (limit {args.reach:g} um){where}")

    print(f"spares: {len(spares)} clusters, {len(names)} cells; {'FAIL' if faults else 'pass'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
