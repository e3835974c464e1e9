import math
import random
import re
from pathlib import Path

import pytest

import gen_vectors
from channel import CableChannel, workload_channel
from mutare_model import (
    COS_TABLE, GRID, MOD_16, MOD_32, MOD_64, MOD_128, MOD_256, MODE_AUTO, MODE_CMA, MODE_DD,
    Config, Equalizer, cma_radius, config_from_registers, rnd, sat, slice_point, top12,
    SIN_TABLE,
)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def test_rnd_ties_away_from_zero():
    assert rnd(3, 1) == 2
    assert rnd(-3, 1) == -2
    assert rnd(1, 1) == 1
    assert rnd(-1, 1) == -1
    assert rnd(5, 2) == 1
    assert rnd(6, 2) == 2
    assert rnd(-6, 2) == -2
    assert rnd(-5, 2) == -1
    assert rnd(-7, 2) == -2
    assert rnd(24, 4) == 2
    assert rnd(-24, 4) == -2
    assert rnd(-23, 4) == -1
    assert rnd(-12345, 0) == -12345


def test_saturation_limits():
    assert sat(131071, 18) == 131071
    assert sat(131072, 18) == 131071
    assert sat(-131072, 18) == -131072
    assert sat(-131073, 18) == -131072
    assert sat(8192, 14) == 8191
    assert sat(-9000, 14) == -8192
    assert sat(200, 8) == 127
    assert sat(-129, 8) == -128


def test_top12_is_arithmetic():
    assert top12(1 << 16) == 1024
    assert top12(63) == 0
    assert top12(-1) == -1
    assert top12(-64) == -1
    assert top12(-65) == -2
    assert top12(131071) == 2047
    assert top12(-131072) == -2048


def test_sincos_table():
    assert len(COS_TABLE) == len(SIN_TABLE) == 1024
    assert COS_TABLE[0] == 2047 and SIN_TABLE[0] == 0
    assert COS_TABLE[256] == 0 and SIN_TABLE[256] == 2047
    assert COS_TABLE[512] == -2047 and SIN_TABLE[768] == -2047
    assert COS_TABLE[128] == 1447 and SIN_TABLE[128] == 1447
    for t in range(1024):
        assert -2047 <= COS_TABLE[t] <= 2047
        assert SIN_TABLE[t] == COS_TABLE[(t - 256) % 1024]
        # no entry may sit near a rounding tie, or floating point could decide it
        value = 2047 * math.cos(2 * math.pi * t / 1024)
        assert abs(abs(value - math.floor(value)) - 0.5) > 1e-6


def test_slicer_square_levels():
    shift, level = GRID[MOD_256]
    step = 1 << shift
    assert slice_point(0, -1, MOD_256) == (1, -1)
    assert slice_point(2 * step - 1, 2 * step, MOD_256) == (1, 3)
    assert slice_point(-2 * step, -2 * step - 1, MOD_256) == (-1, -3)
    assert slice_point(131071, -131072, MOD_256) == (15, -15)
    assert slice_point(14 * step, -14 * step, MOD_256) == (15, -13)
    assert slice_point(4 * (1 << 13), -4 * (1 << 13) - 1, MOD_16) == (3, -3)
    assert slice_point(-(1 << 14), (1 << 14) - 1, MOD_16) == (-1, 1)
    assert slice_point(7 * 4096, 6 * 4096 - 1, MOD_64) == (7, 5)


def test_slicer_32_qam_corners():
    step = 1 << 12
    half = step // 2
    assert slice_point(5 * step + half, 4 * step + half, MOD_32) == (5, 3)
    assert slice_point(4 * step + half, 5 * step + half, MOD_32) == (3, 5)
    assert slice_point(4 * step + 1, 4 * step + 1, MOD_32) == (5, 3)
    assert slice_point(-4 * step - 1, 4 * step + 1, MOD_32) == (-5, 3)
    assert slice_point(-4 * step - 1, -4 * step - 2, MOD_32) == (-3, -5)
    assert slice_point(4 * step, 4 * step - 1, MOD_32) == (5, 3)
    assert slice_point(131071, -131072, MOD_32) == (3, -5)
    assert slice_point(131071, 131071, MOD_32) == (5, 3)


def test_slicer_128_qam_corners():
    step = 1 << 11
    half = step // 2
    assert slice_point(10 * step, 9 * step + half, MOD_128) == (11, 7)
    assert slice_point(9 * step + half, 10 * step, MOD_128) == (7, 11)
    assert slice_point(9 * step, 9 * step, MOD_128) == (9, 7)
    assert slice_point(-9 * step, 9 * step, MOD_128) == (-9, 7)
    assert slice_point(-15 * step, -8 * step - half, MOD_128) == (-11, -7)
    assert slice_point(8 * step, -8 * step - 1, MOD_128) == (7, -9)
    assert slice_point(15 * step, 8 * step - 1, MOD_128) == (11, 7)
    assert slice_point(15 * step, 6 * step - 1, MOD_128) == (11, 5)
    assert slice_point(-131072, 131071, MOD_128) == (-11, 7)


