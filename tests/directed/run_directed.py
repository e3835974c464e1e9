#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

BENCH = Path(__file__).resolve().parent / "tb_directed.sv"
# bound into the SRAM wrapper, which only the RTL has, and into the kit's SRAM model in a netlist
CLOCK_CHECK = Path(__file__).resolve().parent / "sram_clock_check.sv"
MACRO_CLOCK_CHECK = Path(__file__).resolve().parent / "sram_macro_clock_check.sv"
TESTS = ["eq_reset", "h_reset", "memory", "stall_overflow", "loss", "lock_threshold", "reset_window",
         "h_release", "address_map", "turn_restart"]
# the clock check reports once for each SRAM, and a run without six reports did not check
SRAMS = 6
CLOCK_REPORT = re.compile(r"SRAM clock check \S+: port A clocked in \d+, port B in \d+ of (\d+) cycles")


def run_one(test, sources, args):
    checks = [] if args.no_clock_check else [str(MACRO_CLOCK_CHECK if args.netlist else CLOCK_CHECK)]
    command = shlex.split(args.simulator) + sources + [str(BENCH)] + checks
    command += [word for model in args.models for word in ("-v", model)]
    command += ["--top", "tb_directed", "-G", f"EQ_PERIOD={args.eq_period}", f"+test={test}", f"+cases={args.cases}"]
    # the netlist's names of the registers that the loss test forces and watches
    if args.netlist:
        command += ["+define+NETLIST"]
    log = Path(args.log_dir) / f"{test}.log"
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout)
        output, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as expired:
        output, code = (expired.stdout or b"").decode() if isinstance(expired.stdout, bytes) else (expired.stdout or ""), -1
        output += f"\ntimed out after {args.timeout} s\n"
    log.write_text(" ".join(command) + "\n" + output)
    lines = [line for line in output.splitlines() if line.strip()]
    passed = code == 0 and any(line.strip() == "DIRECTED PASS" for line in lines) \
        and not any("DIRECTED FAIL" in line or "SRAM clock check" in line and "clocked in" not in line for line in lines)
    # the bench names the period it ran at, so that a period that did not reach it fails
    header = f"directed {test}, eq_clk {args.eq_period:.3f} ns"
    if not any(line.strip() == header for line in lines):
        lines.append(f"DIRECTED FAIL: no line '{header}'")
        passed = False
    if checks:
        reports = [CLOCK_REPORT.search(line) for line in lines]
        checked = [int(report.group(1)) for report in reports if report]
        if len(checked) != SRAMS or min(checked) == 0:
            lines.append(f"DIRECTED FAIL: the SRAM clock check reported {len(checked)} of {SRAMS} SRAMs, "
                         f"checking {min(checked, default=0)} cycles at least")
            passed = False
    return test, passed, time.time() - start, log, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the files it is given")
    parser.add_argument("--models", nargs="*", default=[], help="kit cell and SRAM models")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-root", default=".", help="folder that holds the design's files")
    parser.add_argument("--netlist", help="a synthesized or routed netlist to run instead of the RTL")
    parser.add_argument("--no-clock-check", action="store_true", help="leave the SRAM clock check out")
    parser.add_argument("--cases", default="tests/cases/")
    parser.add_argument("--eq-period", type=float, default=7.27, help="eq_clk period in ns")
    parser.add_argument("--tests", nargs="*", default=TESTS)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--log-dir", default="build/directed")
    args = parser.parse_args()

    if args.netlist:
        sources = [args.netlist]
    else:
        sources = [str(Path(args.rtl_root) / name) for name in json.loads(Path(args.design).read_text())["files"]]
    unknown = [test for test in args.tests if test not in TESTS]
    missing = [name for name in sources + args.models + [args.cases] if not Path(name).exists()]
    if unknown or missing:
        print(f"FAIL directed: unknown tests {' '.join(unknown)}, missing {' '.join(missing)}")
        sys.exit(1)
    Path(args.log_dir).mkdir(parents=True, exist_ok=True)

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda test: run_one(test, sources, args), args.tests))
    failed = 0
    for test, passed, seconds, log, lines in results:
        print(f"{'PASS' if passed else 'FAIL'} {test} at {args.eq_period:g} ns in {seconds:.0f} s ({log})")
        # the simulator's time and scope lines after each error are left to the log
        shown = [line for line in lines if line.startswith("  ") and not line.lstrip().startswith("Time:")]
        if not passed:
            shown += [line for line in lines if "FAIL" in line or "ERROR" in line][:8] or lines[-8:]
        print("\n".join(shown))
        failed += not passed
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
