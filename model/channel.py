# -----------------------------------------------------------------------------
# channel.py  Received sample burst of a ranging round
# -----------------------------------------------------------------------------

import random

import numpy

import sts_model


SAMPLE_MIN = -32
SAMPLE_MAX = 31
TAIL_SAMPLES = 64


class Path:
    def __init__(self, delay, gain_i, gain_q):
        self.delay = delay
        self.gain_i = gain_i
        self.gain_q = gain_q


class Segment:
    """Channel of one segment: first path tap, paths relative to it, and an
    optional early path of random polarity (tap, gain_i, gain_q)."""

    def __init__(self, first_tap, paths, early=None):
        self.first_tap = first_tap
        self.paths = paths
        self.early = early


def burst_length(window, segments):
    """Samples in the burst, whole words, ending 64 samples after the last slot."""
    end = sts_model.segment_start(window, segments - 1) + sts_model.PULSES * sts_model.SLOT
    end += TAIL_SAMPLES
    return (end + 7) // 8 * 8


def make_burst(seed, window, channels, banks, amplitude, noise_sigma, attack_seed=0):
    """Saturated 6-bit I and Q sample arrays, and the count of clipped values."""
    rng = random.Random(seed)
    attacker = random.Random(attack_seed)
    length = burst_length(window, len(channels))
    signal_i = numpy.zeros(length)
    signal_q = numpy.zeros(length)
    pulses = numpy.arange(sts_model.PULSES)

    # STS pulses through the channel
    for s, channel in enumerate(channels):
        polarity = sts_model.polarities(banks[s])
        slots = sts_model.segment_start(window, s) + sts_model.SLOT * pulses
        for path in channel.paths:
            index = slots + channel.first_tap + path.delay
            signal_i[index] += amplitude * path.gain_i * polarity
            signal_q[index] += amplitude * path.gain_q * polarity

        # Attacker without the STS
        if channel.early is not None:
            tap, gain_i, gain_q = channel.early
            guess = numpy.array([2 * attacker.getrandbits(1) - 1 for _ in pulses])
            signal_i[slots + tap] += amplitude * gain_i * guess
            signal_q[slots + tap] += amplitude * gain_q * guess

    # Noise and saturation
    noise = numpy.array([rng.gauss(0.0, noise_sigma) for _ in range(2 * length)])
    raw_i = numpy.rint(signal_i + noise[:length]).astype(numpy.int64)
    raw_q = numpy.rint(signal_q + noise[length:]).astype(numpy.int64)
    samples_i = numpy.clip(raw_i, SAMPLE_MIN, SAMPLE_MAX)
    samples_q = numpy.clip(raw_q, SAMPLE_MIN, SAMPLE_MAX)
    clipped = int((samples_i != raw_i).sum() + (samples_q != raw_q).sum())
    return samples_i, samples_q, clipped


def sample_words(samples_i, samples_q):
    """smp_data of every burst word as 24 hex digits, sample 7 first."""
    fields = ((samples_i & 0x3F) << 6) | (samples_q & 0x3F)
    text = [format(int(v), "03x") for v in fields]
    return ["".join(reversed(text[k:k + 8])) for k in range(0, len(text), 8)]
