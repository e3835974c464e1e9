"""Record chain bench, for the project's test run."""

import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]


def simulator_command():
    command = os.environ.get("SIMULATE", "")
    if command:
        return command
    makefile = "include tools/tools.mk\nshow:\n\t@echo $(SIMULATE)\n"
    result = subprocess.run(["make", "-s", "-f", "-", "show", "THREADS=2", f"PROJECT_DIR={ROOT}"],
                            input=makefile, capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0 and result.stdout.strip(), result.stderr
    return result.stdout.strip()


def test_record_chain():
    result = subprocess.run([sys.executable, "tests/directed/run.py", "--simulator", simulator_command(), "--verilator",
                             "--mutants"], capture_output=True, text=True, cwd=ROOT)
    output = result.stdout + result.stderr
    assert result.returncode == 0, output
    assert output.count("PASS") == 12 and "FAIL" not in output, output
