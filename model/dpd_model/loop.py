# Neighbours of the estimator: reference, actuator, amplifiers and coupler

import math
import random
from dataclasses import dataclass

import numpy as np

from . import basis
from .basis import HISTORY
from .fixed import rnd

FULL_SCALE = 1 << 15

# low-pass of about 0.28 of the sample rate, integer taps
SHAPING = (-2, 0, 10, -11, -20, 75, 154, 75, -20, -11, 10, 0, -2)


class Reference:
    """Four independent band-limited beams in Q1.15.

    Only integer arithmetic is used, so the beats are the same on every machine."""

    def __init__(self, seed, rms=0.25, wideband=False):
        self.random = random.Random(seed)
        self.shaping = (1,) if wideband else SHAPING
        uniform_rms = FULL_SCALE / math.sqrt(3)
        shaping_gain = math.sqrt(sum(tap * tap for tap in self.shaping))
        self.level = round(rms / math.sqrt(2) * FULL_SCALE / (uniform_rms * shaping_gain) * (1 << 20))
        self.tail = np.zeros((len(self.shaping) - 1, 4, 2), dtype=np.int64)

    def beats(self, count):
        white = np.array([self.random.randrange(-FULL_SCALE, FULL_SCALE) for _ in range(count * 8)],
                         dtype=np.int64).reshape(count, 4, 2)
        history = len(self.shaping) - 1
        padded = np.concatenate([self.tail, white])
        self.tail = padded[len(padded) - history:]
        shaped = np.zeros_like(white)
        for offset, tap in enumerate(self.shaping):
            shaped += tap * padded[history - offset:history - offset + count]
        return np.clip(rnd(shaped * self.level, 20), -FULL_SCALE, FULL_SCALE - 1)


# complex arithmetic on (re, im) pairs of float arrays, written out so that no
# fused or vectorized complex kernel can change a rounding between machines
def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def cadd(a, b):
    return a[0] + b[0], a[1] + b[1]


def cscale(a, factor):
    return a[0] * factor, a[1] * factor


def power(a):
    return a[0] * a[0] + a[1] * a[1]


def delayed(a, samples):
    out = []
    for part in a:
        shifted = np.zeros_like(part)
        shifted[samples:] = part[:len(part) - samples]
        out.append(shifted)
    return tuple(out)


@dataclass
class Amplifier:
    """Memory polynomial with mild compression, AM/PM and crosstalk to the next beam."""

    linear: tuple = (1.0, -0.02)
    third: tuple = ((-0.10, 0.03), (-0.12, 0.02), (-0.09, 0.04), (-0.11, 0.025))
    fifth: tuple = (0.012, -0.004)
    memory: tuple = (0.04, 0.02)
    memory_third: tuple = (-0.015, 0.005)
    crosstalk: tuple = (-0.02, 0.01)

    def output(self, drive):
        """drive[b] is beam b's actuator output; returns the coupler sum."""
        total = (np.zeros_like(drive[0][0]), np.zeros_like(drive[0][0]))
        for beam in range(4):
            u = drive[beam]
            previous = delayed(u, 1)
            neighbour = drive[(beam + 1) % 4]
            level = power(u)
            gain = (self.linear[0] + self.third[beam][0] * level + self.fifth[0] * level * level,
                    self.linear[1] + self.third[beam][1] * level + self.fifth[1] * level * level)
            out = cmul(u, gain)
            out = cadd(out, cmul(previous, self.memory))
            out = cadd(out, cmul(cscale(previous, power(previous)), self.memory_third))
            out = cadd(out, cmul(cscale(u, power(neighbour)), self.crosstalk))
            total = cadd(total, out)
        return total


def actuate(reference_beats, x):
    """Each beam's output is the sum of its own 16 weighted terms."""
    history = np.zeros((HISTORY, 4, 2), dtype=np.int64)
    phi = basis.terms(np.concatenate([history, reference_beats]))
    drive = []
    for beam in range(4):
        out = (np.zeros(phi.shape[0]), np.zeros(phi.shape[0]))
        for index in basis.beam_terms(beam):
            term = (phi[:, index, 0] / FULL_SCALE, phi[:, index, 1] / FULL_SCALE)
            weight = (x[index][0] / (1 << 24), x[index][1] / (1 << 24))
            out = cadd(out, cmul(term, weight))
        drive.append(out)
    return drive


def quantize(value):
    scaled = np.floor(value * FULL_SCALE + 0.5)
    return np.clip(scaled, -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)


@dataclass
class Loop:
    """Reference generator, actuator, amplifiers and observation receiver.

    The observation beat accepted at edge k carries the coupler output of the
    reference beat at edge k - delay, times the loop gain."""

    delay: int = 20
    seed: int = 1
    rms: float = 0.25
    wideband: bool = False
    loop_gain: tuple = (0.2, -0.15)
    amplifier: Amplifier = None

    def __post_init__(self):
        self.reference = Reference(self.seed, self.rms, self.wideband)
        if self.amplifier is None:
            self.amplifier = Amplifier()

    def gain_register(self):
        """GAIN that undoes the loop gain, Q4.12."""
        re, im = self.loop_gain
        magnitude = re * re + im * im
        return round(re / magnitude * 4096), round(-im / magnitude * 4096)

    def run(self, x, count):
        """Stream count beats of both streams with coefficients x live."""
        reference_beats = self.reference.beats(count)
        coupler = self.amplifier.output(actuate(reference_beats, x))
        observed = delayed(cmul(coupler, self.loop_gain), self.delay)
        observation_beats = np.stack([quantize(observed[0]), quantize(observed[1])], axis=1)
        return reference_beats, observation_beats


def error_power_db(reference_beats, observation_beats, delay, gain, first=HISTORY):
    """Power of e(n) against that of sum_b x_b(n), over every aligned beat from first."""
    last = len(reference_beats) - delay
    reference = reference_beats[first - HISTORY:last]
    observation = observation_beats[first + delay:last + delay]
    error = basis.error(reference, observation, gain).astype(float)
    total = reference[HISTORY:].sum(axis=1).astype(float)
    return 10 * math.log10((error ** 2).sum() / (total ** 2).sum())


def known_terms(seed, count, limit, spread=(1 << 24) // 100):
    """Uniform beats and an observation that leaves a known combination of their terms.

    Each beam's I and Q are uniform in -limit..limit from x(-3) on, and the parts of
    a_i are uniform in -spread..spread in units of 2^-24. The observation is
    y(n) = round(sum_b x_b(n) - sum_i a_i phi_i(n)), so e(n) is that combination when
    GAIN is 1.0. Returns the reference from x(-3), the observation from y(0) and a."""
    generator = random.Random(seed)
    reference = np.array([[[generator.randint(-limit, limit) for _ in range(2)] for _ in range(4)]
                          for _ in range(count + HISTORY)], dtype=np.int64)
    weights = np.array([[generator.randint(-spread, spread) for _ in range(2)] for _ in range(basis.TERMS)],
                       dtype=np.int64)

    # exact in units of 2^-24, then round half up
    phi = basis.terms(reference)
    combination_i = phi[:, :, 0] @ weights[:, 0] - phi[:, :, 1] @ weights[:, 1]
    combination_q = phi[:, :, 0] @ weights[:, 1] + phi[:, :, 1] @ weights[:, 0]
    total = reference[HISTORY:].sum(axis=1) << 24
    observation = np.stack([rnd(total[:, 0] - combination_i, 24), rnd(total[:, 1] - combination_q, 24)], axis=1)
    return reference, np.clip(observation, -FULL_SCALE, FULL_SCALE - 1), weights
