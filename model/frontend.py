# Synthetic front-end snapshots: GLONASS channels, noise and 2-bit quantization

from dataclasses import dataclass

import numpy as np

import valga_model as model

SAMPLE_RATE = 16.384e6
BIN_WIDTH = SAMPLE_RATE / 2 / model.POINTS
CHANNEL_SPACING = 562.5e3
CHANNEL_OFFSET = 140.625e3


def channel_frequency(channel):
    return CHANNEL_OFFSET + CHANNEL_SPACING * channel


def bin_frequency(position):
    """Frequency after the mix of a (possibly fractional) bin, bins from 1,024 on being negative."""
    if position >= model.POINTS / 2:
        position -= model.POINTS
    return position * BIN_WIDTH


def frequency_bin(frequency):
    return frequency / BIN_WIDTH % model.POINTS


def slot_channel(slot):
    return slot - 7


@dataclass
class Satellite:
    frequency: float
    phase: float
    amplitude: float
    carrier_phase: float = 0.0
    first_sample: int = 0
    last_sample: int = model.SAMPLES

    def chips(self, sample_count=model.SAMPLES):
        samples = np.arange(sample_count, dtype=np.float64)
        position = np.floor((8192.0 * self.phase + 511.0 * samples) / model.PHASE_UNIT)
        return model.CODE_SIGNS[position.astype(np.int64) % model.CODE_LENGTH]

    def waveform(self, sample_count=model.SAMPLES):
        samples = np.arange(sample_count, dtype=np.float64)
        intermediate = SAMPLE_RATE / 4 + self.frequency
        carrier = np.cos(2 * np.pi * intermediate * samples / SAMPLE_RATE + self.carrier_phase)
        gate = (samples >= self.first_sample) & (samples < self.last_sample)
        return self.amplitude * self.chips(sample_count) * carrier * gate


def quantize(signal, threshold):
    magnitude = np.where(np.abs(signal) > threshold, 3, 1)
    return np.where(signal < 0, -magnitude, magnitude)


def synthesize(satellites, seed, noise=1.0, threshold=1.0):
    """Snapshot words of satellites in Gaussian noise, the threshold scaled to the input's RMS."""
    generator = np.random.default_rng(seed)
    signal = noise * generator.standard_normal(model.SAMPLES)
    for satellite in satellites:
        signal += satellite.waveform()
    level = threshold * np.sqrt(np.mean(signal * signal))
    return model.encode_samples(quantize(signal, level))