@pytest.mark.parametrize("modulation", [MOD_16, MOD_32, MOD_64, MOD_128, MOD_256])
def test_clean_channel_decides_exactly(modulation):
    _, level = GRID[modulation]
    cable = CableChannel(modulation=modulation, seed=7, snr_db=200.0, gain=1.0)
    samples, sent, clipped = cable.generate(400)
    assert clipped == 0
    config = config_from_registers(
        gen_vectors.step_register(), gen_vectors.thresh_register(),
        1 | modulation << 1 | MODE_DD << 4, cma_radius(modulation),
    )
    decisions = run_alone(config, samples, 16)
    for n in range(8, 400):
        di, dq, _ = decisions[n]
        assert (di, dq) == ((sent[n - 8][0] + level) // 2, (sent[n - 8][1] + level) // 2)
    assert decisions[-1][2] == 1


def test_cma_radius():
    assert cma_radius(MOD_16) == 216269
    assert cma_radius(MOD_32) == 107315
    assert cma_radius(MOD_64) == 237568
    assert cma_radius(MOD_128) == 112740
    assert cma_radius(MOD_256) == 242893


def test_register_decode():
    step = gen_vectors.step_register()
    thresh = gen_vectors.thresh_register()
    config = config_from_registers(step, thresh, 0x29, 242893)
    assert config.modulation == MOD_256
    assert config.mode == MODE_DD
    assert (config.mu_ff_cma, config.mu_ff_dd, config.mu_fb) == (5, 6, 10)
    assert (config.kp, config.ki) == (4, 13)
    assert (config.dd_threshold, config.lock_threshold) == (350, 80)
    assert config.radius == 242893
    assert config_from_registers(0, 0, 0x11, 0).mode == MODE_CMA


def run_alone(config, samples, ff_taps):
    equalizer = Equalizer(config, ff_taps)
    return [equalizer.step(x) for x in samples]


@pytest.mark.parametrize("ff_taps", [12, 16, 20])
def test_turns_with_context_swap(ff_taps):
    rng = random.Random(ff_taps)
    channels = []
    for c, modulation in enumerate((MOD_256, MOD_64, MOD_128, MOD_32)):
        mode = (MODE_AUTO, MODE_DD, MODE_AUTO, MODE_CMA)[c]
        config = config_from_registers(
            gen_vectors.step_register(), gen_vectors.thresh_register(),
            1 | modulation << 1 | mode << 4, cma_radius(modulation),
        )
        samples, _, _ = workload_channel(c, modulation, 900 + c).generate(700)
        channels.append((config, samples))
    expected = [run_alone(config, samples, ff_taps) for config, samples in channels]

    # one engine serves every channel in turns of random length
    engine = Equalizer(channels[0][0], ff_taps)
    records = []
    for config, _ in channels:
        engine.config = config
        engine.reset()
        records.append(engine.save())
    position = [0] * 4
    result = [[] for _ in range(4)]
    c = 0
    while any(p < 700 for p in position):
        if position[c] < 700:
            engine.config = channels[c][0]
            engine.restore(records[c])
            turn = rng.choice((1, 2, 3, 7, 64, 128, rng.randrange(1, 129)))
            for _ in range(min(turn, 700 - position[c])):
                result[c].append(engine.step(channels[c][1][position[c]]))
                position[c] += 1
            records[c] = engine.save()
            if rng.random() < 0.3:
                engine = Equalizer(channels[(c + 1) % 4][0], ff_taps)
        c = (c + 1) % 4
    for c in range(4):
        assert result[c] == expected[c]


def test_saved_state_is_a_copy():
    config = config_from_registers(gen_vectors.step_register(), gen_vectors.thresh_register(), 0x09, cma_radius(MOD_256))
    samples, _, _ = workload_channel(0, MOD_256, 5).generate(200)
    equalizer = Equalizer(config)
    for x in samples[:100]:
        equalizer.step(x)
    record = equalizer.save()
    tail = [equalizer.step(x) for x in samples[100:]]
    equalizer.restore(record)
    assert [equalizer.step(x) for x in samples[100:]] == tail


@pytest.mark.parametrize("ff_taps", [12, 16, 20])
def test_workload_locks(ff_taps):
    name, channels = gen_vectors.CASES[0]
    assert name == "workload"
    for c, entry in enumerate(channels):
        _, decisions, summary = gen_vectors.run_channel(name, entry, c, ff_taps)
        assert summary["lock"] is not None and summary["lock"] < 2500
        assert summary["errors"] == 0
        assert all(lock for _, _, lock in decisions[summary["lock"]:])


@pytest.mark.parametrize("profile", [0, 1, 2, 3])
def test_workload_locks_at_other_seeds(profile):
    for seed in range(4):
        entry = (MOD_256, MODE_AUTO, profile, 5000 + 10 * profile + seed, 2500)
        _, _, summary = gen_vectors.run_channel("margin", entry, profile, 16)
        assert summary["lock"] is not None and summary["lock"] < 2500
        assert summary["errors"] == 0


def test_vectors_match_generator(tmp_path):
    note = (CASES / "README.rst").read_text()
    ff_taps = int(re.search(r"--ff-taps (\d+)", note).group(1))
    for name, channels in gen_vectors.CASES:
        gen_vectors.write_case(str(tmp_path), name, channels, ff_taps)
    generated = sorted(p.name for p in tmp_path.iterdir())
    committed = sorted(p.name for p in CASES.glob("*.hex"))
    assert generated == committed
    for file_name in generated:
        assert (tmp_path / file_name).read_bytes() == (CASES / file_name).read_bytes(), file_name


def test_restart_after_disable():
    # a channel disabled between turns starts again from the reset record, whatever it ran before
    config = config_from_registers(gen_vectors.step_register(), gen_vectors.thresh_register(), 0x09, cma_radius(MOD_256))
    first, _, _ = workload_channel(1, MOD_256, 31).generate(400)
    second, _, _ = workload_channel(1, MOD_256, 32).generate(400)
    expected = run_alone(config, second, 12)

    engine = Equalizer(config, 12)
    for x in first:
        engine.step(x)
    assert engine.save() != Equalizer(config, 12).save()
    engine.reset()
    restarted = [engine.step(x) for x in second]
    assert restarted == expected

    resumed = Equalizer(config, 12)
    for x in first:
        resumed.step(x)
    assert [resumed.step(x) for x in second] != expected
