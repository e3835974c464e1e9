#!/usr/bin/env python3
import argparse
import json
import shlex
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--simulator", required=True, help="command that compiles and runs the files it is given")
    parser.add_argument("--library", nargs="*", default=[], help="models of kit cells and macros")
    parser.add_argument("--log-dir", default="build/bench")
    parser.add_argument("--only", help="run only the plusargs entry that contains this text")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    files = design["files"] + bench["files"]
    missing = [name for name in files + bench.get("data", []) if not Path(name).exists()]
    if missing:
        sys.exit(f"run_bench: missing {' '.join(missing)}")
    includes = [f"+incdir+{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
    libraries = [word for model in args.library for word in ("-v", model)]

    log_dir = Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for plusargs in bench["plusargs"]:
        if args.only and args.only not in plusargs:
            continue
        name = plusargs.replace("+", "").replace(" ", ",") or "default"
        command = shlex.split(args.simulator) + includes + files + libraries + ["--top", bench["top"]]
        command += shlex.split(plusargs) + [f"+period_ns={period}"]
        log = log_dir / f"{name}.log"
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        log.write_text(" ".join(command) + "\n" + result.stdout)
        lines = [line for line in result.stdout.splitlines() if line.strip()]
        ok = result.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" \
            and not any("BENCH FAIL" in line for line in lines)
        print(f"{'PASS' if ok else 'FAIL'} {name} ({log})")
        if not ok:
            print("\n".join(lines[-10:]))
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
