import argparse
import os

from channel import full_scale, workload_channel
from mutare_model import (
    GRID, MOD_16, MOD_32, MOD_64, MOD_128, MOD_256, MODE_AUTO, MODE_CMA, MODE_DD,
    Equalizer, cma_radius, config_from_registers,
)

STEP_ADDRESS = 0x004
THRESH_ADDRESS = 0x008
END_ADDRESS = 0xFFFF

MU_FF_CMA = 5
MU_FF_DD = 6
MU_FB = 10
KP = 4
KI = 13
DD_THRESHOLD = 350
LOCK_THRESHOLD = 80

MODULATION_NAMES = {MOD_16: "16-QAM", MOD_32: "32-QAM", MOD_64: "64-QAM", MOD_128: "128-QAM", MOD_256: "256-QAM"}
MODE_NAMES = {MODE_AUTO: "automatic", MODE_CMA: "CMA", MODE_DD: "DD"}

STRESS_STEP = 0
SPIN = dict(echoes=[], phase=0.0, frequency=0.01, snr_db=30.0)

# per channel: (modulation, mode, profile, seed, symbols[, radius]), None when disabled;
# profile is a workload channel, an explicit channel, or None for full-scale random samples
CASES = [
    ("workload", [
        (MOD_256, MODE_AUTO, 0, 101, 2500),
        (MOD_256, MODE_AUTO, 1, 102, 2500),
        (MOD_256, MODE_AUTO, 2, 103, 2500),
        (MOD_256, MODE_AUTO, 3, 104, 2500),
    ]),
    ("mod16", [
        (MOD_16, MODE_AUTO, 0, 211, 600),
        (MOD_16, MODE_AUTO, 1, 212, 600),
        (MOD_16, MODE_AUTO, 2, 213, 600),
        (MOD_16, MODE_AUTO, 3, 214, 600),
    ]),
    ("mod32", [
        (MOD_32, MODE_AUTO, 0, 221, 600),
        (MOD_32, MODE_AUTO, 1, 222, 600),
        (MOD_32, MODE_AUTO, 2, 223, 600),
        (MOD_32, MODE_AUTO, 3, 224, 600),
    ]),
    ("mod64", [
        (MOD_64, MODE_AUTO, 0, 231, 600),
        (MOD_64, MODE_AUTO, 1, 232, 600),
        (MOD_64, MODE_AUTO, 2, 233, 600),
        (MOD_64, MODE_AUTO, 3, 234, 600),
    ]),
    ("mod128", [
        (MOD_128, MODE_AUTO, 0, 241, 600),
        (MOD_128, MODE_AUTO, 1, 242, 600),
        (MOD_128, MODE_AUTO, 2, 243, 600),
        (MOD_128, MODE_AUTO, 3, 244, 600),
    ]),
    ("dd_forced", [
        (MOD_256, MODE_DD, 0, 301, 400),
        (MOD_64, MODE_DD, 1, 302, 400),
        (MOD_16, MODE_DD, 2, 303, 400),
        (MOD_128, MODE_DD, 3, 304, 400),
    ]),
    ("cma_forced", [
        (MOD_256, MODE_CMA, 0, 401, 400),
        (MOD_32, MODE_CMA, 1, 402, 400),
        (MOD_64, MODE_CMA, 2, 403, 400),
        (MOD_16, MODE_CMA, 3, 404, 400),
    ]),
    ("one_channel", [
        (MOD_256, MODE_AUTO, 0, 501, 600),
        None,
        None,
        None,
    ]),
    ("two_channel", [
        None,
        (MOD_128, MODE_AUTO, 1, 601, 600),
        None,
        (MOD_256, MODE_AUTO, 3, 602, 600),
    ]),
    ("short", [
        (MOD_16, MODE_AUTO, 0, 701, 360),
        (MOD_32, MODE_AUTO, 1, 702, 360),
        (MOD_64, MODE_AUTO, 2, 703, 360),
        (MOD_16, MODE_AUTO, 3, 704, 360),
    ]),
    ("stress", [
        (MOD_64, MODE_AUTO, None, 801, 300),
        (MOD_128, MODE_CMA, None, 802, 300),
        (MOD_256, MODE_DD, SPIN, 803, 300),
        (MOD_16, MODE_CMA, None, 804, 300, 2000000),
    ]),
]


def step_register(name=None):
    if name == "stress":
        return STRESS_STEP
    return MU_FF_CMA | MU_FF_DD << 4 | MU_FB << 8 | KP << 12 | KI << 17


def thresh_register():
    return DD_THRESHOLD | LOCK_THRESHOLD << 16


def ctrl_register(entry):
    if entry is None:
        return 0
    modulation, mode = entry[0], entry[1]
    return 1 | modulation << 1 | mode << 4


def radius_register(entry):
    if len(entry) > 5:
        return entry[5]
    return cma_radius(entry[0])


def register_writes(name, channels):
    writes = [(STEP_ADDRESS, step_register(name)), (THRESH_ADDRESS, thresh_register())]
    for c, entry in enumerate(channels):
        if entry is not None:
            writes.append((0x014 + 0x10 * c, radius_register(entry)))
        writes.append((0x010 + 0x10 * c, ctrl_register(entry)))
    return writes


def lock_symbol(locks):
    if not locks or not locks[-1]:
        return None
    n = len(locks)
    while n > 0 and locks[n - 1]:
        n -= 1
    return n


