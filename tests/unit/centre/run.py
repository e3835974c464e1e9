#!/usr/bin/env python3
"""Build and run the centre unit benches in both simulators against the reference functions."""

import argparse
import filecmp
import os
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
UNITS = {
    "sincos_table": ["sincos_table"],
    "derotator": ["derotator"],
    "slicer": ["slicer"],
    "error_unit": ["error_unit"],
    "phase_loop": ["phase_loop"],
    "mse_monitor": ["mse_monitor"],
    "centre": ["sincos_table", "derotator", "slicer", "error_unit", "phase_loop", "mse_monitor"],
}


def sources(bench):
    # the gate wrapper of the design over a functional model of the kit's gating cell
    files = [HERE / "sg13g2_slgcp_1_model.sv", ROOT / "rtl" / "clock_gate.sv"]
    files += [ROOT / "rtl" / f"{unit}.sv" for unit in UNITS[bench]]
    files.append(HERE / f"tb_{bench}.sv")
    return files


def decode(bench_dir, line):
    fields = (bench_dir / "fields.txt").read_text().splitlines()[1].split()[1:]
    layout = [(name, int(width)) for name, width in (item.split(":") for item in fields)]
    match = re.search(r"cycle (\d+) actual (\S+) expected (\S+) mask (\S+)", line)
    if not match:
        return line
    actual, expected, mask = match.group(2), int(match.group(3), 16), int(match.group(4), 16)
    position = sum(width for _, width in layout)
    notes = []
    for name, width in layout:
        position -= width
        field_mask = (mask >> position) & ((1 << width) - 1)
        if not field_mask:
            continue
        digits = (width + 3) // 4
        text = actual.rjust(len(actual))
        try:
            value = (int(actual, 16) >> position) & ((1 << width) - 1)
            shown = format(value, f"0{digits}x")
        except ValueError:
            shown = "x"
        want = format((expected >> position) & ((1 << width) - 1), f"0{digits}x")
        if shown != want:
            notes.append(f"{name} {shown} != {want}")
    return f"cycle {match.group(1)}: " + ", ".join(notes)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd)
    return result.returncode, pathlib.Path(log).read_text()


def simulator_command():
    command = os.environ.get("SIMULATE", "")
    if command:
        return shlex.split(command)
    makefile = "include tools/tools.mk\nshow:\n\t@echo $(SIMULATE)\n"
    result = subprocess.run(["make", "-s", "-f", "-", "show", "THREADS=2", f"PROJECT_DIR={ROOT}"],
                            input=makefile, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0 or not result.stdout.strip():
        sys.exit("no simulator command in the tool settings")
    return shlex.split(result.stdout.strip())


def run_simulator(bench, vectors, work):
    work.mkdir(parents=True, exist_ok=True)
    filelist = work / f"{bench}.f"
    filelist.write_text("\n".join(str(f) for f in sources(bench)) + "\n")
    return run(simulator_command() + ["-f", str(filelist), "--top", f"tb_{bench}", f"+vectors={vectors}"],
               work / f"{bench}.simulator.log")


def run_verilator(bench, vectors, work, jobs):
    build = work / f"verilator_{bench}"
    if build.exists():
        shutil.rmtree(build)
    code, text = run(["verilator", "--binary", "--timing", "--assert", "--x-assign", "unique", "--x-initial", "unique",
                      "-j", str(jobs), "-Wno-fatal", "-Wno-lint",
                      "-Wno-style", "--top-module", f"tb_{bench}", "-Mdir", str(build), "-o", "sim"]
                     + [str(f) for f in sources(bench)], work / f"{bench}.verilator_build.log")
    if code != 0:
        return code, text
    # registers start from random values, as after power-up
    return run([str(build / "sim"), f"+vectors={vectors}", "+verilator+rand+reset+2", "+verilator+seed+5"],
               work / f"{bench}.verilator.log")


def judge(name, code, text, vectors, expect_pass=True):
    passed = code == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
    if passed == expect_pass:
        print(f"PASS {name}")
        return True
    print(f"FAIL {name}")
    for line in text.splitlines():
        if "MISMATCH" in line:
            print("  " + decode(vectors, line))
        elif "BENCH" in line or "rror" in line:
            print("  " + line)
    return False


def run_corrupted(bench, vectors, work):
    """Runs the bench on its vectors with one checked bit of the expectation inverted."""
    bad = work / "vectors_corrupted" / bench
    if bad.exists():
        shutil.rmtree(bad)
    shutil.copytree(vectors, bad)
    expect = (bad / "expect.hex").read_text().split()
    mask = (bad / "mask.hex").read_text().split()
    line = max(range(len(mask)), key=lambda k: bin(int(mask[k], 16)).count("1"))
    lowest = int(mask[line], 16) & -int(mask[line], 16)
    expect[line] = format(int(expect[line], 16) ^ lowest, "x")
    (bad / "expect.hex").write_text("\n".join(expect) + "\n")
    code, text = run_simulator(bench, bad, work / "corrupted")
    return code, text, bad


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=["simulator", "verilator", "both"], default="both")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("benches", nargs="*", default=list(UNITS))
    args = parser.parse_args()

    work = ROOT / "build" / "centre"
    vectors = work / f"vectors_{args.seed}"
    results = []

    # generated table is current
    fresh = work / "sincos_table.sv"
    work.mkdir(parents=True, exist_ok=True)
    subprocess.run([sys.executable, str(ROOT / "rtl" / "sincos_table.py"), str(fresh)], check=True)
    same = filecmp.cmp(fresh, ROOT / "rtl" / "sincos_table.sv", shallow=False)
    print(f"{'PASS' if same else 'FAIL'} sincos_table.sv matches its generator")
    results.append(same)

    # reference functions against the model
    check = subprocess.run([sys.executable, str(HERE / "check_model.py")], capture_output=True, text=True)
    print(check.stdout.strip().splitlines()[-1] if check.stdout.strip() else check.stderr.strip())
    results.append(check.returncode == 0)

    subprocess.run([sys.executable, str(HERE / "gen_vectors.py"), "--out", str(vectors), "--seed", str(args.seed)]
                   + args.benches, check=True)

    for bench in args.benches:
        if args.simulator in ("simulator", "both"):
            code, text = run_simulator(bench, vectors / bench, work)
            results.append(judge(f"{bench} (simulator)", code, text, vectors / bench))
        if args.simulator in ("verilator", "both"):
            code, text = run_verilator(bench, vectors / bench, work, args.jobs)
            results.append(judge(f"{bench} (verilator)", code, text, vectors / bench))

    # a corrupted expectation must be caught
    bench = args.benches[-1]
    code, text, bad = run_corrupted(bench, vectors / bench, work)
    results.append(judge(f"{bench} fails on a corrupted expectation", code, text, bad, expect_pass=False))

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
