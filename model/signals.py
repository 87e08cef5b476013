"""Test signals: shaped QPSK carriers, tones and noise, from a seeded generator."""

import numpy as np

SPAN = 8                      # pulse length each side, in symbols


def root_raised_cosine(t, rolloff):
    """Root-raised-cosine pulse at times t in symbols, peak 1 - a + 4a/pi."""
    t = np.asarray(t, dtype=float)
    a = rolloff
    result = np.empty_like(t)
    centre = np.abs(t) < 1e-9
    corner = np.abs(np.abs(t) - 1.0 / (4.0 * a)) < 1e-9
    other = ~(centre | corner)
    u = t[other]
    result[other] = ((np.sin(np.pi * u * (1 - a)) + 4 * a * u * np.cos(np.pi * u * (1 + a)))
                     / (np.pi * u * (1 - (4 * a * u) ** 2)))
    result[centre] = 1 - a + 4 * a / np.pi
    result[corner] = (a / np.sqrt(2)) * ((1 + 2 / np.pi) * np.sin(np.pi / (4 * a))
                                         + (1 - 2 / np.pi) * np.cos(np.pi / (4 * a)))
    return result


def qpsk_carrier(rng, count, symbol_rate, frequency, amplitude, rolloff=0.35):
    """Complex baseband of a shaped QPSK carrier.

    symbol_rate and frequency are fractions of the sample rate; amplitude is
    the rms of each component.
    """
    samples_per_symbol = 1.0 / symbol_rate
    symbols = int(count / samples_per_symbol) + 2 * SPAN + 2
    data = (rng.choice([-1.0, 1.0], symbols) + 1j * rng.choice([-1.0, 1.0], symbols))
    start = rng.uniform(0.0, 1.0)
    position = np.arange(count) / samples_per_symbol + start + SPAN
    nearest = np.floor(position).astype(np.int64)
    signal = np.zeros(count, dtype=complex)
    for offset in range(-SPAN, SPAN + 1):
        k = nearest + offset
        signal += data[k] * root_raised_cosine(position - k, rolloff)
    signal *= amplitude / np.sqrt(np.mean(np.abs(signal.real) ** 2) + 1e-30)
    phase = rng.uniform(0.0, 2.0 * np.pi)
    return signal * np.exp(1j * (2.0 * np.pi * frequency * np.arange(count) + phase))


def tone(count, frequency, amplitude, phase=0.0):
    """Complex tone, frequency as a fraction of the sample rate."""
    return amplitude * np.exp(1j * (2.0 * np.pi * frequency * np.arange(count) + phase))


def noise(rng, count, sigma):
    """Complex Gaussian noise, sigma the rms of each component."""
    return sigma * (rng.standard_normal(count) + 1j * rng.standard_normal(count))


def quantize(signal, bits):
    """Round to `bits`-bit two's complement components, clipping at full scale."""
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    i = np.clip(np.round(signal.real), low, high).astype(np.int64)
    q = np.clip(np.round(signal.imag), low, high).astype(np.int64)
    return i, q
