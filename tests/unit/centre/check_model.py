#!/usr/bin/env python3
"""Checks that the centre reference functions give the model's results, symbol by symbol."""

import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parents[2] / "model"))

import centre_ref as ref  # noqa: E402
import mutare_model as model  # noqa: E402
from channel import CableChannel, echo  # noqa: E402


def feedback_sum(channel):
    """Q_1[n-1] of the coming step, from the model's state before it."""
    b_re = model.top12(channel.b_re[1])
    b_im = model.top12(channel.b_im[1])
    g_re = 4 * (b_re * channel.last_re - b_im * channel.last_im)
    g_im = 4 * (b_re * channel.last_im + b_im * channel.last_re)
    return model.sat(channel.q_re[2] + g_re, 18), model.sat(channel.q_im[2] + g_im, 18)


def random_samples(rng, count):
    return [(rng.randrange(-512, 512), rng.randrange(-512, 512)) for _ in range(count)]


def trial(rng, index):
    modulation = rng.randrange(5)
    config = model.Config(
        modulation=modulation,
        mode=rng.choice([0, 0, 1, 2]),
        radius=model.cma_radius(modulation) if rng.random() < 0.7 else rng.randrange(1 << 22),
        mu_ff_cma=rng.randrange(4, 12),
        mu_ff_dd=rng.randrange(4, 12),
        mu_fb=rng.randrange(2, 10),
        kp=rng.randrange(4, 16),
        ki=rng.randrange(10, 24),
        dd_threshold=rng.randrange(1 << 16),
        lock_threshold=rng.randrange(1 << 16),
    )
    if index % 3 == 2:
        samples = random_samples(rng, 400)
    else:
        cable = CableChannel(modulation, seed=rng.randrange(1 << 30), echoes=[echo(1, -14, 30), echo(-1, -20, 70)],
                             frequency=rng.choice([0.0, 1e-4]), phase=rng.uniform(0, 40), snr_db=32.0)
        samples, _, _ = cable.generate(600)
    mine_config = ref.Config(modulation=config.modulation, mode=config.mode, radius=config.radius,
                             mu_ff_cma=config.mu_ff_cma, mu_ff_dd=config.mu_ff_dd, mu_fb=config.mu_fb,
                             kp=config.kp, ki=config.ki, dd_thr=config.dd_threshold,
                             lock_thr=config.lock_threshold)
    channel = (getattr(model, "Equalizer", None) or model.Channel)(config)
    mine = ref.ChannelState()
    dd_count = 0
    for n, sample in enumerate(samples):
        fb = feedback_sum(channel)
        dec_i, dec_q, lock = channel.step(*sample)
        y = channel.trace[0:2]
        out = mine.step(y, fb, mine_config)
        dd_count += out["mode_dd"]
        seen = {
            "decision": ((dec_i, dec_q, lock), (out["dec"][0], out["dec"][1], int(out["lock"]))),
            "yd": (channel.trace[2:4], out["yd"]),
            "z": (channel.trace[4:6], out["z"]),
            "e": (channel.trace[6:8], out["e"]),
            "phi": (channel.phi, mine.phi),
            "f": (channel.freq, mine.f),
            "pd": (channel.pd_pending, mine.pd_pending),
            "mse": (channel.mse, mine.mse),
            "mode": (channel.mode_dd, mine.last_dd),
            "q": ((channel.last_re, channel.last_im), mine.q),
            "eps_ff": (channel.eps_ff, mine.eps_ff),
            "eps_fb": (channel.eps_fb, mine.eps_fb),
        }
        for name, (theirs, ours) in seen.items():
            if isinstance(theirs, (list, tuple)):
                theirs, ours = tuple(theirs), tuple(ours)
            if theirs != ours:
                print(f"trial {index} symbol {n}: {name} model {theirs} reference {ours}")
                return False, dd_count
    return True, dd_count


def main():
    rng = random.Random(7)
    failed = 0
    symbols_dd = 0
    for index in range(12):
        ok, dd_count = trial(rng, index)
        failed += not ok
        symbols_dd += dd_count
    print(f"{symbols_dd} decision-directed symbols compared")
    print(f"{'PASS' if failed == 0 else 'FAIL'} centre reference equals the model in {12 - failed} of 12 trials")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
