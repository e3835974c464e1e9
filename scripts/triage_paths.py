#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def register(name):
    # bit index and cell suffix dropped, lane indexes folded
    name = name.split("$")[0]
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"\[\d+\]", "[*]", name)
    if "." not in name:
        return "(ports)", name
    unit, _, base = name.rpartition(".")
    return unit, base


def read_paths(path):
    paths = []
    entry = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*Startpoint: (\S+)", line)
        if match:
            entry = {"start": match.group(1)}
            continue
        match = re.match(r"\s*Endpoint: (\S+)", line)
        if match:
            entry["end"] = match.group(1)
            continue
        match = re.match(r"\s*Path Group: (\S+)", line)
        if match:
            entry["group"] = match.group(1)
            continue
        match = re.match(r"\s*(-?[0-9.]+)\s+slack \((VIOLATED|MET)\)", line)
        if match and "end" in entry:
            entry["slack"] = float(match.group(1))
            paths.append(entry)
            entry = {}
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report_checks output, one path for each endpoint")
    parser.add_argument("--top", type=int, default=25, help="rows of each table")
    parser.add_argument("--all", action="store_true", help="met paths too")
    args = parser.parse_args()

    paths = read_paths(args.report)
    if not paths:
        sys.exit(f"triage_paths: no path in {args.report}")
    failing = [p for p in paths if p["slack"] < 0 or args.all]
    print(f"{len(paths)} endpoints read, {len([p for p in paths if p['slack'] < 0])} failing, "
          f"worst {min(p['slack'] for p in paths):.3f} ns, "
          f"total {sum(min(p['slack'], 0) for p in paths):.2f} ns")

    units = defaultdict(list)
    stages = defaultdict(list)
    for entry in failing:
        end_unit, end_base = register(entry["end"])
        start_unit, start_base = register(entry["start"])
        top = end_unit.split(".")[0]
        units[top].append(entry["slack"])
        stage = f"{start_unit}.{start_base} -> {end_unit}.{end_base}" if start_unit != end_unit \
            else f"{end_unit}: {start_base} -> {end_base}"
        stages[(entry.get("group", ""), stage)].append(entry["slack"])

    print("\nby unit (endpoint)")
    print(f"{'unit':<28}{'endpoints':>10}{'worst ns':>10}{'total ns':>11}")
    for unit, slacks in sorted(units.items(), key=lambda item: min(item[1]))[:args.top]:
        print(f"{unit:<28}{len(slacks):>10}{min(slacks):>10.3f}{sum(slacks):>11.2f}")

    print("\nby pipeline stage")
    print(f"{'group':<10}{'endpoints':>10}{'worst ns':>10}  stage")
    for (group, stage), slacks in sorted(stages.items(), key=lambda item: min(item[1]))[:args.top]:
        print(f"{group:<10}{len(slacks):>10}{min(slacks):>10.3f}  {stage}")


if __name__ == "__main__":
    main()
