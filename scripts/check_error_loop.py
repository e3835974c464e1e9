#!/usr/bin/env python3
import argparse
import json
import shlex
import subprocess
import sys
import time
from pathlib import Path

PROBE = "tests/checks/error_loop_probe.sv"
BENCH = "tests/checks/error_loop_tb.sv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the files it is given")
    parser.add_argument("--models", nargs="*", default=[], help="kit cell and SRAM models")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl-root", default=".", help="folder that holds the design's files")
    parser.add_argument("--log", default="build/checks/error_loop.log")
    args = parser.parse_args()

    sources = [str(Path(args.rtl_root) / name) for name in json.loads(Path(args.design).read_text())["files"]]
    missing = [name for name in sources + args.models if not Path(name).exists()]
    if missing:
        print(f"FAIL error loop: missing {' '.join(missing)}")
        sys.exit(1)

    # the probe's package comes before the bench that imports it
    command = shlex.split(args.simulator) + [PROBE] + sources + [BENCH]
    command += [word for model in args.models for word in ("-v", model)] + ["--top", "error_loop_tb"]
    log = Path(args.log)
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(" ".join(command) + "\n" + result.stdout)

    lines = result.stdout.splitlines()
    verdicts = [line for line in lines if line.startswith("ERROR LOOP ")]
    passed = result.returncode == 0 and len(verdicts) == 1 and verdicts[0].startswith("ERROR LOOP PASS")
    print("\n".join([line for line in lines if "longest" in line] + [line for line in lines if line.startswith("ERROR")][:6]))
    print(f"{'PASS' if passed else 'FAIL'} error loop in {time.time() - start:.0f} s ({log})")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
