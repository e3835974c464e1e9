#!/usr/bin/env python3
"""Run the record chain bench in the simulator and in Verilator, and its mutants.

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
ROOT = HERE.parents[1]
BUILD = ROOT / "build" / "directed"

DUT = "rtl/context_store.sv"
SUPPORT = ["rtl/clock_gate.sv", "tests/unit/centre/sg13g2_slgcp_1_model.sv", "tests/unit/array/sram_stub.sv",
           "tests/directed/chain_tb.sv"]

# name: (taps, seed)
SCENARIOS = {
    "taps12": (12, 1),
    "taps16": (16, 2),
    "taps20": (20, 3),
}

# each must make the bench fail: a window one word too long, a window that stays open in a stall,
# recirculation from word 0 as in the unsegmented chain, and each registered select one cycle late,
# which the select check itself must report
MUTANTS = {
    "window": ("(index < 6'(segment_first(s + 1)))", "(index <= 6'(segment_first(s + 1)))", ""),
    "stall": ("assign window[s] = shifting & shift_range[s];", "assign window[s] = shift_range[s];", ""),
    "recirculation": ("      head = tail;", "      head = stage[63:0];", ""),
    "late_range": ("shift_range <= range_at(step_next);", "shift_range <= range_at(step);", "select of segment"),
    "late_shift": ("shift_step <= busy_next & (step_next >= 7'd2);", "shift_step <= chain_busy & (step >= 7'd2);",
                   "select of the shift steps"),
    "late_reset_word": ("selected <= 6'(step_next - 7'd2) == 6'(w);", "selected <= 6'(step - 7'd2) == 6'(w);",
                        "select of the reset record word"),
}


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    return result.returncode, pathlib.Path(log).read_text()


def passed(code, text):
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    return code == 0 and "CHAIN PASS" in lines and not any("FAIL" in line for line in lines)


def mutant_source(name):
    before, after, _ = MUTANTS[name]
    text = (ROOT / DUT).read_text()
    if text.count(before) != 1:
        return None
    path = BUILD / "mutants" / name / "context_store.sv"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text.replace(before, after))
    return str(path)


def simulator_run(simulator, name, dut=DUT, tag=None):
    taps, seed = SCENARIOS[name]
    log = BUILD / ("%s.sim.log" % (tag or name))
    return run(simulator + [dut] + SUPPORT + ["--top", "chain_tb", "-G", "FF_TAPS=%d" % taps, "-G", "SEED=%d" % seed], log)


def verilator_run(name, jobs):
    taps, seed = SCENARIOS[name]
    build = BUILD / ("verilator_%s" % name)
    if build.exists():
        shutil.rmtree(build)
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(jobs), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-initial", "unique", "--x-assign", "unique", "--top-module", "chain_tb",
               "-GFF_TAPS=%d" % taps, "-GSEED=%d" % seed, "-Mdir", str(build), "-o", "sim"]
    code, _ = run(command + [DUT] + SUPPORT, BUILD / ("verilator_%s.log" % name))
    if code != 0:
        return False
    code, text = run([str(build / "sim"), "+verilator+rand+reset+2"], BUILD / ("%s.verilator.log" % name))
    return passed(code, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE", ""))
    parser.add_argument("--verilator", action="store_true")
    parser.add_argument("--mutants", action="store_true", help="also run each mutant, which must fail")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("scenarios", nargs="*")
    args = parser.parse_args()
    names = args.scenarios or list(SCENARIOS)
    BUILD.mkdir(parents=True, exist_ok=True)
    if not args.simulator:
        print("FAIL: no simulator command, give --simulator or SIMULATE")
        return 1
    simulator = shlex.split(args.simulator)
    results = [("%s simulator" % name, passed(*simulator_run(simulator, name))) for name in names]
    if args.verilator:
        results += [("%s Verilator" % name, verilator_run(name, args.jobs)) for name in names]
    if args.mutants:
        for mutant in MUTANTS:
            # a mutant counts as caught only where the bench ran to its end and reported the failure
            source = mutant_source(mutant)
            caught = False
            if source is not None:
                code, text = simulator_run(simulator, "taps12", source, "mutant_%s" % mutant)
                caught = code != 0 and "CHAIN FAIL" in text and MUTANTS[mutant][2] in text
            results.append(("mutant %s caught" % mutant, caught))
    for label, ok in results:
        print("%s %s" % ("PASS" if ok else "FAIL", label))
    return 0 if all(ok for _, ok in results) else 1


if __name__ == "__main__":
    sys.exit(main())
