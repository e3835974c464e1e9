#!/usr/bin/env python3
"""Vectors for the tap array harness: both filters on synthetic decisions and scaled errors."""

import argparse
import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import mutare_model  # noqa: E402
from mutare_model import Config, FB_TAPS, rnd, sat, top12  # noqa: E402

FB_LANES = 6
MSE_RESET = (1 << 20) - 1


def sign_bit(v):
    return 1 if v < 0 else 0


class ArrayChannel:
    def __init__(self, ff_taps):
        self.taps = ff_taps
        self.c = [(0, 0)] * ff_taps
        self.c[ff_taps // 2] = (1 << 16, 0)
        self.b = [(0, 0)] * (FB_TAPS + 1)
        self.p = [(0, 0)] * (ff_taps + 1)
        self.q = [(0, 0)] * (FB_TAPS + 2)
        self.x_signs = []
        self.d_signs = []
        self.eps_ff = [(0, 0)] * 4
        self.eps_fb = [(0, 0)] * 3
        self.last = (0, 0)
        self.count = 0

    def x_sign(self, index):
        if index < 0:
            return (0, 0)
        return self.x_signs[index]

    def d_sign(self, index):
        if index < 0:
            return (0, 0)
        return self.d_signs[index]

    @staticmethod
    def update(value, eps, sign):
        er, ei = eps
        sr = -1 if sign[0] else 1
        si = -1 if sign[1] else 1
        return (sat(value[0] + er * sr + ei * si, 18), sat(value[1] + ei * sr - er * si, 18))

    def step(self, x, decision, eps_ff, eps_fb):
        n = self.count
        xr, xi = x
        new_p = [(0, 0)] * (self.taps + 1)
        for k in range(self.taps):
            cr = top12(self.c[k][0])
            ci = top12(self.c[k][1])
            pr = rnd(cr * xr - ci * xi, 4)
            pi = rnd(cr * xi + ci * xr, 4)
            new_p[k] = (sat(self.p[k + 1][0] + pr, 18), sat(self.p[k + 1][1] + pi, 18))
        lr, li = self.last
        new_q = [(0, 0)] * (FB_TAPS + 2)
        for k in range(1, FB_TAPS + 1):
            br = top12(self.b[k][0])
            bi = top12(self.b[k][1])
            gr = 4 * (br * lr - bi * li)
            gi = 4 * (br * li + bi * lr)
            new_q[k] = (sat(self.q[k + 1][0] + gr, 18), sat(self.q[k + 1][1] + gi, 18))

        self.x_signs.append((sign_bit(xr), sign_bit(xi)))
        for k in range(self.taps):
            self.c[k] = self.update(self.c[k], self.eps_ff[0], self.x_sign(n - 4 - k))
        for k in range(1, FB_TAPS + 1):
            self.b[k] = self.update(self.b[k], self.eps_fb[0], self.d_sign(n - 3 - k))

        self.p = new_p
        self.q = new_q
        self.d_signs.append((sign_bit(decision[0]), sign_bit(decision[1])))
        self.eps_ff = self.eps_ff[1:] + [eps_ff]
        self.eps_fb = self.eps_fb[1:] + [eps_fb]
        self.last = decision
        self.count += 1
        return new_p[0], new_q[1]


class Layout:
    def __init__(self, ff_taps):
        lanes = ff_taps // 4
        self.lanes = lanes
        self.error = 0
        self.loop = self.error + 196
        self.mse = self.loop + 72
        self.slicer = self.mse + 21
        self.ff_history = self.slicer + 10
        self.ff_coefficient = self.ff_history + 6
        self.ff_sum = self.ff_coefficient + lanes * 144
        self.fb_history = self.ff_sum + (lanes - 1) * 152 + 116
        self.fb_coefficient = self.fb_history + 4
        self.fb_sum = self.fb_coefficient + FB_LANES * 144
        self.bits = self.fb_sum + (FB_LANES - 1) * 152 + 116
        self.words = (self.bits + 63) // 64

    def ff_sum_offset(self, lane):
        if lane == 0:
            return self.ff_sum + (self.lanes - 1) * 152
        return self.ff_sum + (self.lanes - 1 - lane) * 152

    def fb_sum_offset(self, lane):
        if lane == 0:
            return self.fb_sum + (FB_LANES - 1) * 152
        return self.fb_sum + (FB_LANES - 1 - lane) * 152

    def items(self):
        rows = [(self.error, 112, "eps_ff queue, 4 x {im, re}, oldest lowest"),
                (self.error + 112, 84, "eps_fb queue, 3 x {im, re}, oldest lowest"),
                (self.loop, 72, "phase loop {pd_pending, f, phi}"),
                (self.mse, 21, "{mode_dd, mse}"),
                (self.slicer, 10, "decision q[n-1] {im, re}"),
                (self.ff_history, 6, "signs of x[n-1], x[n-2], x[n-3]")]
        for j in range(self.lanes):
            rows.append((self.ff_coefficient + 144 * j, 144, "c_%d .. c_%d" % (4 * j, 4 * j + 3)))
        for j in reversed(range(1, self.lanes)):
            rows.append((self.ff_sum_offset(j), 144, "P_%d .. P_%d" % (4 * j, 4 * j + 3)))
            rows.append((self.ff_sum_offset(j) + 144, 8, "signs of x[n-%d] .. x[n-%d]" % (4 + 4 * j, 7 + 4 * j)))
        rows.append((self.ff_sum_offset(0), 108, "P_1 .. P_3"))
        rows.append((self.ff_sum_offset(0) + 108, 8, "signs of x[n-4] .. x[n-7]"))
        rows.append((self.fb_history, 4, "signs of q[n-2], q[n-3]"))
        for j in range(FB_LANES):
            rows.append((self.fb_coefficient + 144 * j, 144, "b_%d .. b_%d" % (4 * j + 1, 4 * j + 4)))
        for j in reversed(range(1, FB_LANES)):
            rows.append((self.fb_sum_offset(j), 144, "Q_%d .. Q_%d" % (4 * j + 1, 4 * j + 4)))
            rows.append((self.fb_sum_offset(j) + 144, 8, "signs of q[n-%d] .. q[n-%d]" % (4 + 4 * j, 7 + 4 * j)))
        rows.append((self.fb_sum_offset(0), 108, "Q_2 .. Q_4"))
        rows.append((self.fb_sum_offset(0) + 108, 8, "signs of q[n-4] .. q[n-7]"))
        return rows


def put(record, offset, bits, value):
    value &= (1 << bits) - 1
    return record | (value << offset)


def put_complex(record, offset, bits, value):
    record = put(record, offset, bits, value[0])
    return put(record, offset + bits, bits, value[1])


def put_sign(record, offset, sign):
    return put(record, offset, 2, sign[0] | (sign[1] << 1))


def record_words(channel, layout, loop_state, mse_state):
    r = 0
    n = channel.count
    for k, value in enumerate(channel.eps_ff):
        r = put_complex(r, layout.error + 28 * k, 14, value)
    for k, value in enumerate(channel.eps_fb):
        r = put_complex(r, layout.error + 112 + 28 * k, 14, value)
    r = put(r, layout.loop, 72, loop_state)
    r = put(r, layout.mse, 21, mse_state)
    r = put_complex(r, layout.slicer, 5, channel.last)
    for k in range(3):
        r = put_sign(r, layout.ff_history + 2 * k, channel.x_sign(n - 1 - k))
    for j in range(layout.lanes):
        for s in range(4):
            r = put_complex(r, layout.ff_coefficient + 144 * j + 36 * s, 18, channel.c[4 * j + s])
            if j == 0:
                if s > 0:
                    r = put_complex(r, layout.ff_sum_offset(0) + 36 * (s - 1), 18, channel.p[s])
                r = put_sign(r, layout.ff_sum_offset(0) + 108 + 2 * s, channel.x_sign(n - 4 - s))
            else:
                r = put_complex(r, layout.ff_sum_offset(j) + 36 * s, 18, channel.p[4 * j + s])
                r = put_sign(r, layout.ff_sum_offset(j) + 144 + 2 * s, channel.x_sign(n - 4 - 4 * j - s))
    for k in range(2):
        r = put_sign(r, layout.fb_history + 2 * k, channel.d_sign(n - 2 - k))
    for j in range(FB_LANES):
        for s in range(4):
            r = put_complex(r, layout.fb_coefficient + 144 * j + 36 * s, 18, channel.b[4 * j + 1 + s])
            if j == 0:
                if s > 0:
                    r = put_complex(r, layout.fb_sum_offset(0) + 36 * (s - 1), 18, channel.q[1 + s])
                r = put_sign(r, layout.fb_sum_offset(0) + 108 + 2 * s, channel.d_sign(n - 4 - s))
            else:
                r = put_complex(r, layout.fb_sum_offset(j) + 36 * s, 18, channel.q[4 * j + 1 + s])
                r = put_sign(r, layout.fb_sum_offset(j) + 144 + 2 * s, channel.d_sign(n - 4 - 4 * j - s))
    return [(r >> (64 * i)) & ((1 << 64) - 1) for i in range(layout.words)]


def check_against_model(ff_taps, symbols, seed):
    """The transpose recurrence above must follow the model's channel step by step."""
    rng = random.Random(seed)
    config = Config(modulation=4, mode=2, mu_ff_dd=2, mu_fb=3, kp=6, ki=12)
    model_class = getattr(mutare_model, "Equalizer", None) or getattr(mutare_model, "Channel")
    model = model_class(config, ff_taps)
    ours = ArrayChannel(ff_taps)
    for n in range(symbols):
        x = (rng.randrange(-512, 512), rng.randrange(-512, 512))
        try:
            model.step(x)
        except TypeError:
            model.step(*x)
        ours.step(x, (model.last_re, model.last_im), model.eps_ff[-1], model.eps_fb[-1])
        for k in range(ff_taps):
            if (model.c_re[k], model.c_im[k]) != ours.c[k]:
                raise SystemExit("c_%d differs from the model at symbol %d" % (k, n))
        for k in range(1, ff_taps):
            if (model.p_re[k], model.p_im[k]) != ours.p[k]:
                raise SystemExit("P_%d differs from the model at symbol %d" % (k, n))
        for k in range(1, FB_TAPS + 1):
            if (model.b_re[k], model.b_im[k]) != ours.b[k]:
                raise SystemExit("b_%d differs from the model at symbol %d" % (k, n))
        for k in range(2, FB_TAPS + 1):
            if (model.q_re[k], model.q_im[k]) != ours.q[k]:
                raise SystemExit("Q_%d differs from the model at symbol %d" % (k, n))


def signed_value(rng, bits, extreme):
    pick = rng.random()
    if pick < extreme:
        return -(1 << (bits - 1))
    if pick < 2 * extreme:
        return (1 << (bits - 1)) - 1
    return rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))


