import math
from dataclasses import dataclass

FB_TAPS = 24
FF_DELAY = 4
FB_DELAY = 3

MOD_16, MOD_32, MOD_64, MOD_128, MOD_256 = range(5)
MODE_AUTO, MODE_CMA, MODE_DD = range(3)

# grid shift s and largest level L per modulation
GRID = {
    MOD_16: (13, 3),
    MOD_32: (12, 5),
    MOD_64: (12, 7),
    MOD_128: (11, 11),
    MOD_256: (11, 15),
}

MSE_MAX = (1 << 20) - 1
PHASE_MOD = 1 << 24


def rnd(v, s):
    if s == 0:
        return v
    half = 1 << (s - 1)
    if v >= 0:
        return (v + half) >> s
    return -((-v + half) >> s)


def sat(v, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if v > high:
        return high
    if v < low:
        return low
    return v


def sgn(v):
    return 1 if v >= 0 else -1


def top12(c):
    return c >> 6


def round_away(v):
    if v >= 0:
        return int(math.floor(v + 0.5))
    return -int(math.floor(-v + 0.5))


COS_TABLE = [round_away(2047 * math.cos(2 * math.pi * t / 1024)) for t in range(1024)]
SIN_TABLE = [round_away(2047 * math.sin(2 * math.pi * t / 1024)) for t in range(1024)]


def points(modulation):
    _, level = GRID[modulation]
    result = []
    for qi in range(-level, level + 1, 2):
        for qr in range(-level, level + 1, 2):
            if modulation == MOD_32 and abs(qr) == 5 and abs(qi) == 5:
                continue
            if modulation == MOD_128 and abs(qr) >= 9 and abs(qi) >= 9:
                continue
            result.append((qr, qi))
    return result


def cma_radius(modulation):
    # E|a|^4 / E|a|^2 with a in units of zs = z >> 6
    shift, _ = GRID[modulation]
    unit = 1 << (shift - 6)
    pts = points(modulation)
    second = sum(qr * qr + qi * qi for qr, qi in pts)
    fourth = sum((qr * qr + qi * qi) ** 2 for qr, qi in pts)
    return (2 * fourth * unit * unit + second) // (2 * second)


def slice_part(v, shift, level):
    u = 2 * (v >> (shift + 1)) + 1
    return max(-level, min(level, u))


def slice_point(zr, zi, modulation):
    shift, level = GRID[modulation]
    qr = slice_part(zr, shift, level)
    qi = slice_part(zi, shift, level)
    if modulation == MOD_32 and abs(qr) == 5 and abs(qi) == 5:
        if abs(zr) < abs(zi):
            qr = 3 * sgn(qr)
        else:
            qi = 3 * sgn(qi)
    elif modulation == MOD_128 and abs(qr) >= 9 and abs(qi) >= 9:
        if abs(zr) < abs(zi):
            qr = 7 * sgn(qr)
        else:
            qi = 7 * sgn(qi)
    return qr, qi


@dataclass
class Config:
    modulation: int = MOD_256
    mode: int = MODE_AUTO
    radius: int = 0
    mu_ff_cma: int = 0
    mu_ff_dd: int = 0
    mu_fb: int = 0
    kp: int = 0
    ki: int = 0
    dd_threshold: int = 0
    lock_threshold: int = 0


def config_from_registers(step, thresh, ctrl, radius):
    return Config(
        modulation=(ctrl >> 1) & 0x7,
        mode=(ctrl >> 4) & 0x3,
        radius=radius & 0x3FFFFF,
        mu_ff_cma=step & 0xF,
        mu_ff_dd=(step >> 4) & 0xF,
        mu_fb=(step >> 8) & 0xF,
        kp=(step >> 12) & 0x1F,
        ki=(step >> 17) & 0x1F,
        dd_threshold=thresh & 0xFFFF,
        lock_threshold=(thresh >> 16) & 0xFFFF,
    )


class Equalizer:
    def __init__(self, config, ff_taps=16):
        if ff_taps not in (12, 16, 20):
            raise ValueError("ff_taps must be 12, 16 or 20")
        self.config = config
        self.ff_taps = ff_taps
        self.reset()

    def reset(self):
        taps = self.ff_taps
        self.c_re = [0] * taps
        self.c_im = [0] * taps
        self.c_re[taps // 2] = 1 << 16
        self.b_re = [0] * (FB_TAPS + 1)
        self.b_im = [0] * (FB_TAPS + 1)
        # p_re[k] = P_k[n-1] for k = 1 .. taps-1, q_re[k] = Q_k[n-2] for k = 2 .. 24
        self.p_re = [0] * (taps + 1)
        self.p_im = [0] * (taps + 1)
        self.q_re = [0] * (FB_TAPS + 2)
        self.q_im = [0] * (FB_TAPS + 2)
        # x_sign[j] = sgn(x[n-1-j]) for j = 0 .. taps+2
        self.x_sign_re = [1] * (taps + FF_DELAY - 1)
        self.x_sign_im = [1] * (taps + FF_DELAY - 1)
        # d_sign[j] = sgn(q[n-2-j]) for j = 0 .. 25
        self.d_sign_re = [1] * (FB_TAPS + FB_DELAY - 1)
        self.d_sign_im = [1] * (FB_TAPS + FB_DELAY - 1)
        # oldest first: eps_ff[n-4] .. eps_ff[n-1], eps_fb[n-3] .. eps_fb[n-1]
        self.eps_ff = [(0, 0)] * FF_DELAY
        self.eps_fb = [(0, 0)] * FB_DELAY
        self.pd_pending = 0
        self.phi = 0
        self.freq = 0
        self.mse = MSE_MAX
        self.mode_dd = False
        self.last_re = 0
        self.last_im = 0

    STATE_FIELDS = (
        "c_re", "c_im", "b_re", "b_im", "p_re", "p_im", "q_re", "q_im",
        "x_sign_re", "x_sign_im", "d_sign_re", "d_sign_im", "eps_ff", "eps_fb",
        "pd_pending", "phi", "freq", "mse", "mode_dd", "last_re", "last_im",
    )

    def save(self):
        state = {}
        for name in self.STATE_FIELDS:
            value = getattr(self, name)
            state[name] = list(value) if isinstance(value, list) else value
        return state

    def restore(self, state):
        for name in self.STATE_FIELDS:
            value = state[name]
            setattr(self, name, list(value) if isinstance(value, list) else value)

    def decide_mode(self):
        cfg = self.config
        history = self.mse >> 4
        if cfg.mode == MODE_DD:
            dd = True
        elif cfg.mode == MODE_CMA:
            dd = False
        else:
            dd = self.mode_dd or history < cfg.dd_threshold
        lock = history < cfg.lock_threshold
        return dd, lock

    def step(self, *sample):
        xr, xi = sample[0] if len(sample) == 1 else sample
        cfg = self.config
        taps = self.ff_taps
        shift, level = GRID[cfg.modulation]
        dd, lock = self.decide_mode()

        # feedforward partial sums
        p_re = self.p_re
        p_im = self.p_im
        new_p_re = [0] * (taps + 1)
        new_p_im = [0] * (taps + 1)
        for k in range(taps):
            cr = top12(self.c_re[k])
            ci = top12(self.c_im[k])
            prod_re = rnd(cr * xr - ci * xi, 4)
            prod_im = rnd(cr * xi + ci * xr, 4)
            new_p_re[k] = sat(p_re[k + 1] + prod_re, 18)
            new_p_im[k] = sat(p_im[k + 1] + prod_im, 18)
        yr = new_p_re[0]
        yi = new_p_im[0]

        # derotator
        t = self.phi >> 14
        cos = COS_TABLE[t]
        sin = SIN_TABLE[t]
        ydr = sat(rnd(yr * cos + yi * sin, 11), 18)
        ydi = sat(rnd(yi * cos - yr * sin, 11), 18)

        # feedback partial sums on q[n-1]
        lr = self.last_re
        li = self.last_im
        new_q_re = [0] * (FB_TAPS + 2)
        new_q_im = [0] * (FB_TAPS + 2)
        for k in range(1, FB_TAPS + 1):
            br = top12(self.b_re[k])
            bi = top12(self.b_im[k])
            g_re = 4 * (br * lr - bi * li)
            g_im = 4 * (br * li + bi * lr)
            new_q_re[k] = sat(self.q_re[k + 1] + g_re, 18)
            new_q_im[k] = sat(self.q_im[k + 1] + g_im, 18)
        zr = sat(ydr - new_q_re[1], 18)
        zi = sat(ydi - new_q_im[1], 18)

        # slicer
        qr, qi = slice_point(zr, zi, cfg.modulation)
        ar = qr << shift
        ai = qi << shift

        # errors
        edd_re = sat(zr - ar, 18)
        edd_im = sat(zi - ai, 18)
        if dd:
            er, ei = edd_re, edd_im
            mu_ff = cfg.mu_ff_dd
        else:
            zsr = zr >> 6
            zsi = zi >> 6
            w = (zsr * zsr + zsi * zsi - cfg.radius) >> 6
            er = sat(rnd(zsr * w, 10), 18)
            ei = sat(rnd(zsi * w, 10), 18)
            mu_ff = cfg.mu_ff_cma
        eps_ff_re = sat(rnd(-(er * cos - ei * sin), 11 + mu_ff), 14)
        eps_ff_im = sat(rnd(-(er * sin + ei * cos), 11 + mu_ff), 14)
        if dd:
            eps_fb_re = sat(rnd(er, cfg.mu_fb), 14)
            eps_fb_im = sat(rnd(ei, cfg.mu_fb), 14)
        else:
            eps_fb_re = 0
            eps_fb_im = 0

        # feedforward update with eps_ff[n-4] and sgn(x[n-4-k])
        x_sign_re = [sgn(xr)] + self.x_sign_re
        x_sign_im = [sgn(xi)] + self.x_sign_im
        upd_re, upd_im = self.eps_ff[0]
        if upd_re or upd_im:
            for k in range(taps):
                sr = x_sign_re[FF_DELAY + k]
                si = x_sign_im[FF_DELAY + k]
                self.c_re[k] = sat(self.c_re[k] + upd_re * sr + upd_im * si, 18)
                self.c_im[k] = sat(self.c_im[k] + upd_im * sr - upd_re * si, 18)

        # feedback update with eps_fb[n-3] and sgn(q[n-3-k])
        upd_re, upd_im = self.eps_fb[0]
        if upd_re or upd_im:
            for k in range(1, FB_TAPS + 1):
                sr = self.d_sign_re[k + 1]
                si = self.d_sign_im[k + 1]
                self.b_re[k] = sat(self.b_re[k] + upd_re * sr + upd_im * si, 18)
                self.b_im[k] = sat(self.b_im[k] + upd_im * sr - upd_re * si, 18)

        # phase loop on pd[n-1]
        pd = self.pd_pending
        self.phi = (self.phi + self.freq + rnd(pd, cfg.kp)) % PHASE_MOD
        self.freq = sat(self.freq + rnd(pd, cfg.ki), 24)
        self.pd_pending = zi * qr - zr * qi if dd else 0

        # mse
        es_re = sat(edd_re >> (shift - 4), 8)
        es_im = sat(edd_im >> (shift - 4), 8)
        self.mse = min(MSE_MAX, self.mse - (self.mse >> 5) + es_re * es_re + es_im * es_im)
        self.mode_dd = dd

        # shift state
        new_p_re[0] = 0
        new_p_im[0] = 0
        self.p_re = new_p_re
        self.p_im = new_p_im
        for k in range(2, FB_TAPS + 1):
            self.q_re[k] = new_q_re[k]
            self.q_im[k] = new_q_im[k]
        self.x_sign_re = x_sign_re[:-1]
        self.x_sign_im = x_sign_im[:-1]
        self.d_sign_re = [sgn(lr)] + self.d_sign_re[:-1]
        self.d_sign_im = [sgn(li)] + self.d_sign_im[:-1]
        self.eps_ff = self.eps_ff[1:] + [(eps_ff_re, eps_ff_im)]
        self.eps_fb = self.eps_fb[1:] + [(eps_fb_re, eps_fb_im)]
        self.last_re = qr
        self.last_im = qi

        self.trace = (yr, yi, ydr, ydi, zr, zi, er, ei)
        return (qr + level) >> 1, (qi + level) >> 1, int(lock)


# earlier name, still used by the centre checks
Channel = Equalizer
