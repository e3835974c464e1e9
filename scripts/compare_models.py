#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def block(text, start):
    """the text up to the brace that closes the one before start"""
    depth = 1
    index = start
    while depth:
        if index >= len(text):
            raise ValueError("unbalanced braces")
        depth += (text[index] == "{") - (text[index] == "}")
        index += 1
    return text[start:index]


def read_arcs(path):
    """the first entry of each arc's table, by pin, related pin, timing type and table"""
    text = open(path).read()
    arcs = {}
    for pin in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        body = block(text, pin.end())
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            group = block(body, timing.end())
            related = re.search(r'related_pin\s*:\s*"?([^";]+)"?', group)
            kind = re.search(r'timing_type\s*:\s*"?([^";]+)"?', group)
            for table in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                values = re.search(table + r'\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*"([^"]+)"', group, re.S)
                if values:
                    key = (pin.group(1), related.group(1) if related else "", kind.group(1) if kind else "combinational", table)
                    arcs[key] = float(values.group(1).split(",")[0])
    if not arcs:
        raise ValueError(f"{path}: no timing arc")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="Liberty model under test")
    parser.add_argument("--reference", required=True, help="Liberty model of the earlier layout")
    parser.add_argument("--tolerance", type=float, default=0.001, help="changes up to this are not listed, ns")
    args = parser.parse_args()
    try:
        model = read_arcs(args.model)
        reference = read_arcs(args.reference)
    except (OSError, ValueError) as error:
        print(f"FAIL models: {error}")
        sys.exit(1)

    for problem, keys in (("only in the reference", reference.keys() - model.keys()), ("only in the model", model.keys() - reference.keys())):
        for key in sorted(keys)[:5]:
            print(f"arc {problem}: {' '.join(key)}")
    groups = defaultdict(list)
    for key in reference.keys() & model.keys():
        change = model[key] - reference[key]
        if abs(change) > args.tolerance:
            bus = re.sub(r"\[\d+\]$", "", key[0])
            groups[(bus, key[2])].append(change)
    for (bus, kind), changes in sorted(groups.items()):
        print(f"{bus:12} {kind:22} {len(changes):4} arcs  {min(changes):+.3f} to {max(changes):+.3f} ns")
    changed = sum(len(changes) for changes in groups.values())
    print(f"models: {len(model)} arcs against {len(reference)}, {changed} changed by more than {args.tolerance} ns")


if __name__ == "__main__":
    main()
