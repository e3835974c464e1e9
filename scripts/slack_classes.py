#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

LANE = r"u_tap_array\.gen_{side}\[{index}\]\.u_lane\."
# path classes at risk at 150 MHz, by start and end
CLASSES = [
    ("SRAM read into its pin register", r"^u_(sample_buffer|context_store)\.u_ram\[\d\]\.u_macro/[AB]_DOUT\[", r""),
    ("context chain shift select",
     r"^u_context_store\.(step\[|shift_step\$|shift_range\[|gen_reset_word\[\d+\]\.gen_select\.selected\$)", r""),
    ("FF lane output into the derotator", "^" + LANE.format(side="ff", index=r"\d"), r"^u_derotator\."),
    ("reset release (recovery)", r"^(eq_rst_n|hresetn)$", r"/RESET_B$"),
    ("decision loop", r"^(u_slicer\.q_(re|im)\[|" + LANE.format(side="fb", index="0") + r"(product|stage_(sum|carry)|gen_tap\[1\]\.partial_register))",
     r"^(u_slicer\.z_(re|im)\[|" + LANE.format(side="fb", index="0") + r"(product|stage_(sum|carry)))"),
    ("FF error", r"^(u_error_unit\.eps_ff_(re|im)\[|" + LANE.format(side="ff", index=r"\d") + r"eps_lane\[)",
     "^" + LANE.format(side="ff", index=r"\d") + r"(update_|eps_lane\[)"),
    ("hold net", r"^u_turn_control\.hold\$", r""),
    ("FB error", r"^(u_error_unit\.eps_fb_(re|im)\[|" + LANE.format(side="fb", index=r"\d") + r"eps_lane\[)",
     "^" + LANE.format(side="fb", index=r"\d") + r"(update_|eps_lane\[)"),
    ("sample broadcast", r"^(u_sample_buffer\.gen_chan\[\d\]\.b_pin_word\[|" + LANE.format(side="ff", index=r"\d") + r"x_lane\[)",
     "^" + LANE.format(side="ff", index=r"\d") + r"x_lane\["),
]


def register(pin):
    """a register family: cell suffix, pin and bit indexes dropped"""
    name = pin.split("/")[0] if "/" in pin and "u_macro" not in pin else pin
    name = name.split("$")[0]
    return re.sub(r"\[\d+\]", "[*]", name)


def read_ends(path, side):
    ends = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("\t")
        if len(words) != 4:
            sys.exit(f"slack_classes: {path}:{number}: not 'side slack end start'")
        if words[0] == side:
            ends.append((float(words[1]), words[2], words[3]))
    if not ends:
        sys.exit(f"slack_classes: no {side} end in {path}")
    return ends


# sign-off's slack list of one mode and corner: every end's worst check of the side, output ports included
def read_signoff(path, side):
    worst = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("\t")
        if words[0] != "slack":
            continue
        if len(words) != 7:
            sys.exit(f"slack_classes: {path}:{number}: unparsed slack line")
        if words[1] == side:
            slack = float(words[4])
            if words[5] not in worst or slack < worst[words[5]][0]:
                worst[words[5]] = (slack, words[5], words[6])
    if not worst:
        sys.exit(f"slack_classes: no {side} end in {path}")
    return list(worst.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ends", help="every end's worst path, as make estimates lists them")
    parser.add_argument("--signoff", action="store_true", help="the list is sign-off's sta.tsv of one mode and corner")
    parser.add_argument("--side", default="max", choices=("max", "min"))
    parser.add_argument("--below", type=float, default=0.604, help="other groups are listed below this slack, ns")
    parser.add_argument("--pairs", help="file for the start and end of each class's and group's worst path")
    args = parser.parse_args()

    ends = read_signoff(args.ends, args.side) if args.signoff else read_ends(args.ends, args.side)
    classes = {name: [] for name, _, _ in CLASSES}
    others = defaultdict(list)
    for slack, end, start in ends:
        for name, start_pattern, end_pattern in CLASSES:
            if re.search(start_pattern, start) and re.search(end_pattern, end):
                classes[name].append((slack, end, start))
                break
        else:
            if slack < args.below:
                others[(register(start), register(end))].append((slack, end, start))

    worst = [min(members) for members in list(classes.values()) + list(others.values()) if members]
    if args.pairs:
        Path(args.pairs).write_text("".join(f"{start}\t{end}\n" for _, end, start in worst))

    print(f"{len(ends)} {args.side} ends, worst {min(ends)[0]:+.3f} ns, {sum(slack < 0 for slack, _, _ in ends)} failing")
    print(f"{'class':<36} {'ends':>6} {'failing':>8} {'worst':>8}  worst end <- start")
    for name, members in classes.items():
        if not members:
            print(f"{name:<36} {0:>6} {'':>8} {'':>8}  no end")
            continue
        slack, end, start = min(members)
        failing = sum(value < 0 for value, _, _ in members)
        print(f"{name:<36} {len(members):>6} {failing:>8} {slack:>+8.3f}  {end} <- {start}")
    print(f"other groups below {args.below:+.3f} ns, start -> end")
    for (start, end), members in sorted(others.items(), key=lambda item: min(item[1])[0]):
        slack, worst_end, worst_start = min(members)
        failing = sum(value < 0 for value, _, _ in members)
        print(f"  {start} -> {end}: {len(members)} ends, {failing} failing, worst {slack:+.3f} ({worst_end} <- {worst_start})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
