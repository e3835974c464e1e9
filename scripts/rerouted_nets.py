#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys


def read_routes(path):
    """a digest of each signal net's connections and of its wiring, by name"""
    routes = {}
    section = False
    name = None
    head = []
    wiring = []

    def close():
        if name is not None:
            routes[name] = (" ".join(head).replace("\\", ""), hashlib.sha1(" ".join(wiring).encode()).hexdigest(), len(wiring))

    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "NETS" and len(words) > 1:
                    section = True
                continue
            if words[:2] == ["END", "NETS"]:
                close()
                break
            if words[0] == "-":
                close()
                name = words[1].replace("\\", "")
                head = []
                wiring = []
                routed = False
            text = line.strip()
            if not routed and "+" in text:
                routed = True
                before, after = text.split("+", 1)
                head.append(before)
                wiring.append("+" + after)
            elif routed:
                wiring.append(text)
            else:
                head.append(text)
    if not section or not routes:
        raise ValueError(f"{path}: no NETS section")
    return routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF of the start layout")
    parser.add_argument("--after", required=True, help="DEF of the changed layout")
    parser.add_argument("--map", required=True, help="the change's wiring map")
    args = parser.parse_args()
    try:
        before = read_routes(args.before)
        after = read_routes(args.after)
    except (OSError, ValueError) as error:
        print(f"FAIL rerouted nets: {error}")
        sys.exit(1)

    # nets by name, or by the pin they were on before the change (=INSTANCE/PIN)
    mapped = set()
    for line in open(args.map):
        words = line.split()
        if len(words) != 3 or words[0].startswith("#"):
            continue
        if words[2].startswith("="):
            instance, pin = words[2][1:].split("/")
            owners = [name for name, (head, _, _) in before.items() if f"( {instance} {pin} )" in head]
            if len(owners) != 1:
                print(f"FAIL rerouted nets: {words[2]} is on {len(owners)} nets of {args.before}")
                sys.exit(1)
            mapped.add(owners[0])
        else:
            mapped.add(words[2])
    added = sorted(after.keys() - before.keys())
    removed = sorted(before.keys() - after.keys())
    changed = sorted(name for name in before.keys() & after.keys() if before[name] != after[name])
    pins = [name for name in changed if before[name][0] != after[name][0]]
    wires = [name for name in changed if before[name][0] == after[name][0]]
    print(f"nets: {len(before)} before, {len(after)} after; {len(added)} made, {len(removed)} removed, "
          f"{len(pins)} with other pins, {len(wires)} with the same pins and other wiring")
    for name in added:
        print(f"made          {name}{'' if name in mapped else '  (not in the map)'}")
    for name in pins:
        print(f"pins changed  {name}")
    for name in wires:
        print(f"rerouted      {name}{'  (in the map)' if name in mapped else '  (neighbour of a new wire)'}")
    ties = re.compile(r"spare_\d+_\d+_(low|high)$")
    for name in removed:
        print(f"removed       {name}" + ("  (tie net left without a load)" if ties.match(name) else ""))
    strays = [name for name in pins + added if name not in mapped and not ties.match(name)]
    removed = [name for name in removed if not ties.match(name)]
    if removed or strays:
        print(f"FAIL {len(removed)} nets removed, {len(strays)} nets with other pins that the map does not name, "
              f"such as {' '.join((removed + strays)[:5])}")
        sys.exit(1)
    print(f"PASS rerouted nets: {len(added) + len(changed)} nets differ, every change of pins in the map")


if __name__ == "__main__":
    main()
