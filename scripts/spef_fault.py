"""Writes a faulty copy of a SPEF file, for showing that the views' name check fails on it:
--drop deletes the first net of the file (a net with parasitics, so one with a load), --add copies
the first net under a name that the layout does not have."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--drop", action="store_true", help="delete the first *D_NET block")
    fault.add_argument("--add", metavar="NAME", help="append a copy of the first *D_NET block named NAME")
    args = parser.parse_args()

    with open(args.spef) as source:
        lines = source.readlines()
    start = next((index for index, line in enumerate(lines) if line.startswith("*D_NET ")), None)
    if start is None:
        sys.exit(f"spef fault: no *D_NET in {args.spef}")
    end = next((index for index in range(start, len(lines)) if lines[index].startswith("*END")), None)
    if end is None:
        sys.exit(f"spef fault: the first net of {args.spef} has no *END")
    block = lines[start:end + 1]
    name = block[0].split()[1]
    if args.drop:
        lines[start:end + 1] = []
        print(f"spef fault: {args.out} lacks the net {name} ({end + 1 - start} lines)")
    else:
        fields = block[0].split()
        fields[1] = args.add
        # the copy keeps the parasitics and connections, only the net's name is new
        lines.extend(["\n", " ".join(fields) + "\n"] + block[1:])
        print(f"spef fault: {args.out} holds a copy of {name} named {args.add}")
    with open(args.out, "w") as copy:
        copy.writelines(lines)


if __name__ == "__main__":
    main()
