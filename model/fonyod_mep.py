"""Bit-exact reference model of Fonyod-MEP, one gate at a time."""

from dataclasses import dataclass, field

import ingest
import fft
import power
import clutter_filter
import moment


@dataclass
class Settings:
    """Register settings that a gate takes as its snapshot."""
    window: list = field(default_factory=lambda: [0x8000] * 32)
    notch_half_width: int = 2
    signal_threshold: int = 3 << 11
    settle_threshold: int = 1 << 7
    iteration_cap: int = 4


def gate_moments(samples_i, samples_q, settings, later_shift=fft.stored_shift):
    """Moments of one complete gate of 64 signed 16-bit samples.

    later_shift is the FFT's rule for the shift of stages 2 to 6 (see fft_gate).
    """
    windowed_i, windowed_q, largest = ingest.window_gate(samples_i, samples_q, settings.window)
    bins_i, bins_q, exponent = fft.fft_gate(windowed_i, windowed_q, largest, later_shift)
    spectrum = power.spectrum(bins_i, bins_q)
    filtered, clutter_sum, iterations = clutter_filter.filter_gate(
        spectrum,
        settings.notch_half_width,
        settings.signal_threshold,
        settings.settle_threshold,
        settings.iteration_cap,
    )
    result = moment.moments(filtered, clutter_sum, exponent)
    result["iterations"] = iterations
    result["exponent"] = exponent
    return result
