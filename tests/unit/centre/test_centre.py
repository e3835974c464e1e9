"""Centre unit benches in the simulator, for the project's test run."""

import filecmp
import importlib.util
import pathlib
import subprocess
import sys

import pytest

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]
WORK = ROOT / "build" / "centre" / "pytest"

spec = importlib.util.spec_from_file_location("centre_run", HERE / "run.py")
centre_run = importlib.util.module_from_spec(spec)
spec.loader.exec_module(centre_run)


@pytest.fixture(scope="module")
def vectors():
    folder = WORK / "vectors"
    subprocess.run([sys.executable, str(HERE / "gen_vectors.py"), "--out", str(folder)], check=True,
                   capture_output=True)
    return folder


def test_sine_table_matches_generator():
    WORK.mkdir(parents=True, exist_ok=True)
    fresh = WORK / "sincos_table.sv"
    subprocess.run([sys.executable, str(ROOT / "rtl" / "sincos_table.py"), str(fresh)], check=True)
    assert filecmp.cmp(fresh, ROOT / "rtl" / "sincos_table.sv", shallow=False)


def test_reference_equals_model():
    result = subprocess.run([sys.executable, str(HERE / "check_model.py")], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr


@pytest.mark.parametrize("bench", list(centre_run.UNITS))
def test_bench(bench, vectors):
    code, text = centre_run.run_simulator(bench, vectors / bench, WORK)
    assert code == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text, text[-2000:]


def test_bench_fails_on_corrupted_expectation(vectors):
    code, text, _ = centre_run.run_corrupted("centre", vectors / "centre", WORK)
    assert code != 0 and "BENCH FAIL" in text
