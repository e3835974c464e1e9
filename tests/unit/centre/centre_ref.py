"""Centre units as functions, composed from the reference model's arithmetic and tables."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from mutare_model import COS_TABLE, GRID, MSE_MAX, SIN_TABLE, rnd, round_away, sat  # noqa: E402,F401
import mutare_model  # noqa: E402


def sincos(index):
    return COS_TABLE[index], SIN_TABLE[index]


def grid(modulation):
    return GRID[modulation]


def derotate(y, cosine, sine):
    yr, yi = y
    return (sat(rnd(yr * cosine + yi * sine, 11), 18), sat(rnd(yi * cosine - yr * sine, 11), 18))


def slicer_input(yd, fb):
    return (sat(yd[0] - fb[0], 18), sat(yd[1] - fb[1], 18))


def slice_point(z, modulation):
    return mutare_model.slice_point(z[0], z[1], modulation)


def decision_index(q, modulation):
    largest = grid(modulation)[1]
    return (q[0] + largest) // 2, (q[1] + largest) // 2


def error_dd(z, q, modulation):
    step = grid(modulation)[0]
    return (sat(z[0] - (q[0] << step), 18), sat(z[1] - (q[1] << step), 18))


def error_cma(z, radius):
    zr, zi = z[0] >> 6, z[1] >> 6
    power = zr * zr + zi * zi
    weight = (power - radius) >> 6
    return (sat(rnd(zr * weight, 10), 18), sat(rnd(zi * weight, 10), 18))


def phase_detector(z, q):
    return z[1] * q[0] - z[0] * q[1]


def eps_feedback(e, mu_fb):
    return (sat(rnd(e[0], mu_fb), 14), sat(rnd(e[1], mu_fb), 14))


def eps_feedforward(e, cosine, sine, mu_ff):
    product_re = e[0] * cosine - e[1] * sine
    product_im = e[0] * sine + e[1] * cosine
    return (sat(rnd(-product_re, 11 + mu_ff), 14), sat(rnd(-product_im, 11 + mu_ff), 14))


def phase_step(phi, f, pd_previous, kp, ki):
    return (phi + f + rnd(pd_previous, kp)) % (1 << 24), sat(f + rnd(pd_previous, ki), 24)


def mse_step(mse, e_dd, modulation):
    step = grid(modulation)[0]
    scaled = [sat(part >> (step - 4), 8) for part in e_dd]
    power = scaled[0] ** 2 + scaled[1] ** 2
    return min(MSE_MAX, mse - (mse >> 5) + power)


def mode_of_symbol(mode, last_dd, mse, dd_threshold):
    if mode == 2:
        return True
    if mode == 1:
        return False
    return last_dd or (mse >> 4) < dd_threshold


class Config:
    def __init__(self, modulation=4, mode=0, radius=0, mu_ff_cma=0, mu_ff_dd=0, mu_fb=0, kp=0, ki=0,
                 dd_thr=0, lock_thr=0):
        self.modulation = modulation
        self.mode = mode
        self.radius = radius
        self.mu_ff_cma = mu_ff_cma
        self.mu_ff_dd = mu_ff_dd
        self.mu_fb = mu_fb
        self.kp = kp
        self.ki = ki
        self.dd_thr = dd_thr
        self.lock_thr = lock_thr


class ChannelState:
    """Loop state of one channel between its symbols, the reset record at construction."""

    def __init__(self):
        self.phi = 0
        self.f = 0
        self.pd_pending = 0
        self.q = (0, 0)
        self.mse = MSE_MAX
        self.last_dd = False
        self.eps_ff = [(0, 0)] * 4
        self.eps_fb = [(0, 0)] * 3

    def step(self, y, fb, cfg):
        """One issued symbol; returns every intermediate value."""
        out = {}
        out["phi"], out["f"], out["pd_pending"] = self.phi, self.f, self.pd_pending
        out["q_previous"] = self.q
        index = self.phi >> 14
        cosine, sine = sincos(index)
        out["phase"], out["cosine"], out["sine"] = index, cosine, sine
        out["y"], out["fb"] = y, fb
        yd = derotate(y, cosine, sine)
        z = slicer_input(yd, fb)
        q = slice_point(z, cfg.modulation)
        out["yd"], out["z"], out["q"] = yd, z, q
        out["dec"] = decision_index(q, cfg.modulation)
        dd = mode_of_symbol(cfg.mode, self.last_dd, self.mse, cfg.dd_thr)
        out["mode_dd"] = dd
        out["lock"] = (self.mse >> 4) < cfg.lock_thr
        e_dd = error_dd(z, q, cfg.modulation)
        e_cma = error_cma(z, cfg.radius)
        e = e_dd if dd else e_cma
        out["e_dd"], out["e_cma"], out["e"] = e_dd, e_cma, e
        pd = phase_detector(z, q) if dd else 0
        out["pd"] = pd
        out["eps_fb"] = eps_feedback(e, cfg.mu_fb) if dd else (0, 0)
        out["eps_ff"] = eps_feedforward(e, cosine, sine, cfg.mu_ff_dd if dd else cfg.mu_ff_cma)
        # errors presented with this issue slot
        out["eps_ff_slot"] = self.eps_ff[0]
        out["eps_fb_slot"] = self.eps_fb[0]
        self.eps_ff = self.eps_ff[1:] + [out["eps_ff"]]
        self.eps_fb = self.eps_fb[1:] + [out["eps_fb"]]
        self.phi, self.f = phase_step(self.phi, self.f, self.pd_pending, cfg.kp, cfg.ki)
        self.pd_pending = pd
        self.q = q
        self.mse = mse_step(self.mse, e_dd, cfg.modulation)
        self.last_dd = dd
        out["mse"] = self.mse
        out["lock_next"] = (self.mse >> 4) < cfg.lock_thr
        return out