def walk(rng, length, bits, step, extreme):
    values = []
    level = 0
    for _ in range(length):
        if rng.random() < extreme:
            values.append(signed_value(rng, bits, 0.5))
            continue
        level = max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, level + rng.randrange(-step, step + 1)))
        values.append(level)
    return values


def write_hex(path, values, bits):
    digits = (bits + 3) // 4
    mask = (1 << bits) - 1
    with open(path, "w") as out:
        for value in values:
            out.write("%0*x\n" % (digits, value & mask))


def pack(value, bits):
    return (value[0] & ((1 << bits) - 1)) | ((value[1] & ((1 << bits) - 1)) << bits)


def generate(out, ff_taps, seed, lengths, restart_lengths):
    os.makedirs(out, exist_ok=True)
    rng = random.Random(seed)
    layout = Layout(ff_taps)
    table = max(lengths + restart_lengths) + 8
    for c in range(4):
        decisions = [(2 * rng.randrange(16) - 15, 2 * rng.randrange(16) - 15) for _ in range(table)]
        for k in range(0, table, 37):
            decisions[k] = (0, decisions[k][1])
        # scaled errors wander, so that coefficients reach their limits, and jump now and then
        eps_ff = list(zip(walk(rng, table, 14, 3000, 0.05), walk(rng, table, 14, 3000, 0.05)))
        eps_fb = list(zip(walk(rng, table, 14, 3000, 0.05), walk(rng, table, 14, 3000, 0.05)))
        write_hex(os.path.join(out, "q_ch%d.hex" % c), [pack(v, 5) for v in decisions], 10)
        write_hex(os.path.join(out, "eps_ff_ch%d.hex" % c), [pack(v, 14) for v in eps_ff], 28)
        write_hex(os.path.join(out, "eps_fb_ch%d.hex" % c), [pack(v, 14) for v in eps_fb], 28)
        for phase, length in (("a", lengths[c]), ("b", restart_lengths[c])):
            samples = [(signed_value(rng, 10, 0.05), signed_value(rng, 10, 0.05)) for _ in range(length)]
            channel = ArrayChannel(ff_taps)
            outputs = []
            sums = []
            for n, x in enumerate(samples):
                y, fb = channel.step(x, decisions[n], eps_ff[n], eps_fb[n])
                outputs.append(pack(y, 18))
                sums.append(pack(fb, 18))
            write_hex(os.path.join(out, "smp_%s_ch%d.hex" % (phase, c)), [pack(v, 10) for v in samples], 20)
            write_hex(os.path.join(out, "y_%s_ch%d.hex" % (phase, c)), outputs, 36)
            write_hex(os.path.join(out, "fb_%s_ch%d.hex" % (phase, c)), sums, 36)
            write_hex(os.path.join(out, "record_%s_ch%d.hex" % (phase, c)),
                      record_words(channel, layout, channel.count, MSE_RESET), 64)
    with open(os.path.join(out, "lengths.hex"), "w") as lengths_file:
        for value in lengths + restart_lengths:
            lengths_file.write("%04x\n" % value)
    with open(os.path.join(out, "words.hex"), "w") as words_file:
        words_file.write("%02x\n" % layout.words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out")
    parser.add_argument("--taps", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lengths", default="400,400,400,400")
    parser.add_argument("--restart-lengths", default="0,0,0,0")
    parser.add_argument("--check-model", type=int, default=0)
    parser.add_argument("--layout", action="store_true")
    args = parser.parse_args()
    if args.check_model:
        for taps in (12, 16, 20):
            check_against_model(taps, args.check_model, args.seed)
        print("reference follows the model for %d symbols" % args.check_model)
    if args.layout:
        layout = Layout(args.taps)
        for offset, bits, name in layout.items():
            first = offset // 64
            last = (offset + bits - 1) // 64
            print("%2d-%2d  %4d-%4d  %s" % (first, last, offset, offset + bits - 1, name))
        print("record %d bits, %d words" % (layout.bits, layout.words))
    if args.out:
        lengths = [int(v) for v in args.lengths.split(",")]
        restart_lengths = [int(v) for v in args.restart_lengths.split(",")]
        generate(args.out, args.taps, args.seed, lengths, restart_lengths)


if __name__ == "__main__":
    main()
