import cmath
import math
import random
from dataclasses import dataclass, field

from mutare_model import GRID, points, round_away


@dataclass
class CableChannel:
    modulation: int
    seed: int
    # (delay in symbols, complex amplitude); the main path is 1.0 at delay 0
    echoes: list = field(default_factory=list)
    # carrier offset in turns per symbol, phase offset in degrees
    frequency: float = 0.0
    phase: float = 0.0
    snr_db: float = 35.0
    # feedforward gain that puts the received grid on the slicer grid
    gain: float = 1.05

    def unit(self):
        shift, _ = GRID[self.modulation]
        return (1 << (shift - 6)) / self.gain

    def generate(self, count):
        rng = random.Random(self.seed)
        constellation = points(self.modulation)
        pre = max([0] + [-d for d, _ in self.echoes])
        post = max([0] + [d for d, _ in self.echoes])
        symbols = [constellation[rng.randrange(len(constellation))]
                   for _ in range(count + pre + post)]

        energy = sum(qr * qr + qi * qi for qr, qi in constellation) / len(constellation)
        sigma = math.sqrt(energy / 10 ** (self.snr_db / 10) / 2)
        unit = self.unit()
        limit = 511

        samples = []
        clipped = 0
        for n in range(count):
            centre = n + post
            r = complex(*symbols[centre])
            for delay, amplitude in self.echoes:
                r += amplitude * complex(*symbols[centre - delay])
            angle = math.radians(self.phase) + 2 * math.pi * self.frequency * n
            r *= cmath.exp(1j * angle)
            r += complex(gauss(rng) * sigma, gauss(rng) * sigma)
            xr = round_away(r.real * unit)
            xi = round_away(r.imag * unit)
            if max(abs(xr), abs(xi)) > limit:
                clipped += 1
            samples.append((max(-limit - 1, min(limit, xr)), max(-limit - 1, min(limit, xi))))
        sent = symbols[post:post + count]
        return samples, sent, clipped


def full_scale(seed, count):
    rng = random.Random(seed)
    return [(rng.randrange(-512, 512), rng.randrange(-512, 512)) for _ in range(count)]


def gauss(rng):
    # box-muller on the seeded generator so that the stream is reproducible
    u1 = rng.random()
    u2 = rng.random()
    return math.sqrt(-2.0 * math.log(1.0 - u1)) * math.cos(2 * math.pi * u2)


def echo(delay, level_db, angle_deg):
    return delay, cmath.rect(10 ** (level_db / 20), math.radians(angle_deg))


# workload channels 0 to 3: (delay, level in dB, angle in degrees) per echo
WORKLOAD = [
    dict(echoes=[(-1, -30, 100), (2, -26, -40), (6, -31, 170), (13, -34, 60)],
         phase=1.5, frequency=2e-6, snr_db=35.0),
    dict(echoes=[(-2, -33, -120), (-1, -28, 30), (1, -29, 80), (4, -27, -150), (9, -33, 10)],
         phase=-1.0, frequency=-3e-6, snr_db=35.5),
    dict(echoes=[(-1, -31, -100), (1, -26, 140), (3, -30, -70), (8, -32, 20)],
         phase=2.0, frequency=1e-6, snr_db=36.0),
    dict(echoes=[(-1, -27, 200), (2, -28, 90), (5, -30, -20), (17, -35, 120)],
         phase=-2.0, frequency=2.5e-6, snr_db=35.0),
]


def workload_channel(profile, modulation, seed):
    if not isinstance(profile, dict):
        profile = WORKLOAD[profile]
    return CableChannel(
        modulation=modulation,
        seed=seed,
        echoes=[echo(*e) for e in profile["echoes"]],
        frequency=profile["frequency"],
        phase=profile["phase"],
        snr_db=profile["snr_db"],
    )
