#!/usr/bin/env python3
"""Write the per-cycle vectors of the centre unit benches into a build folder."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import centre_ref as ref  # noqa: E402
from timeline import Bench, Plan, extreme_signed, random_signed  # noqa: E402

ALL_CHANNELS = [0, 1, 2, 3]


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def pair(value, bits):
    """{im, re} packed, as the state records hold an entry."""
    return (unsigned(value[1], bits) << bits) | unsigned(value[0], bits)


def clamp18(value):
    return max(-(1 << 17), min((1 << 17) - 1, value))


def random_config(rng, chan):
    return ref.Config(
        modulation=rng.choice([0, 1, 2, 3, 4, 4, 1, 3]),
        mode=rng.choice([0, 0, 0, 1, 2]),
        radius=rng.choice([rng.randrange(1 << 22), rng.randrange(1 << 20), (1 << 22) - 1, 0]),
        mu_ff_cma=rng.randrange(16),
        mu_ff_dd=rng.choice([0, rng.randrange(16), 15]),
        mu_fb=rng.choice([0, 1, rng.randrange(16), 15]),
        kp=rng.choice([0, 1, rng.randrange(32), 31, rng.randrange(6, 14)]),
        ki=rng.choice([0, 1, rng.randrange(32), 31, rng.randrange(10, 20)]),
        dd_thr=rng.choice([rng.randrange(1 << 16), rng.randrange(2000, 40000), 0, 0xFFFF]),
        lock_thr=rng.choice([rng.randrange(1 << 16), rng.randrange(2000, 40000), 0, 0xFFFF]),
    )


def corner_part(rng, modulation):
    step, largest = ref.grid(modulation)
    grid_step = 1 << step
    choice = rng.random()
    if choice < 0.3:
        return random_signed(rng, 18)
    if choice < 0.45:
        return extreme_signed(rng, 18)
    level = rng.randint(-(largest + 3) // 2, (largest + 3) // 2)
    offset = rng.choice([-1, 0, 1, rng.randint(-grid_step, grid_step)])
    return clamp18(2 * level * grid_step + offset)


def corner_z(rng, modulation):
    step, _ = ref.grid(modulation)
    grid_step = 1 << step
    zr = corner_part(rng, modulation)
    zi = corner_part(rng, modulation)
    if rng.random() < 0.25 and modulation in (1, 3):
        edge = 4 * grid_step if modulation == 1 else 8 * grid_step
        zr = rng.choice([1, -1]) * rng.randint(edge - 2, (1 << 17) - 1)
        zi = rng.choice([1, -1]) * rng.randint(edge - 2, (1 << 17) - 1)
    if rng.random() < 0.15:
        zi = clamp18(rng.choice([1, -1]) * zr)
    return clamp18(zr), clamp18(zi)


def run_model(plan, stimulus, model_step, new_state):
    """Runs every symbol through its channel's model in issue order; the restart resets every channel.

    Returns the (outgoing, incoming) state snapshots of every exchange."""
    states = {chan: new_state() for chan in plan.channels}
    exchange_states = {}
    pending = sorted(plan.exchanges, key=lambda x: x.cycle)

    def take(exchange):
        outgoing = states[exchange.outgoing].snapshot() if exchange.outgoing is not None else None
        exchange_states[exchange.cycle] = (outgoing, states[exchange.incoming].snapshot())

    restarted = False
    for symbol in plan.symbols:
        while pending and pending[0].cycle < symbol.I:
            take(pending.pop(0))
        if not restarted and plan.resets_before(symbol):
            restarted = True
            states = {chan: new_state() for chan in plan.channels}
        symbol.stim = stimulus(symbol, states[symbol.chan])
        symbol.out = model_step(states[symbol.chan], symbol.stim, symbol.config)
    for exchange in pending:
        take(exchange)
    return exchange_states


def fix_restart_exchanges(plan, exchange_states, reset_snapshot):
    """The first exchange after the restart loads a reset record and checks nothing outgoing."""
    if plan.restart_after is None:
        return
    for exchange in plan.exchanges:
        if exchange.cycle > plan.restart_after:
            exchange_states[exchange.cycle] = (None, reset_snapshot)
            break


def apply_exchanges(bench, plan, exchange_states, pack_state, state_name="state"):
    for exchange in plan.exchanges:
        outgoing, incoming = exchange_states[exchange.cycle]
        bench.set_input(exchange.cycle, "xchg", 1)
        bench.set_input(exchange.cycle, state_name + "_d", pack_state(incoming))
        if outgoing is not None:
            bench.set_expect(exchange.cycle, state_name + "_q", pack_state(outgoing))


def apply_config(bench, plan, fields):
    for cycle in range(plan.length):
        config = plan.cfg[cycle]
        for name in fields:
            if name == "cur_chan":
                bench.set_input(cycle, name, plan.cfg_owner[cycle])
            else:
                bench.set_input(cycle, name, getattr(config, name))


# sine and cosine table

def build_sincos(folder, seed):
    rng = random.Random(seed)
    plan = Plan(rng, ALL_CHANNELS, random_config, turns=50, restart=False, hold_rate=0.15)
    inputs = [("advance", 1), ("phase", 10)]
    outputs = [("cosine", 12), ("sine", 12)]
    bench = Bench(plan, inputs, outputs, seed)
    order = []
    while len(order) < plan.length:
        block = list(range(1024))
        rng.shuffle(block)
        order.extend(block)
    for cycle in range(plan.length):
        bench.set_input(cycle, "phase", order[cycle])
        if cycle > 0:
            cosine, sine = ref.sincos(order[cycle - 1])
            bench.set_expect(cycle, "cosine", cosine)
            bench.set_expect(cycle, "sine", sine)
    return bench.write(folder)


# derotator

def derotator_stimulus(rng):
    kind = rng.random()
    if kind < 0.35:
        cosine, sine = ref.sincos(rng.randrange(1024))
        return (random_signed(rng, 18), random_signed(rng, 18)), cosine, sine
    if kind < 0.55:
        return (random_signed(rng, 18), random_signed(rng, 18)), random_signed(rng, 12), random_signed(rng, 12)
    if kind < 0.8:
        # both parts of y * (C - jS) exactly half way between two results
        odd = rng.randrange(-1023, 1024) * 2 + 1
        even = rng.randrange(-1024, 1024) * 2
        cosine, sine = (odd, even) if rng.random() < 0.5 else (even, odd)
        cosine = max(-2048, min(2047, cosine))
        y = tuple(1024 + 2048 * rng.randrange(-64, 63) for _ in range(2))
        return y, cosine, sine
    y = (extreme_signed(rng, 18), extreme_signed(rng, 18))
    return y, rng.choice([2047, -2047, -2048, 1448, -1448, 0]), rng.choice([2047, -2047, -2048, 1448, -1448, 0])


def build_derotator(folder, seed):
    rng = random.Random(seed)
    plan = Plan(rng, ALL_CHANNELS, random_config, turns=60, max_turn=12)
    inputs = [("rst_n", 1), ("advance", 1), ("restart", 1), ("y_valid", 1), ("y_re", 18), ("y_im", 18),
              ("cosine", 12), ("sine", 12)]
    outputs = [("yd_valid", 1), ("yd_re", 18), ("yd_im", 18), ("back_cosine", 12), ("back_sine", 12)]
    bench = Bench(plan, inputs, outputs, seed, controls={"y_valid"})
    bench.every_cycle = {"yd_valid": 0}
    for symbol in plan.symbols:
        y, cosine, sine = derotator_stimulus(rng)
        yd = ref.derotate(y, cosine, sine)
        bench.symbol_input(symbol, [3], "y_valid", 1)
        bench.symbol_input(symbol, [3], "y_re", y[0])
        bench.symbol_input(symbol, [3], "y_im", y[1])
        bench.symbol_input(symbol, [3], "cosine", cosine)
        bench.symbol_input(symbol, [3], "sine", sine)
        bench.symbol_expect(symbol, [5], "yd_valid", 1)
        bench.symbol_expect(symbol, range(5, 9), "yd_re", yd[0])
        bench.symbol_expect(symbol, range(5, 9), "yd_im", yd[1])
        bench.symbol_expect(symbol, range(8, 12), "back_cosine", cosine)
        bench.symbol_expect(symbol, range(8, 12), "back_sine", sine)
    return bench.write(folder)


# slicer

class SlicerState:
    def __init__(self):
        self.q = (0, 0)

    def snapshot(self):
        copy = SlicerState()
        copy.q = self.q
        return copy


def slicer_step(state, stim, config):
    yd, fb = stim
    z = ref.slicer_input(yd, fb)
    q = ref.slice_point(z, config.modulation)
    state.q = q
    return {"z": z, "q": q, "dec": ref.decision_index(q, config.modulation)}


def build_slicer(folder, seed):
    rng = random.Random(seed)
    plan = Plan(rng, ALL_CHANNELS, random_config, turns=70, max_turn=12)
    inputs = [("rst_n", 1), ("advance", 1), ("restart", 1), ("xchg", 1), ("state_d", 10), ("modulation", 3),
              ("y_valid", 1), ("yd_valid", 1), ("yd_re", 18), ("yd_im", 18), ("fb_re", 18), ("fb_im", 18)]
    outputs = [("state_q", 10), ("z_valid", 1), ("z_re", 18), ("z_im", 18), ("q_valid", 1), ("q_re", 5),
               ("q_im", 5), ("dec_i", 4), ("dec_q", 4)]
    bench = Bench(plan, inputs, outputs, seed, controls={"y_valid", "yd_valid"})
    bench.every_cycle = {"z_valid": 0, "q_valid": 0}

    def stimulus(symbol, state):
        z = corner_z(rng, symbol.config.modulation)
        if rng.random() < 0.15:
            return (random_signed(rng, 18), random_signed(rng, 18)), (random_signed(rng, 18), random_signed(rng, 18))
        fb = tuple(rng.randint(-(1 << 17) - min(0, part), (1 << 17) - 1 - max(0, part)) for part in z)
        yd = (z[0] + fb[0], z[1] + fb[1])
        return yd, fb

    exchange_states = run_model(plan, stimulus, slicer_step, SlicerState)
    fix_restart_exchanges(plan, exchange_states, SlicerState())
    apply_exchanges(bench, plan, exchange_states, lambda s: pair(s.q, 5))
    apply_config(bench, plan, ["modulation"])
    for symbol in plan.symbols:
        yd, fb = symbol.stim
        out = symbol.out
        bench.symbol_input(symbol, [3], "y_valid", 1)
        bench.symbol_input(symbol, [5], "yd_valid", 1)
        for name, value in (("yd_re", yd[0]), ("yd_im", yd[1]), ("fb_re", fb[0]), ("fb_im", fb[1])):
            bench.symbol_input(symbol, [5], name, value)
        bench.symbol_expect(symbol, [6], "z_valid", 1)
        bench.symbol_expect(symbol, range(6, 10), "z_re", out["z"][0])
        bench.symbol_expect(symbol, range(6, 10), "z_im", out["z"][1])
        bench.symbol_expect(symbol, [7], "q_valid", 1)
        bench.symbol_expect(symbol, range(7, 11), "q_re", out["q"][0])
        bench.symbol_expect(symbol, range(7, 11), "q_im", out["q"][1])
        bench.symbol_expect(symbol, [7], "dec_i", out["dec"][0])
        bench.symbol_expect(symbol, [7], "dec_q", out["dec"][1])
    return bench.write(folder)


# error unit

class ErrorState:
    def __init__(self):
        self.eps_ff = [(0, 0)] * 4
        self.eps_fb = [(0, 0)] * 3

    def snapshot(self):
        copy = ErrorState()
        copy.eps_ff = list(self.eps_ff)
        copy.eps_fb = list(self.eps_fb)
        return copy

    def pack(self):
        word = 0
        for entry in reversed(self.eps_fb):
            word = (word << 28) | pair(entry, 14)
        for entry in reversed(self.eps_ff):
            word = (word << 28) | pair(entry, 14)
        return word


def error_step(state, stim, config):
    z, q, dd, cosine, sine = stim["z"], stim["q"], stim["mode_dd"], stim["cosine"], stim["sine"]
    out = {}
    out["e_dd"] = ref.error_dd(z, q, config.modulation)
    out["e"] = out["e_dd"] if dd else ref.error_cma(z, config.radius)
    out["pd"] = ref.phase_detector(z, q) if dd else 0
    out["eps_fb"] = ref.eps_feedback(out["e"], config.mu_fb) if dd else (0, 0)
    out["eps_ff"] = ref.eps_feedforward(out["e"], cosine, sine, config.mu_ff_dd if dd else config.mu_ff_cma)
    out["eps_ff_slot"] = state.eps_ff[0]
    out["eps_fb_slot"] = state.eps_fb[0]
    state.eps_ff = state.eps_ff[1:] + [out["eps_ff"]]
    state.eps_fb = state.eps_fb[1:] + [out["eps_fb"]]
    return out


def error_stimulus(rng, symbol):
    config = symbol.config
    stim = {}
    z = corner_z(rng, config.modulation)
    if rng.random() < 0.15:
        # z >> 6 = +-512 puts the CMA product half way for an odd weight
        z = (rng.choice([512, -512]) * 64 + rng.randrange(64), z[1])
    stim["z"] = z
    choice = rng.random()
    if choice < 0.6:
        stim["q"] = ref.slice_point(z, config.modulation)
    elif choice < 0.9:
        stim["q"] = (rng.randrange(-8, 8) * 2 + 1, rng.randrange(-8, 8) * 2 + 1)
    else:
        stim["q"] = (random_signed(rng, 5), random_signed(rng, 5))
    stim["mode_dd"] = rng.random() < 0.55
    stim["lock"] = rng.random() < 0.5
    stim["dec"] = (rng.randrange(16), rng.randrange(16))
    choice = rng.random()
    if choice < 0.4:
        stim["cosine"], stim["sine"] = ref.sincos(rng.randrange(1024))
    elif choice < 0.6:
        stim["cosine"], stim["sine"] = rng.choice([1024, -1024]), rng.choice([0, 1024, -1024])
    elif choice < 0.8:
        stim["cosine"], stim["sine"] = random_signed(rng, 12), random_signed(rng, 12)
    else:
        stim["cosine"], stim["sine"] = rng.choice([2047, -2048, -2047]), rng.choice([2047, -2048, -2047, 0])
    return stim


def build_error_unit(folder, seed):
    rng = random.Random(seed)
    plan = Plan(rng, ALL_CHANNELS, random_config, turns=70, max_turn=12)
    inputs = [("rst_n", 1), ("advance", 1), ("restart", 1), ("xchg", 1), ("state_d", 196), ("cur_chan", 2),
              ("modulation", 3), ("radius", 22), ("mu_ff_cma", 4), ("mu_ff_dd", 4), ("mu_fb", 4), ("issue", 1),
              ("y_valid", 1), ("z_valid", 1), ("z_re", 18), ("z_im", 18), ("q_re", 5), ("q_im", 5), ("dec_i", 4), ("dec_q", 4),
              ("mode_dd", 1), ("lock", 1), ("back_cosine", 12), ("back_sine", 12)]
    outputs = [("state_q", 196), ("e_dd_valid", 1), ("e_dd_re", 18), ("e_dd_im", 18), ("pd_valid", 1),
               ("pd", 24), ("e_re", 19), ("e_im", 19), ("eps_ff_re", 14), ("eps_ff_im", 14), ("eps_fb_re", 14),
               ("eps_fb_im", 14), ("push", 1), ("push_data", 11)]
    bench = Bench(plan, inputs, outputs, seed, controls={"issue", "y_valid", "z_valid"})
    bench.every_cycle = {"e_dd_valid": 0, "pd_valid": 0, "push": 0}
    exchange_states = run_model(plan, lambda symbol, state: error_stimulus(rng, symbol), error_step, ErrorState)
    fix_restart_exchanges(plan, exchange_states, ErrorState())
    apply_exchanges(bench, plan, exchange_states, ErrorState.pack)
    apply_config(bench, plan, ["cur_chan", "modulation", "radius", "mu_ff_cma", "mu_ff_dd", "mu_fb"])
    for symbol in plan.symbols:
        stim, out = symbol.stim, symbol.out
        bench.symbol_input(symbol, [-1], "issue", 1)
        bench.symbol_input(symbol, [3], "y_valid", 1)
        bench.symbol_input(symbol, [6], "z_valid", 1)
        bench.symbol_input(symbol, range(6, 10), "z_re", stim["z"][0])
        bench.symbol_input(symbol, range(6, 10), "z_im", stim["z"][1])
        bench.symbol_input(symbol, range(7, 11), "q_re", stim["q"][0])
        bench.symbol_input(symbol, range(7, 11), "q_im", stim["q"][1])
        bench.symbol_input(symbol, [7], "dec_i", stim["dec"][0])
        bench.symbol_input(symbol, [7], "dec_q", stim["dec"][1])
        bench.symbol_input(symbol, [7], "mode_dd", int(stim["mode_dd"]))
        bench.symbol_input(symbol, [7], "lock", int(stim["lock"]))
        bench.symbol_input(symbol, range(8, 12), "back_cosine", stim["cosine"])
        bench.symbol_input(symbol, range(8, 12), "back_sine", stim["sine"])
        bench.symbol_expect(symbol, [8], "e_dd_valid", 1)
        bench.symbol_expect(symbol, [8], "pd_valid", 1)
        bench.symbol_expect(symbol, range(8, 12), "e_dd_re", out["e_dd"][0])
        bench.symbol_expect(symbol, range(8, 12), "e_dd_im", out["e_dd"][1])
        bench.symbol_expect(symbol, [8], "pd", out["pd"])
        bench.symbol_expect(symbol, range(10, 12), "e_re", out["e"][0])
        bench.symbol_expect(symbol, range(10, 12), "e_im", out["e"][1])
        bench.symbol_expect(symbol, range(0, 4), "eps_ff_re", out["eps_ff_slot"][0])
        bench.symbol_expect(symbol, range(0, 4), "eps_ff_im", out["eps_ff_slot"][1])
        bench.symbol_expect(symbol, range(3, 7), "eps_fb_re", out["eps_fb_slot"][0])
        bench.symbol_expect(symbol, range(3, 7), "eps_fb_im", out["eps_fb_slot"][1])
        data = (symbol.chan << 9) | (int(stim["lock"]) << 8) | (stim["dec"][1] << 4) | stim["dec"][0]
        if plan.alive(symbol, symbol.I + 8):
            bench.expect_first[symbol.I + 8]["push"] = 1
        bench.symbol_expect(symbol, range(8, 12), "push_data", data)
    return bench.write(folder)


# phase loop

class PhaseState:
    def __init__(self):
        self.phi = 0
        self.f = 0
        self.pd_pending = 0

    def snapshot(self):
        copy = PhaseState()
        copy.phi, copy.f, copy.pd_pending = self.phi, self.f, self.pd_pending
        return copy

    def pack(self):
        return (unsigned(self.pd_pending, 24) << 48) | (unsigned(self.f, 24) << 24) | self.phi


def phase_step(state, pd, config):
    out = {"phi": state.phi, "pd_previous": state.pd_pending}
    state.phi, state.f = ref.phase_step(state.phi, state.f, state.pd_pending, config.kp, config.ki)
    state.pd_pending = pd
    out["after"] = state.snapshot()
    return out


def phase_stimulus(rng):
    choice = rng.random()
    if choice < 0.5:
        return rng.randrange(-(1 << 22), 1 << 22)
    if choice < 0.7:
        return random_signed(rng, 24)
    if choice < 0.85:
        return extreme_signed(rng, 24)
    shift = rng.randrange(1, 24)
    return rng.choice([1, -1]) * ((1 << (shift - 1)) + (rng.randrange(1 << (23 - shift)) << shift))


def build_phase_loop(folder, seed):
    rng = random.Random(seed)
    plan = Plan(rng, ALL_CHANNELS, random_config, turns=70, max_turn=12)
    inputs = [("advance", 1), ("xchg", 1), ("state_d", 72), ("kp", 5), ("ki", 5), ("y_valid", 1), ("step", 1),
              ("pd_valid", 1), ("pd", 24)]
    outputs = [("state_q", 72), ("phase", 10)]
    bench = Bench(plan, inputs, outputs, seed, controls={"y_valid", "step", "pd_valid"})
    exchange_states = run_model(plan, lambda symbol, state: phase_stimulus(rng), phase_step, PhaseState)
    fix_restart_exchanges(plan, exchange_states, PhaseState())
    apply_exchanges(bench, plan, exchange_states, PhaseState.pack)
    apply_config(bench, plan, ["kp", "ki"])
    for symbol in plan.symbols:
        bench.symbol_input(symbol, [3], "y_valid", 1)
        bench.symbol_input(symbol, [5], "step", 1)
        bench.symbol_input(symbol, [8], "pd_valid", 1)
        bench.symbol_input(symbol, [8], "pd", symbol.stim)
        bench.symbol_expect(symbol, range(2, 6), "phase", symbol.out["phi"] >> 14)
        after = symbol.out["after"].snapshot()
        after.pd_pending = symbol.out["pd_previous"]
        bench.symbol_expect(symbol, range(6, 9), "state_q", after.pack())
    return bench.write(folder)


# MSE monitor

class MseState:
    def __init__(self):
        self.mse = ref.MSE_MAX
        self.last_dd = False

    def snapshot(self):
        copy = MseState()
        copy.mse, copy.last_dd = self.mse, self.last_dd
        return copy

    def pack(self):
        return (int(self.last_dd) << 20) | self.mse


def mse_step(state, e_dd, config):
    out = {}
    out["mode_dd"] = ref.mode_of_symbol(config.mode, state.last_dd, state.mse, config.dd_thr)
    out["lock"] = (state.mse >> 4) < config.lock_thr
    state.mse = ref.mse_step(state.mse, e_dd, config.modulation)
    state.last_dd = out["mode_dd"]
    out["after"] = state.snapshot()
    out["lock_next"] = (state.mse >> 4) < config.lock_thr
    return out


def mse_stimulus(rng, symbol):
    step = ref.grid(symbol.config.modulation)[0]
    phase = (symbol.index // 40) % 3
    if rng.random() < 0.05 or phase == 0:
        return (extreme_signed(rng, 18), random_signed(rng, 18))
    spread = (1 << step) >> (2 if phase == 1 else 5)
    return (rng.randint(-spread, spread), rng.randint(-spread, spread))


def mse_config(rng, chan):
    config = random_config(rng, chan)
    config.mode = rng.choice([0, 0, 1, 2, 3])
    return config


def status_expectations(bench, plan, outcomes):
    """Status words as seen in every clock cycle, held cycles included.

    Each symbol updates its channel in the advancing cycle of its I + 11, and the restart clears all. A lock
    bit of the running channel that differs from its kept MSE against the running lock_thr is flagged on the
    next clock edge and rewritten on the one after, unless a symbol's update or the restart comes first.
    """
    updates = {}
    for symbol in plan.symbols:
        if plan.alive(symbol, symbol.I + 11):
            updates[symbol.I + 11] = (symbol.chan, outcomes(symbol))
    mse = [0xFFFF] * 4
    lock = [0] * 4
    dd = [0] * 4
    stale = False
    for position, (contract, advance, restart, reset) in enumerate(plan.real_cycles()):
        bench.set_expect_real(position, "status_mse", sum(mse[c] << (16 * c) for c in range(4)))
        bench.set_expect_real(position, "status_lock", sum(lock[c] << c for c in range(4)))
        bench.set_expect_real(position, "status_dd", sum(dd[c] << c for c in range(4)))

        # the next edge
        owner = plan.cfg_owner[contract]
        below = int(mse[owner] < plan.cfg[contract].lock_thr)
        mismatch = lock[owner] != below
        if reset or restart:
            mse, lock, dd = [0xFFFF] * 4, [0] * 4, [0] * 4
            mismatch = mismatch and not reset
        elif advance and contract in updates:
            chan, (value, locked, directed) = updates[contract]
            mse[chan], lock[chan], dd[chan] = value, int(locked), int(directed)
            if stale and chan != owner:
                lock[owner] = below
        elif stale:
            lock[owner] = below
        stale = mismatch


def build_mse_monitor(folder, seed):
    rng = random.Random(seed)
    plan = Plan(rng, ALL_CHANNELS, mse_config, turns=90, max_turn=16)
    inputs = [("rst_n", 1), ("advance", 1), ("restart", 1), ("xchg", 1), ("state_d", 21), ("cur_chan", 2),
              ("modulation", 3), ("mode", 2), ("dd_thr", 16), ("lock_thr", 16), ("y_valid", 1),
              ("e_dd_valid", 1), ("e_dd_re", 18), ("e_dd_im", 18)]
    outputs = [("state_q", 21), ("mode_dd", 1), ("lock", 1), ("status_mse", 64), ("status_lock", 4),
               ("status_dd", 4)]
    bench = Bench(plan, inputs, outputs, seed, controls={"y_valid", "e_dd_valid"})
    exchange_states = run_model(plan, lambda symbol, state: mse_stimulus(rng, symbol), mse_step, MseState)
    fix_restart_exchanges(plan, exchange_states, MseState())
    apply_exchanges(bench, plan, exchange_states, MseState.pack)
    apply_config(bench, plan, ["cur_chan", "modulation", "mode", "dd_thr", "lock_thr"])
    for symbol in plan.symbols:
        out = symbol.out
        bench.symbol_input(symbol, [3], "y_valid", 1)
        bench.symbol_input(symbol, [8], "e_dd_valid", 1)
        bench.symbol_input(symbol, range(8, 12), "e_dd_re", symbol.stim[0])
        bench.symbol_input(symbol, range(8, 12), "e_dd_im", symbol.stim[1])
        bench.symbol_expect(symbol, [7], "mode_dd", int(out["mode_dd"]))
        bench.symbol_expect(symbol, [7], "lock", int(out["lock"]))
        bench.symbol_expect(symbol, range(11, 15), "state_q", out["after"].pack())
    status_expectations(bench, plan, lambda s: (s.out["after"].mse >> 4,
                                                (s.out["after"].mse >> 4) < plan.cfg[s.I + 11].lock_thr,
                                                s.out["mode_dd"]))
    return bench.write(folder)


# centre: every unit connected

class CentreState(ref.ChannelState):
    def snapshot(self):
        copy = CentreState()
        copy.__dict__.update({k: (list(v) if isinstance(v, list) else v) for k, v in self.__dict__.items()})
        return copy

    def pack(self):
        error = ErrorState()
        error.eps_ff, error.eps_fb = self.eps_ff, self.eps_fb
        phase = PhaseState()
        phase.phi, phase.f, phase.pd_pending = self.phi, self.f, self.pd_pending
        mse = MseState()
        mse.mse, mse.last_dd = self.mse, self.last_dd
        return (error.pack() << 103) | (phase.pack() << 31) | (mse.pack() << 10) | pair(self.q, 5)


def centre_stimulus(rng, symbol, state, noise):
    config = symbol.config
    if rng.random() < 0.08:
        return (extreme_signed(rng, 18), random_signed(rng, 18)), (random_signed(rng, 18), extreme_signed(rng, 18))
    step, largest = ref.grid(config.modulation)
    while True:
        point = (rng.randrange(-largest, largest + 1, 2), rng.randrange(-largest, largest + 1, 2))
        if ref.slice_point((point[0] << step, point[1] << step), config.modulation) == point:
            break
    spread = noise[symbol.chan] >> (13 - step)
    z = (clamp18((point[0] << step) + rng.randint(-spread, spread)),
         clamp18((point[1] << step) + rng.randint(-spread, spread)))
    fb = (rng.randint(-6000, 6000), rng.randint(-6000, 6000))
    yd = (z[0] + fb[0], z[1] + fb[1])
    cosine, sine = ref.sincos(state.phi >> 14)
    y = (clamp18(round((yd[0] * cosine - yd[1] * sine) / 2047)), clamp18(round((yd[1] * cosine + yd[0] * sine) / 2047)))
    return y, fb


def centre_config(rng, chan):
    config = random_config(rng, chan)
    config.kp = rng.choice([config.kp, rng.randrange(8, 16)])
    config.ki = rng.choice([config.ki, rng.randrange(14, 24)])
    config.dd_thr = rng.choice([config.dd_thr, rng.randrange(4000, 50000)])
    config.lock_thr = rng.choice([config.lock_thr, rng.randrange(4000, 50000)])
    return config


def build_centre(folder, seed):
    rng = random.Random(seed)
    plan = Plan(rng, ALL_CHANNELS, centre_config, turns=90, max_turn=16)
    noise = {chan: rng.choice([200, 600, 1500, 3000]) for chan in ALL_CHANNELS}
    inputs = [("rst_n", 1), ("advance", 1), ("restart", 1), ("xchg", 1), ("state_d", 299), ("cur_chan", 2),
              ("modulation", 3), ("mode", 2), ("radius", 22), ("mu_ff_cma", 4), ("mu_ff_dd", 4), ("mu_fb", 4),
              ("kp", 5), ("ki", 5), ("dd_thr", 16), ("lock_thr", 16), ("issue", 1), ("y_valid", 1), ("y_re", 18),
              ("y_im", 18), ("fb_re", 18), ("fb_im", 18)]
    outputs = [("state_q", 299), ("yd_valid", 1), ("yd_re", 18), ("yd_im", 18), ("z_re", 18), ("z_im", 18),
               ("q_re", 5), ("q_im", 5), ("push", 1), ("push_data", 11), ("e_re", 19), ("e_im", 19),
               ("eps_ff_re", 14), ("eps_ff_im", 14), ("eps_fb_re", 14), ("eps_fb_im", 14), ("phase", 10),
               ("status_mse", 64), ("status_lock", 4), ("status_dd", 4)]
    bench = Bench(plan, inputs, outputs, seed, controls={"issue", "y_valid"})
    bench.every_cycle = {"yd_valid": 0, "push": 0}

    def step(state, stim, config):
        return state.step(stim[0], stim[1], config)

    exchange_states = run_model(plan, lambda symbol, state: centre_stimulus(rng, symbol, state, noise), step,
                                CentreState)
    fix_restart_exchanges(plan, exchange_states, CentreState())
    apply_exchanges(bench, plan, exchange_states, CentreState.pack)
    apply_config(bench, plan, ["cur_chan", "modulation", "mode", "radius", "mu_ff_cma", "mu_ff_dd", "mu_fb",
                               "kp", "ki", "dd_thr", "lock_thr"])
    for symbol in plan.symbols:
        (y, fb), out = symbol.stim, symbol.out
        bench.symbol_input(symbol, [-1], "issue", 1)
        bench.symbol_input(symbol, [3], "y_valid", 1)
        bench.symbol_input(symbol, [3], "y_re", y[0])
        bench.symbol_input(symbol, [3], "y_im", y[1])
        bench.symbol_input(symbol, [5], "fb_re", fb[0])
        bench.symbol_input(symbol, [5], "fb_im", fb[1])
        bench.symbol_expect(symbol, range(2, 6), "phase", out["phase"])
        bench.symbol_expect(symbol, [5], "yd_valid", 1)
        bench.symbol_expect(symbol, range(5, 9), "yd_re", out["yd"][0])
        bench.symbol_expect(symbol, range(5, 9), "yd_im", out["yd"][1])
        bench.symbol_expect(symbol, range(6, 10), "z_re", out["z"][0])
        bench.symbol_expect(symbol, range(6, 10), "z_im", out["z"][1])
        bench.symbol_expect(symbol, range(7, 11), "q_re", out["q"][0])
        bench.symbol_expect(symbol, range(7, 11), "q_im", out["q"][1])
        data = (symbol.chan << 9) | (int(out["lock"]) << 8) | (out["dec"][1] << 4) | out["dec"][0]
        if plan.alive(symbol, symbol.I + 8):
            bench.expect_first[symbol.I + 8]["push"] = 1
        bench.symbol_expect(symbol, range(8, 12), "push_data", data)
        bench.symbol_expect(symbol, range(10, 12), "e_re", out["e"][0])
        bench.symbol_expect(symbol, range(10, 12), "e_im", out["e"][1])
        bench.symbol_expect(symbol, range(0, 4), "eps_ff_re", out["eps_ff_slot"][0])
        bench.symbol_expect(symbol, range(0, 4), "eps_ff_im", out["eps_ff_slot"][1])
        bench.symbol_expect(symbol, range(3, 7), "eps_fb_re", out["eps_fb_slot"][0])
        bench.symbol_expect(symbol, range(3, 7), "eps_fb_im", out["eps_fb_slot"][1])
    status_expectations(bench, plan, lambda s: (s.out["mse"] >> 4, (s.out["mse"] >> 4) < plan.cfg[s.I + 11].lock_thr,
                                                s.out["mode_dd"]))
    modes = [s.out["mode_dd"] for s in plan.symbols]
    locks = [s.out["lock"] for s in plan.symbols]
    print(f"centre: {len(plan.symbols)} symbols, {sum(modes)} decision-directed, {sum(locks)} locked")
    return bench.write(folder)


BENCHES = {
    "sincos_table": build_sincos,
    "derotator": build_derotator,
    "slicer": build_slicer,
    "error_unit": build_error_unit,
    "phase_loop": build_phase_loop,
    "mse_monitor": build_mse_monitor,
    "centre": build_centre,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="build/centre/vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("benches", nargs="*", default=list(BENCHES))
    args = parser.parse_args()
    for name in args.benches:
        cycles = BENCHES[name](pathlib.Path(args.out) / name, args.seed * 1000 + sorted(BENCHES).index(name))
        print(f"{name}: {cycles} cycles")


if __name__ == "__main__":
    main()
