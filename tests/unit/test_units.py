"""Array and periphery unit benches, for the project's test run."""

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


def run(arguments, **options):
    result = subprocess.run(arguments, capture_output=True, text=True, cwd=ROOT, **options)
    output = result.stdout + result.stderr
    assert result.returncode == 0, output
    assert "FAIL" not in output, output
    return output


def test_array_benches():
    output = run([sys.executable, "tests/unit/array/run.py", "--simulator", simulator_command(), "--jobs", "3"])
    assert output.count("PASS") >= 10, output


def test_periphery_benches():
    environment = dict(os.environ, SIMULATE=simulator_command())
    output = run(["bash", "tests/unit/periphery/run.sh"], env=environment)
    assert output.count("PASS") >= 8, output
