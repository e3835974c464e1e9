#!/usr/bin/env python3

import argparse
import re
import statistics
import sys
from pathlib import Path

from slack_classes import CLASSES


def fail(message):
    sys.exit(f"estimate against sign-off: {message}")


def read_lines(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path.read_text().splitlines()


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def path_class(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


# every end's worst slack of one side from the flow's estimate: side, slack, end pin, start
def read_estimate(path, side):
    slacks = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[0] not in ("max", "min"):
            fail(f"{path}:{number}: unparsed line")
        try:
            slack = float(fields[1])
        except ValueError:
            fail(f"{path}:{number}: unparsed slack")
        if fields[0] == side:
            slacks[fields[2]] = (slack, fields[3])
    return slacks


# sign-off's slack list of one mode and corner, with the clock of every register's clock pin
def read_signoff(path, side, check):
    slacks = {}
    clocks = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] == "sink":
            if len(fields) != 4:
                fail(f"{path}:{number}: unparsed sink line")
            clocks[instance(fields[2])] = fields[1]
        elif fields[0] == "slack":
            if len(fields) != 7:
                fail(f"{path}:{number}: unparsed slack line")
            # output ports carry their check in the fourth field
            if fields[1] == side and check in (fields[2], fields[2] == "output" and fields[3]):
                try:
                    slack = float(fields[4])
                except ValueError:
                    fail(f"{path}:{number}: unparsed slack")
                if fields[5] not in slacks or slack < slacks[fields[5]][0]:
                    slacks[fields[5]] = (slack, fields[6])
    if not slacks:
        fail(f"{path} has no {side} {check} slack")
    if not clocks:
        fail(f"{path} has no register clock")
    return slacks, clocks


def summary(differences):
    if not differences:
        return "none"
    return (f"{len(differences)} ends, {min(differences):+.3f} to {max(differences):+.3f} ns, "
            f"median {statistics.median(differences):+.3f}")


def main():
    parser = argparse.ArgumentParser(description="the flow's estimate of every end against sign-off's slack")
    parser.add_argument("--estimate", required=True, help="end list of make estimates at one corner")
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--side", choices=["max", "min"], default="min")
    parser.add_argument("--worst", type=int, default=200)
    parser.add_argument("--crossing-limit", type=float, default=0.1,
                        help="largest estimate error allowed at a clock crossing, ns")
    parser.add_argument("--no-crossings", action="store_true",
                        help="only the worst ends, for a mode that does not time the crossings")
    parser.add_argument("--optimism-limit", type=float,
                        help="largest amount by which the estimate may read a worst end better than sign-off, ns")
    parser.add_argument("--table", help="file for the worst ends one by one, with their class")
    args = parser.parse_args()

    check = "setup" if args.side == "max" else "hold"
    estimate = read_estimate(args.estimate, args.side)
    signoff, clocks = read_signoff(args.signoff, args.side, check)

    # ends of both, by sign-off's slack
    ends = sorted((slack, pin, start) for pin, (slack, start) in signoff.items() if pin in estimate)
    if len(ends) < args.worst:
        fail(f"only {len(ends)} ends in both lists")
    worst = [estimate[pin][0] - slack for slack, pin, _ in ends[:args.worst]]
    print(f"{check}, {args.worst} worst ends of sign-off, estimate less sign-off: {summary(worst)}")
    print(f"{check}, most optimistic estimate among them: {max(worst):+.3f} ns")

    rows = []
    for rank, (slack, pin, start) in enumerate(ends[:args.worst], 1):
        rows.append((rank, pin, start, path_class(start, pin), estimate[pin][0], slack, estimate[pin][0] - slack))
    if args.table:
        with open(args.table, "w") as table:
            table.write("rank\tend\tstart\tclass\testimate\tsignoff\tdifference\n")
            for rank, pin, start, name, guess, slack, difference in rows:
                table.write(f"{rank}\t{pin}\t{start}\t{name}\t{guess:.4f}\t{slack:.4f}\t{difference:+.4f}\n")
    for name in dict.fromkeys(row[3] for row in rows):
        members = [row[6] for row in rows if row[3] == name]
        print(f"{check}, {name}: {summary(members)}")
    rank, pin, start, name, guess, slack, difference = max(rows, key=lambda row: row[6])
    print(f"{check}, most optimistic end: {pin} <- {start} ({name}), estimate {guess:+.3f}, "
          f"sign-off {slack:+.3f}, difference {difference:+.3f} ns")

    if args.optimism_limit is not None:
        optimistic = [row for row in rows if row[6] > args.optimism_limit]
        for rank, pin, start, name, guess, slack, difference in optimistic[:10]:
            print(f"optimistic by more than {args.optimism_limit} ns: {pin} ({name}) estimate less sign-off {difference:+.3f}")
        if optimistic:
            by_class = {}
            for row in optimistic:
                by_class[row[3]] = by_class.get(row[3], 0) + 1
            names = ", ".join(f"{count} {name}" for name, count in by_class.items())
            fail(f"{len(optimistic)} of the {args.worst} worst {check} ends read more than "
                 f"{args.optimism_limit} ns better than sign-off ({names})")
        print(f"{check}: no worst end reads more than {args.optimism_limit} ns better than sign-off")

    if args.no_crossings:
        return

    # register to register paths whose two clocks differ
    crossings = []
    for slack, pin, start in ends:
        launch = clocks.get(instance(start))
        capture = clocks.get(instance(pin))
        if launch and capture and launch != capture:
            crossings.append((launch, capture, estimate[pin][0] - slack, slack, pin))
    if not crossings:
        fail("no clock crossing among the ends")
    for launch, capture in sorted({(c[0], c[1]) for c in crossings}):
        differences = [c[2] for c in crossings if c[0] == launch and c[1] == capture]
        lowest = min(c[3] for c in crossings if c[0] == launch and c[1] == capture)
        print(f"{check}, crossings {launch} to {capture}: {summary(differences)}; sign-off's worst {lowest:+.3f} ns")
    outside = [c for c in crossings if abs(c[2]) > args.crossing_limit]
    for launch, capture, difference, slack, pin in outside[:10]:
        print(f"outside {args.crossing_limit} ns: {pin} ({launch} to {capture}) estimate less sign-off {difference:+.3f}")
    if outside:
        fail(f"{len(outside)} crossing ends read more than {args.crossing_limit} ns from sign-off")
    print(f"{check}: every crossing end within {args.crossing_limit} ns of sign-off")


if __name__ == "__main__":
    main()
