from dataclasses import dataclass, field

import numpy as np

from sfn_echo_model import (PILOTS, SUBCARRIERS, pilot_gold, pilot_positions, reference_type, signature_bits,
                            true_index)

SYMBOL_SECONDS = 1e-3 / 12
SYMBOLS_PER_SUBFRAME = 12
SYMBOLS_PER_FRAME = 120
FRAMES = 1024
FREQUENCY_STEP_HZ = 1.0 / (SYMBOL_SECONDS * (1 << 20))
FULL_SCALE = 32767


@dataclass
class Path:
    delay: float                      # bins of 2 samples, any real value
    gain: complex                     # contribution of one pilot to the matched lane sum
    doppler: float = 0.0              # Hz


@dataclass
class Site:
    seed: int
    paths: list = field(default_factory=list)


# SYMBOL TIMING

def symbol_tags(time):
    """Tags (frame, slot, symbol) of an unwrapped symbol time counted from frame 0."""
    frame = (time // SYMBOLS_PER_FRAME) % FRAMES
    within_frame = time % SYMBOLS_PER_FRAME
    slot = 2 * (within_frame // SYMBOLS_PER_SUBFRAME) + (within_frame % SYMBOLS_PER_SUBFRAME) // 6
    return frame, slot, within_frame % 6


def subframe_start(frame, subframe):
    return SYMBOLS_PER_FRAME * frame + SYMBOLS_PER_SUBFRAME * subframe


def reference_times(frame, subframe):
    start = subframe_start(frame, subframe)
    return [start + 2, start + 6, start + 10]


def is_reference_position(time):
    _, slot, symbol = symbol_tags(time)
    return reference_type(slot, symbol) is not None


def frequency_word(hertz):
    return int(round(hertz / FREQUENCY_STEP_HZ))


# SITE SIGNATURES

def signature(seed):
    bits = signature_bits(seed)
    return (1 - 2 * bits[0::2]) + 1j * (1 - 2 * bits[1::2])


def point_spread_taps():
    """Taps PSF[0..16]: real part of the response of an on-grid path, averaged over both symbol types."""
    offsets = np.arange(-8, 9)
    response = np.zeros(len(offsets))
    for odd in (0, 1):
        indices = true_index(pilot_positions(odd))
        phases = 2 * np.pi * 2 * offsets[:, None] * indices[None, :] / 1024
        response += np.real(np.exp(1j * phases).sum(axis=1)) / PILOTS / 2
    return [int(round(FULL_SCALE * value)) & 0xFFFF for value in response]


# SUBCARRIER WORDS

def quantise(values):
    in_phase = np.clip(np.round(values.real), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    quadrature = np.clip(np.round(values.imag), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    return (in_phase & 0xFFFF) | (quadrature & 0xFFFF) << 16


class SignalGenerator:
    def __init__(self, sites, n_id, noise, data_level, rng):
        self.sites = sites
        self.n_id = n_id
        self.noise = noise
        self.data_level = data_level
        self.rng = rng

    def channel(self, site, indices, time):
        seconds = time * SYMBOL_SECONDS
        response = np.zeros(len(indices), dtype=complex)
        for path in site.paths:
            delay_phase = -2 * np.pi * indices * 2 * path.delay / 1024
            doppler_phase = 2 * np.pi * path.doppler * seconds
            response += path.gain * np.exp(1j * (delay_phase + doppler_phase))
        return response

    def words(self, time):
        """600 scrambled subcarrier words of the reference symbol at an unwrapped symbol time."""
        _, slot, symbol = symbol_tags(time)
        odd = reference_type(slot, symbol)
        positions = pilot_positions(odd)
        indices = true_index(positions)
        c0, c1 = pilot_gold(slot, symbol, self.n_id)

        data = self.rng.integers(0, 2, size=(2, SUBCARRIERS))
        values = self.data_level * ((1 - 2 * data[0]) + 1j * (1 - 2 * data[1])) / np.sqrt(2)

        pilots = np.zeros(PILOTS, dtype=complex)
        for site in self.sites.values():
            pilots += signature(site.seed) * self.channel(site, indices, time)
        values[positions] = (c0 + 1j * c1) * pilots

        noise = self.rng.standard_normal((2, SUBCARRIERS)) * self.noise / np.sqrt(2)
        values = values + noise[0] + 1j * noise[1]
        return quantise(values)


def matched_full_scale_words(seed, time, n_id, rng, level=16383):
    """Pilots whose lane terms at bin 0 of the seeded site are all (level, level); both word halves full scale."""
    _, slot, symbol = symbol_tags(time)
    odd = reference_type(slot, symbol)
    positions = pilot_positions(odd)
    c0, c1 = pilot_gold(slot, symbol, n_id)
    data = rng.integers(0, 2, size=(2, SUBCARRIERS))
    values = 2 * level * ((1 - 2 * data[0]) + 1j * (1 - 2 * data[1]))
    values[positions] = level * (1 + 1j) * signature(seed) * (c0 + 1j * c1)
    return quantise(values)
