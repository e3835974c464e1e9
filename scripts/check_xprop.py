#!/usr/bin/env python3
import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path

BENCH = "tests/checks/xprop_tb.sv"


def simulate(name, simulator, sources, models, log_dir):
    command = shlex.split(simulator) + sources + [BENCH] + [word for model in models for word in ("-v", model)]
    command += ["--top", "xprop_tb"]
    log = log_dir / f"{name}.log"
    start = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(" ".join(command) + "\n" + result.stdout)
    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("XPROP ")]
    passed = result.returncode == 0 and len(verdicts) == 1 and verdicts[0].startswith("XPROP PASS")
    print(f"{'PASS' if passed else 'FAIL'} {name} in {time.time() - start:.0f} s ({log})")
    if not passed:
        shown = [line for line in lines if line.startswith(("X ", "XPROP", "ERROR"))] or lines[-10:]
        print("\n".join(shown[:25]))
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the files it is given")
    parser.add_argument("--models", nargs="*", default=[], help="kit cell and SRAM models")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-root", default=".", help="folder that holds the design's files")
    parser.add_argument("--netlist", default="build/flow/synth/mutare_dfe.v")
    parser.add_argument("--only", choices=["rtl", "netlist"])
    parser.add_argument("--log-dir", default="build/checks/xprop")
    args = parser.parse_args()

    log_dir = Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    runs = {}
    if args.only != "netlist":
        runs["rtl"] = [str(Path(args.rtl_root) / name) for name in json.loads(Path(args.design).read_text())["files"]]
    if args.only != "rtl":
        runs["netlist"] = [args.netlist]

    passed = True
    for name, sources in runs.items():
        missing = [source for source in sources + args.models if not Path(source).exists()]
        if missing:
            print(f"FAIL {name}: missing {' '.join(missing)}")
            passed = False
            continue
        passed &= simulate(name, args.simulator, sources, args.models, log_dir)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
