#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def read_pins(path):
    """each pin's shapes and its antenna figures, by name"""
    pins = {}
    name = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and name is None:
            if len(words) != 2:
                raise ValueError(f"{path}:{number}: cannot read {line.strip()!r}")
            name = words[1]
            pins[name] = {"shapes": [], "antenna": {}}
        elif name is not None and words == ["END", name]:
            name = None
        elif name is not None and words[0].startswith("ANTENNA"):
            key = " ".join(word for word in words[:-1] if not re.fullmatch(r"[\d.]+", word))
            values = [word for word in words if re.fullmatch(r"[\d.]+", word)]
            pins[name]["antenna"][key] = values[0] if values else ""
        elif name is not None:
            pins[name]["shapes"].append(" ".join(words))
    if name is not None:
        raise ValueError(f"{path}: pin {name} has no END")
    if not pins:
        raise ValueError(f"{path}: no pin")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="abstract under test")
    parser.add_argument("--reference", required=True, help="abstract whose pin shapes it must keep")
    args = parser.parse_args()
    try:
        pins = read_pins(args.lef)
        reference = read_pins(args.reference)
    except (OSError, ValueError) as error:
        print(f"FAIL lef pins: {error}")
        sys.exit(1)

    failed = False
    for problem, names in (("missing", reference.keys() - pins.keys()), ("added", pins.keys() - reference.keys())):
        if names:
            print(f"FAIL {len(names)} pins {problem}, such as {' '.join(sorted(names)[:5])}")
            failed = True
    changed = [name for name in sorted(reference.keys() & pins.keys()) if pins[name]["shapes"] != reference[name]["shapes"]]
    for name in changed[:5]:
        print(f"pin {name}: {reference[name]['shapes']} -> {pins[name]['shapes']}")
    if changed:
        print(f"FAIL {len(changed)} pins with other shapes, direction or use")
        failed = True

    antenna = 0
    for name in sorted(reference.keys() & pins.keys()):
        before = reference[name]["antenna"]
        after = pins[name]["antenna"]
        for key in sorted(before.keys() | after.keys()):
            if before.get(key) != after.get(key):
                antenna += 1
                print(f"antenna {name} {key}: {before.get(key, 'none')} -> {after.get(key, 'none')}")
    print(f"{'FAIL' if failed else 'PASS'} lef pins: {len(pins)} pins of {args.lef} against {args.reference}, "
          f"{len(changed)} with other shapes, {antenna} antenna figures changed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