def run_channel(name, entry, c, ff_taps):
    modulation, mode, profile, seed, count = entry[:5]
    if profile is None:
        samples = full_scale(seed, count)
        sent = None
        clipped = 0
    else:
        cable = workload_channel(profile, modulation, seed)
        samples, sent, clipped = cable.generate(count)
    ctrl = ctrl_register(entry)
    config = config_from_registers(step_register(name), thresh_register(), ctrl, radius_register(entry))
    equalizer = Equalizer(config, ff_taps)
    _, level = GRID[modulation]
    decisions = []
    locks = []
    first_dd = None
    for n, x in enumerate(samples):
        di, dq, lock = equalizer.step(x)
        decisions.append((di, dq, lock))
        locks.append(lock)
        if first_dd is None and equalizer.mode_dd:
            first_dd = n

    locked = lock_symbol(locks)
    delay = ff_taps // 2
    errors = None
    if locked is not None and sent is not None:
        errors = 0
        for n in range(max(locked, delay), count):
            di, dq, _ = decisions[n]
            if (2 * di - level, 2 * dq - level) != sent[n - delay]:
                errors += 1
    summary = dict(
        channel=c, modulation=modulation, mode=mode, profile=profile, seed=seed,
        symbols=count, dd=first_dd, lock=locked, errors=errors, mse=equalizer.mse >> 4, clipped=clipped,
    )
    return samples, decisions, summary


def write_lines(path, lines):
    with open(path, "w", newline="\n") as handle:
        for line in lines:
            handle.write(line + "\n")


def write_case(out, name, channels, ff_taps):
    summaries = []
    lengths = []
    for c, entry in enumerate(channels):
        if entry is None:
            # a disabled channel still gets files so that every read finds one
            write_lines(os.path.join(out, f"{name}_ch{c}_smp.hex"), ["00000"])
            write_lines(os.path.join(out, f"{name}_ch{c}_dec.hex"), ["000"])
            lengths.append(0)
            continue
        samples, decisions, summary = run_channel(name, entry, c, ff_taps)
        write_lines(
            os.path.join(out, f"{name}_ch{c}_smp.hex"),
            [f"{((xq & 0x3FF) << 10) | (xi & 0x3FF):05x}" for xi, xq in samples],
        )
        write_lines(
            os.path.join(out, f"{name}_ch{c}_dec.hex"),
            [f"{(lock << 8) | (dq << 4) | di:03x}" for di, dq, lock in decisions],
        )
        lengths.append(len(samples))
        summaries.append(summary)

    writes = register_writes(name, channels) + [(END_ADDRESS, 0)]
    write_lines(os.path.join(out, f"{name}_cfg.hex"), [f"{a:04x}{d:08x}" for a, d in writes])
    write_lines(os.path.join(out, f"{name}_len.hex"), [f"{n:04x}" for n in lengths])
    return summaries


def profile_name(profile):
    if profile is None:
        return "noise"
    if isinstance(profile, dict):
        return "spin"
    return str(profile)


def format_summary(results, ff_taps):
    rows = []
    for name, summaries in results:
        for s in summaries:
            if s["lock"] is None or s["errors"] is None:
                lock = "none" if s["lock"] is None else str(s["lock"])
                ser = "n/a"
            else:
                lock = str(s["lock"])
                ser = f"{s['errors']}/{s['symbols'] - max(s['lock'], ff_taps // 2)}"
            rows.append((
                name, str(s["channel"]), MODULATION_NAMES[s["modulation"]], MODE_NAMES[s["mode"]],
                profile_name(s["profile"]), str(s["seed"]), str(s["symbols"]),
                "none" if s["dd"] is None else str(s["dd"]), lock, ser,
                str(s["mse"]), str(s["clipped"]),
            ))
    header = ("case", "ch", "modulation", "mode", "profile", "seed", "symbols", "DD from",
              "locked from", "errors after lock", "mse[19:4]", "clipped")
    widths = [max(len(r[i]) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    for r in rows:
        lines.append("  ".join(v.ljust(w) for v, w in zip(r, widths)).rstrip())
    lines.append(rule)
    return lines


def write_note(out, ff_taps, table):
    lines = [
        "Test vectors",
        "============",
        "",
        "Every file in this folder is generated by the reference model with",
        "",
        "::",
        "",
        f"   python3 model/gen_vectors.py --out tests/cases --ff-taps {ff_taps}",
        "",
        "and must not be edited by hand. The files are read with ``$readmemh``,",
        "one word per line.",
        "",
        "==================  ==========================================================",
        "file                words",
        "==================  ==========================================================",
        "``C_chN_smp.hex``   samples of channel N, 20 bits ``{q[9:0], i[9:0]}``",
        "``C_chN_dec.hex``   expected decisions of channel N, 9 bits ``{lock, dq, di}``",
        "``C_cfg.hex``       register writes before traffic, 48 bits ``{address, data}``,",
        "                    ended by address 0xFFFF",
        "``C_len.hex``       samples per channel, four 16-bit words",
        "==================  ==========================================================",
        "",
        "A disabled channel has length 0 and a single zero word in its sample and",
        "decision files. Decision ``n`` of a channel belongs to sample ``n`` of the",
        "same channel. Profiles 0 to 3 are the workload channels of the model lock",
        "record. The stress case writes 0 to every ``STEP`` field and feeds",
        "full-scale random samples (noise) or a clean channel turning by 0.01 turn",
        "per symbol (spin), so that every reachable saturation of the algorithm is met.",
        "The table gives the first decision-directed symbol, the symbol from which",
        "the lock flag stays high, and the decision errors against the transmitted",
        "symbols from then on.",
        "",
    ]
    lines += table
    write_lines(os.path.join(out, "README.rst"), lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--ff-taps", type=int, default=12, choices=(12, 16, 20))
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    results = []
    for name, channels in CASES:
        results.append((name, write_case(args.out, name, channels, args.ff_taps)))
    table = format_summary(results, args.ff_taps)
    write_note(args.out, args.ff_taps, table)
    print("\n".join(table))


if __name__ == "__main__":
    main()
