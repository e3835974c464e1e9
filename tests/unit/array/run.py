#!/usr/bin/env python3
"""Run the tap lane and tap array benches in the simulator and in Verilator.

The simulator command comes from --simulator or from SIMULATE, as the
Makefile sets it, for example: run.py --simulator "$(SIMULATE)".
"""

import argparse
import os
import pathlib
import shlex
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
BUILD = ROOT / "build" / "array"

LANE_FILES = ["rtl/tap_lane.sv", "tests/unit/array/clock_gate_stub.sv", "tests/unit/array/lane_tb.sv"]
ARRAY_FILES = ["rtl/tap_lane.sv", "rtl/tap_array.sv", "rtl/context_store.sv", "rtl/turn_control.sv",
               "tests/unit/array/clock_gate_stub.sv", "tests/unit/array/sram_stub.sv",
               "tests/unit/array/centre_stub.sv", "tests/unit/array/array_tb.sv"]

# name: (taps, seed, lengths, lengths after memory test, plusargs)
SCENARIOS = {
    "backlog": (16, 1, "400,400,400,400", "0,0,0,0", []),
    "backlog_12": (12, 5, "300,300,300,300", "0,0,0,0", []),
    "backlog_20": (20, 6, "300,300,300,300", "0,0,0,0", []),
    "rates": (16, 2, "500,500,500,500", "0,0,0,0",
              ["+period0=5", "+period1=6", "+period2=7", "+period3=9", "+ready=60", "+seed=3"]),
    "silent": (16, 7, "300,300,0,300", "0,0,0,0", ["+period0=6", "+period1=5", "+period3=7", "+ready=85"]),
    "two": (16, 3, "0,500,500,0", "0,0,0,0", ["+enable=6", "+period1=4", "+ready=90"]),
    "one": (16, 4, "0,0,0,600", "0,0,0,0", ["+enable=8", "+ready=80"]),
    "enable": (16, 8, "400,400,400,400", "0,0,0,0",
               ["+enable=1", "+late_enable=d", "+late=1500", "+period0=6", "+period2=5", "+period3=7"]),
    "memory_test": (20, 9, "500,500,500,500", "200,150,0,250",
                    ["+bist=3000", "+period0=5", "+period1=6", "+period3=5", "+ready=90"]),
}


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    return result.returncode, pathlib.Path(log).read_text()


def passed(code, text, word):
    lines = [line for line in text.splitlines() if line.strip()]
    return code == 0 and any(line.strip().endswith(word + " PASS") for line in lines[-6:]) and "FAIL" not in text


def vectors(name):
    taps, seed, lengths, restart_lengths, _ = SCENARIOS[name]
    out = BUILD / name
    subprocess.run([sys.executable, str(HERE / "array_ref.py"), "--out", str(out), "--taps", str(taps),
                    "--seed", str(seed), "--lengths", lengths, "--restart-lengths", restart_lengths], check=True)
    return out


def simulator_runs(simulator, names):
    results = []
    code, text = run(simulator + LANE_FILES + ["--top", "lane_tb"], BUILD / "lane.sim.log")
    results.append(("lane", "simulator", passed(code, text, "LANE")))
    for name in names:
        taps, _, _, _, plusargs = SCENARIOS[name]
        out = vectors(name)
        code, text = run(simulator + ARRAY_FILES + ["--top", "array_tb", "-G", "FF_TAPS=%d" % taps,
                                                    "+dir=%s" % out] + plusargs, BUILD / ("%s.sim.log" % name))
        results.append((name, "simulator", passed(code, text, "ARRAY")))
    return results


def verilator_build(top, files, taps, jobs):
    build = BUILD / ("verilator_%s_%d" % (top, taps))
    if build.exists():
        shutil.rmtree(build)
    # registers without reset start random, as in the gate-level runs
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(jobs), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-initial", "unique", "--x-assign", "unique", "--top-module", top,
               "-GFF_TAPS=%d" % taps, "-Mdir", str(build), "-o", "sim"]
    if top == "lane_tb":
        command.remove("-GFF_TAPS=%d" % taps)
    code, _ = run(command + files, BUILD / ("verilator_%s_%d.log" % (top, taps)))
    return build / "sim" if code == 0 else None


def verilator_runs(names, jobs):
    results = []
    binary = verilator_build("lane_tb", LANE_FILES, 16, jobs)
    if binary is None:
        results.append(("lane", "Verilator", False))
    else:
        code, text = run([str(binary), "+verilator+rand+reset+2"], BUILD / "lane.verilator.log")
        results.append(("lane", "Verilator", passed(code, text, "LANE")))
    binaries = {}
    for name in names:
        taps, _, _, _, plusargs = SCENARIOS[name]
        if taps not in binaries:
            binaries[taps] = verilator_build("array_tb", ARRAY_FILES, taps, jobs)
        out = vectors(name)
        if binaries[taps] is None:
            results.append((name, "Verilator", False))
            continue
        code, text = run([str(binaries[taps]), "+verilator+rand+reset+2", "+dir=%s" % out] + plusargs,
                         BUILD / ("%s.verilator.log" % name))
        results.append((name, "Verilator", passed(code, text, "ARRAY")))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE", ""))
    parser.add_argument("--verilator", action="store_true")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("scenarios", nargs="*")
    args = parser.parse_args()
    names = args.scenarios or list(SCENARIOS)
    BUILD.mkdir(parents=True, exist_ok=True)
    subprocess.run([sys.executable, str(HERE / "array_ref.py"), "--check-model", "500"], check=True)
    if not args.simulator:
        print("FAIL: no simulator command, give --simulator or SIMULATE")
        return 1
    results = simulator_runs(shlex.split(args.simulator), names)
    if args.verilator:
        results += verilator_runs(names, args.jobs)
    for name, tool, ok in results:
        print("%s %s %s" % ("PASS" if ok else "FAIL", name, tool))
    return 0 if all(ok for _, _, ok in results) else 1


if __name__ == "__main__":
    sys.exit(main())
