#!/usr/bin/env python3
"""Clock tree by level from the tables of flow/report_clock_tree.tcl, with power per level."""
import argparse
import collections
import csv
import math
import sys


def read_table(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        for key in ("name", "driver", "gate", "instance"):
            if row.get(key):
                row[key] = row[key].replace("\\", "")
    return rows


def number(text):
    return float(text) if text not in ("", None) else None


def read_power(path):
    power = {}
    for row in read_table(path):
        power[row["instance"]] = (float(row["internal_w"]), float(row["switching_w"]), row["cell"])
    return power


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True)
    parser.add_argument("--gates", required=True)
    parser.add_argument("--power", help="per-instance power of a sign-off run (power/instances.tsv)")
    parser.add_argument("--far", type=float, default=50.0, help="distance of a gate from its sinks' centroid, um")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    tree = read_table(args.tree)
    gates = read_table(args.gates)
    power = read_power(args.power) if args.power else None
    if not tree or not any(row["kind"] == "sink" for row in tree):
        sys.exit("clock tree: no sinks in %s" % args.tree)

    lines = []
    missing = []
    totals = collections.Counter()
    for clock in dict.fromkeys(row["clock"] for row in tree):
        rows = [row for row in tree if row["clock"] == clock]
        levels = collections.defaultdict(collections.Counter)
        cells = collections.defaultdict(collections.Counter)
        for row in rows:
            level = int(row["level"])
            side = "below" if int(row["gates"]) else "above"
            if row["kind"] == "sink":
                levels[level]["sinks"] += 1
                clock_share = number(row.get("clock_internal_w"))
                if clock_share is not None:
                    levels[level]["sink_clock_w"] += clock_share
                    levels[level]["sink_clock_known"] += 1
                if power is not None:
                    instance = row["name"].rsplit("/", 1)[0]
                    if instance not in power:
                        missing.append(instance)
                        continue
                    levels[level]["sink_internal_w"] += power[instance][0]
                continue
            if row["kind"] == "port":
                levels[level]["wire_ff"] += number(row["wire_ff"]) or 0.0
                continue
            levels[level][row["kind"] + "_" + side] += 1
            cells[level][row["cell"]] += 1
            wire = number(row["wire_ff"])
            if wire is None:
                sys.exit("clock tree: no wire capacitance for the net of %s" % row["name"])
            levels[level]["wire_ff"] += wire
            if power is not None:
                if row["name"] not in power:
                    missing.append(row["name"])
                    continue
                internal, switching = power[row["name"]][:2]
            else:
                internal, switching = number(row["internal_w"]), number(row["switching_w"])
                if internal is None or switching is None:
                    missing.append(row["name"])
                    continue
            levels[level]["power_" + side] += internal + switching
            levels[level]["internal_" + side] += internal
            levels[level]["switching_" + side] += switching

        lines.append("clock %s" % clock)
        lines.append("level\tbuffers above\tbuffers below\tgates\tsinks\twire pF\tpower above mW\tpower below mW\tsink internal mW\tsink clock mW\tcells")
        for level in sorted(levels):
            count = levels[level]
            cell_text = ", ".join("%s %d" % (cell.replace("sg13g2_", ""), n) for cell, n in sorted(cells[level].items()))
            lines.append("%d\t%d\t%d\t%d\t%d\t%.3f\t%.3f\t%.3f\t%s\t%s\t%s" % (
                level, count["buffer_above"], count["buffer_below"], count["gate_above"] + count["gate_below"],
                count["sinks"], count["wire_ff"] / 1000.0, count["power_above"] * 1e3, count["power_below"] * 1e3,
                "%.3f" % (count["sink_internal_w"] * 1e3) if power is not None else "-",
                "%.3f" % (count["sink_clock_w"] * 1e3) if count["sink_clock_known"] == count["sinks"] else "-", cell_text))
            for key, value in count.items():
                totals[(clock, key)] += value
                totals[("all", key)] += value
        buffers = totals[(clock, "buffer_above")] + totals[(clock, "buffer_below")]
        lines.append("total %s: %d buffers (%d above the gates, %d below), %d gates, %d sinks, wire %.3f pF, "
                     "power %.3f mW above the gates and %.3f mW below (internal %.3f, switching %.3f), sinks' clock pins %s mW" % (
                         clock, buffers, totals[(clock, "buffer_above")], totals[(clock, "buffer_below")],
                         totals[(clock, "gate_above")] + totals[(clock, "gate_below")], totals[(clock, "sinks")],
                         totals[(clock, "wire_ff")] / 1000.0, totals[(clock, "power_above")] * 1e3,
                         totals[(clock, "power_below")] * 1e3,
                         (totals[(clock, "internal_above")] + totals[(clock, "internal_below")]) * 1e3,
                         (totals[(clock, "switching_above")] + totals[(clock, "switching_below")]) * 1e3,
                         "%.3f" % (totals[(clock, "sink_clock_w")] * 1e3)
                         if totals[(clock, "sink_clock_known")] == totals[(clock, "sinks")] else "not measured"))
        lines.append("")

    if missing:
        sys.exit("clock tree: no power for %d tree cells or sinks, such as %s" % (len(missing), missing[0]))

    # a leaf is a buffer or gate that drives sinks, counted by every load on its net
    fanout_of = {(row["clock"], row["name"]): int(row["fanout"]) for row in tree if row["kind"] != "sink"}
    leaf_names = {(row["clock"], row["driver"]) for row in tree if row["kind"] == "sink"}
    leaves = collections.Counter(fanout_of[name] for name in leaf_names)
    lines.append("leaf fanout (buffers and gates that drive sinks, by loads on their net)")
    lines.append("\t".join("%d: %d" % (fanout, leaves[fanout]) for fanout in sorted(leaves)))
    lines.append("leaves: %d, over 8 loads: %d" % (sum(leaves.values()), sum(n for f, n in leaves.items() if f > 8)))
    lines.append("")

    distances = []
    for gate in gates:
        dx = float(gate["centroid_x_um"]) - float(gate["x_um"])
        dy = float(gate["centroid_y_um"]) - float(gate["y_um"])
        distances.append((math.hypot(dx, dy), gate["gate"], int(gate["sinks"])))
    distances.sort(reverse=True)
    far = [entry for entry in distances if entry[0] > args.far]
    lines.append("gates: %d, %d over %.0f um from their sinks' centroid, the farthest %.0f um (%s, %d sinks), median %.0f um" % (
        len(distances), len(far), args.far, distances[0][0], distances[0][1], distances[0][2],
        distances[len(distances) // 2][0]))
    lines.append("")

    text = "\n".join(lines)
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text)


if __name__ == "__main__":
    main()
