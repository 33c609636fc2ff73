#!/usr/bin/env python3
"""Test cases of the Fonyod-MEP testbench."""

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fonyod_mep import Settings, gate_moments  # noqa: E402
import clutter_filter  # noqa: E402
import fft  # noqa: E402
import ingest  # noqa: E402
import moment  # noqa: E402
import power  # noqa: E402

GATE_LENGTH = 64
NO_LAST = 127
CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
COMMAND = "python3 model/gen_cases.py"


# Window shapes in Q1.15, one coefficient for samples n and 63-n

def window_raised_cosine(alpha):
    window = []
    for n in range(32):
        value = alpha - (1.0 - alpha) * math.cos(2.0 * math.pi * (n + 0.5) / GATE_LENGTH)
        window.append(min(0x8000, int(round(value * 32768.0))))
    return window


def window_hann():
    return window_raised_cosine(0.5)


def window_hamming():
    return window_raised_cosine(0.54)


# Echo synthesis

def velocity_of_bin(k):
    return k if k < 32 else k - GATE_LENGTH


def gaussian_spectrum(mean, width, power):
    """Gaussian power density over the 64 bins, folded at Nyquist."""
    density = []
    for k in range(GATE_LENGTH):
        v = velocity_of_bin(k)
        total = 0.0
        for alias in (-GATE_LENGTH, 0, GATE_LENGTH):
            distance = v - mean + alias
            total += math.exp(-distance * distance / (2.0 * width * width))
        density.append(total)
    scale = power / sum(density)
    return [value * scale for value in density]


def complex_gaussian(rng):
    return complex(rng.gauss(0.0, 1.0), rng.gauss(0.0, 1.0)) / math.sqrt(2.0)


def series_from_spectrum(rng, density):
    """Random time series whose expected periodogram is the given density."""
    bins = [math.sqrt(value) * complex_gaussian(rng) for value in density]
    series = []
    for n in range(GATE_LENGTH):
        total = 0j
        for k, value in enumerate(bins):
            total += value * cmath.exp(2j * math.pi * k * n / GATE_LENGTH)
        series.append(total / math.sqrt(GATE_LENGTH))
    return series


def quantize(series, peak):
    """Scale so the largest component is peak, round and clip to 16 bits."""
    largest = max(max(abs(x.real), abs(x.imag)) for x in series)
    scale = peak / largest if largest > 0.0 else 0.0
    samples_i = [clip16(int(round(x.real * scale))) for x in series]
    samples_q = [clip16(int(round(x.imag * scale))) for x in series]
    return samples_i, samples_q


def clip16(value):
    return max(-32768, min(32767, value))


def weather_gate(rng, velocity, width, snr_db, cnr_db, peak):
    """Weather echo plus zero-velocity clutter plus white noise, unit noise power."""
    total = [1.0] * GATE_LENGTH
    if snr_db is not None:
        echo = gaussian_spectrum(velocity, width, GATE_LENGTH * 10.0 ** (snr_db / 10.0))
        total = [a + b for a, b in zip(total, echo)]
    if cnr_db is not None:
        clutter = gaussian_spectrum(0.0, 0.25, GATE_LENGTH * 10.0 ** (cnr_db / 10.0))
        total = [a + b for a, b in zip(total, clutter)]
    return quantize(series_from_spectrum(rng, total), peak)


def random_weather(rng, clutter=False):
    velocity = rng.uniform(-30.0, 30.0)
    width = rng.uniform(0.6, 6.0)
    snr_db = rng.uniform(3.0, 40.0)
    cnr_db = rng.choice([None, rng.uniform(5.0, 50.0)])
    if clutter:
        cnr_db = rng.uniform(5.0, 50.0)
    peak = rng.choice([800, 3000, 9000, 20000, 30000])
    return weather_gate(rng, velocity, width, snr_db, cnr_db, peak)


# Gate records

class Gate:
    def __init__(self, samples_i, samples_q, tag, range_gate, settings_index=0):
        self.samples_i = list(samples_i)
        self.samples_q = list(samples_q)
        self.tag = tag
        self.range_gate = range_gate
        self.settings_index = settings_index
        self.last_index = len(self.samples_i) - 1
        self.result = None

    def header(self):
        """Tag [2:0], range [12:3], settings set [15:13], sample count [22:16], index of the
        sample with dwell_last [29:23] and 1 in bit 30 when the gate has moments."""
        word = self.tag & 7
        word |= (self.range_gate & 0x3FF) << 3
        word |= (self.settings_index & 7) << 13
        word |= (len(self.samples_i) & 0x7F) << 16
        word |= (self.last_index & 0x7F) << 23
        word |= (1 if self.result is not None else 0) << 30
        return word


def framed_gate(samples_i, samples_q, tag, range_gate, count, last_index):
    """Gate of count samples with dwell_last on sample last_index (NO_LAST for none)."""
    extended_i = (list(samples_i) * 2)[:count]
    extended_q = (list(samples_q) * 2)[:count]
    gate = Gate(extended_i, extended_q, tag, range_gate)
    gate.last_index = last_index
    return gate


class CaseSet:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.settings = [Settings()]
        self.gates = []
        self.next_range = [0] * 8

    def add_settings(self, settings):
        for index, known in enumerate(self.settings):
            if known == settings:
                return index
        self.settings.append(settings)
        if len(self.settings) > 8:
            raise ValueError("%s: more than eight settings sets" % self.name)
        return len(self.settings) - 1

    def take_range(self, tag):
        value = self.next_range[tag]
        self.next_range[tag] = (value + 1) % 1024
        return value

    def add(self, samples_i, samples_q, tag=None, settings_index=0, range_gate=None):
        if tag is None:
            tag = len(self.gates) % 8
        if range_gate is None:
            range_gate = self.take_range(tag)
        gate = Gate(samples_i, samples_q, tag, range_gate, settings_index)
        gate.result = gate_moments(gate.samples_i, gate.samples_q, self.settings[settings_index])
        self.gates.append(gate)
        return gate

    def add_dropped(self, gate):
        """A gate that the ingest must drop; its range is taken, so a gap shows."""
        gate.range_gate = self.take_range(gate.tag)
        self.gates.append(gate)
        return gate

    def find(self, settings_index, test, tries=400):
        """Random weather gate whose model result passes test."""
        settings = self.settings[settings_index]
        for _ in range(tries):
            samples_i, samples_q = random_weather(self.rng)
            result = gate_moments(samples_i, samples_q, settings)
            if test(result):
                return samples_i, samples_q
        raise RuntimeError("%s: no gate found for the requested iteration count" % self.name)

    def write(self):
        """One 32-bit word a line: the set and gate counts, each set as {settle, signal}
        thresholds, {cap, notch} and 32 coefficients, each gate as its header, {power, velocity},
        {width, clutter} and its samples as {I, Q}."""
        words = [len(self.settings), len(self.gates)]
        for settings in self.settings:
            words.append(((settings.settle_threshold & 0xFFFF) << 16)
                         | (settings.signal_threshold & 0xFFFF))
            words.append(((settings.iteration_cap & 7) << 4) | (settings.notch_half_width & 7))
            words.extend(settings.window)
        for gate in self.gates:
            words.append(gate.header())
            if gate.result is None:
                words.extend([0, 0])
            else:
                result = gate.result
                words.append(((result["power"] & 0xFFFF) << 16) | (result["velocity"] & 0xFFFF))
                words.append(((result["width"] & 0xFFFF) << 16) | (result["clutter"] & 0xFFFF))
            for i, q in zip(gate.samples_i, gate.samples_q):
                words.append(((i & 0xFFFF) << 16) | (q & 0xFFFF))
        path = os.path.join(CASE_DIRECTORY, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// %s\n" % COMMAND)
            for word in words:
                handle.write("%08x\n" % word)
        expected = sum(1 for gate in self.gates if gate.result is not None)
        print("%-12s %3d gates, %3d with moments, %d settings sets, %6d words"
              % (self.name, len(self.gates), expected, len(self.settings), len(words)))


def iterations_are(count):
    return lambda result: result["iterations"] == count


# Sustained workload

def build_workload():
    cases = CaseSet("workload", 101)
    hamming = cases.add_settings(Settings(window=window_hamming()))
    for _ in range(40):
        samples_i, samples_q = random_weather(cases.rng, clutter=True)
        cases.add(samples_i, samples_q, settings_index=hamming)
    return cases


# Bursts, slow gates followed by fast ones

def build_bursts():
    cases = CaseSet("bursts", 202)
    for _ in range(4):
        cases.add(*cases.find(0, iterations_are(4)))
        for _ in range(3):
            cases.add(*cases.find(0, iterations_are(1)))
    for _ in range(6):
        cases.add(*cases.find(0, iterations_are(4)))
    for _ in range(12):
        cases.add(*random_weather(cases.rng))
    return cases


# Full scale and clipped input

def build_fullscale():
    cases = CaseSet("fullscale", 303)
    zeros = [0] * GATE_LENGTH

    # place two opposite impulses
    def pair(position, first, second):
        samples_i = list(zeros)
        samples_q = list(zeros)
        samples_i[position] = first
        samples_q[position] = first
        samples_i[position + 32] = second
        samples_q[position + 32] = second
        return samples_i, samples_q

    cases.add(*pair(8, 30000, -30000))
    cases.add(*pair(8, 32767, -32768))
    cases.add(*pair(0, 32767, -32768))
    cases.add(*pair(31, -32768, 32767))

    # alternate full-scale values at Nyquist and DC
    nyquist = [32767 if n % 2 == 0 else -32768 for n in range(GATE_LENGTH)]
    cases.add(nyquist, [-x - 1 for x in nyquist])
    cases.add([32767] * GATE_LENGTH, [-32768] * GATE_LENGTH)
    cases.add([-32768] * GATE_LENGTH, [-32768] * GATE_LENGTH)

    # clip tones at several levels of overdrive
    for bin_value, overdrive in ((5.0, 1.0), (-13.0, 1.5), (21.5, 4.0), (0.0, 2.0), (-31.0, 3.0)):
        samples_i = []
        samples_q = []
        for n in range(GATE_LENGTH):
            phase = 2.0 * math.pi * bin_value * n / GATE_LENGTH
            samples_i.append(clip16(int(round(32767.0 * overdrive * math.cos(phase)))))
            samples_q.append(clip16(int(round(32767.0 * overdrive * math.sin(phase)))))
        cases.add(samples_i, samples_q)

    # drive random full-scale corners
    for _ in range(6):
        samples_i = [cases.rng.choice((32767, -32768)) for _ in range(GATE_LENGTH)]
        samples_q = [cases.rng.choice((32767, -32768)) for _ in range(GATE_LENGTH)]
        cases.add(samples_i, samples_q)

    # overdrive weather echoes
    for _ in range(4):
        series = series_from_spectrum(cases.rng, gaussian_spectrum(
            cases.rng.uniform(-20.0, 20.0), cases.rng.uniform(1.0, 4.0), 1000.0))
        cases.add(*quantize(series, 90000.0))

    hann = cases.add_settings(Settings(window=window_hann()))
    cases.add(*pair(8, 30000, -30000), settings_index=hann)
    cases.add(nyquist, nyquist, settings_index=hann)
    return cases


# Clear air, clutter alone, zero and impulse gates

def build_degenerate():
    cases = CaseSet("degenerate", 404)
    zeros = [0] * GATE_LENGTH
    for peak in (3, 200, 30000):
        cases.add(*weather_gate(cases.rng, 0.0, 1.0, None, None, peak))
    for peak in (5000, 32767):
        cases.add(*weather_gate(cases.rng, 0.0, 1.0, None, 60.0, peak))
    cases.add([12000] * GATE_LENGTH, [-7000] * GATE_LENGTH)
    cases.add(zeros, zeros)
    for position, value_i, value_q in ((0, 1000, 0), (17, 0, -5000), (63, 32767, 32767), (40, 1, 1)):
        samples_i = list(zeros)
        samples_q = list(zeros)
        samples_i[position] = value_i
        samples_q[position] = value_q
        cases.add(samples_i, samples_q)
    cases.add([1 if n % 2 else 0 for n in range(GATE_LENGTH)], zeros)

    # give every bin the same power of two, which the fill repeats exactly, so R1 is zero
    for value_i, value_q in ((1024, 0), (0, -4096), (16384, 16384)):
        samples_i = list(zeros)
        samples_q = list(zeros)
        samples_i[0] = value_i
        samples_q[0] = value_q
        cases.add(samples_i, samples_q)
    cases.add([(n % 3) - 1 for n in range(GATE_LENGTH)], [((n + 1) % 3) - 1 for n in range(GATE_LENGTH)])
    notch_zero = cases.add_settings(Settings(notch_half_width=0))
    cases.add(zeros, zeros, settings_index=notch_zero)
    cases.add(*weather_gate(cases.rng, 0.0, 1.0, None, 60.0, 20000), settings_index=notch_zero)

    # fill a wide notch evenly, so that the imaginary part of R1 sums to exactly zero while
    # its last terms carry through every accumulator slice
    notch_seven = cases.add_settings(Settings(notch_half_width=7))
    for value_i, value_q in ((12000, -7000), (1, 0), (-32768, -32768)):
        cases.add([value_i] * GATE_LENGTH, [value_q] * GATE_LENGTH, settings_index=notch_seven)
    samples_i = list(zeros)
    samples_i[0] = -2048
    cases.add(samples_i, zeros, settings_index=notch_seven)
    return cases


# Framing errors

def build_framing():
    cases = CaseSet("framing", 505)

    def weather():
        return random_weather(cases.rng)

    def dropped(count, last_index, tag=None):
        samples_i, samples_q = weather()
        if tag is None:
            tag = len(cases.gates) % 8
        return cases.add_dropped(framed_gate(samples_i, samples_q, tag, 0, count, last_index))

    cases.add(*weather())
    cases.add(*weather())
    dropped(11, 10)
    cases.add(*weather())
    dropped(63, 62)
    cases.add(*weather())
    dropped(70, 69)
    cases.add(*weather())
    dropped(1, 0)
    cases.add(*weather())
    cases.add(*weather())
    dropped(2, 1)
    dropped(64, NO_LAST)
    cases.add(*weather())
    dropped(33, 32)
    cases.add(*weather())
    cases.add(*weather())
    return cases


# Register file traffic

def build_apb():
    cases = CaseSet("apb", 606)
    hann = cases.add_settings(Settings(window=window_hann()))
    for _ in range(4):
        cases.add(*random_weather(cases.rng))
    for _ in range(2):
        cases.add(*random_weather(cases.rng), settings_index=hann)
    return cases


# Traffic for the reset runs

def build_reset(name, seed):
    cases = CaseSet(name, seed)
    first = cases.add_settings(Settings(window=window_hann(), notch_half_width=3, iteration_cap=3,
                                        signal_threshold=0x1400))
    second = cases.add_settings(Settings(window=window_hann(), notch_half_width=5, iteration_cap=3,
                                         signal_threshold=0x1400))
    for index in [first] * 12 + [second] * 6 + [0] * 6:
        cases.add(*random_weather(cases.rng), settings_index=index)
    return cases


# Ties for the strongest bin

def turned(samples, quarter_turns):
    """Real samples times j to the power (quarter_turns * n), which moves the spectrum exactly."""
    rotations = ((1, 0), (0, 1), (-1, 0), (0, -1))
    samples_i = []
    samples_q = []
    for n, value in enumerate(samples):
        cosine, sine = rotations[(quarter_turns * n) % 4]
        samples_i.append(value * cosine)
        samples_q.append(value * sine)
    return samples_i, samples_q


def peak_ties(samples_i, samples_q, settings):
    """Bins outside the notch that share the largest power, and whether taking the last of
    them as the fit centre instead of the first changes the moments."""
    windowed_i, windowed_q, largest = ingest.window_gate(samples_i, samples_q, settings.window)
    bins_i, bins_q, exponent = fft.fft_gate(windowed_i, windowed_q, largest)
    spectrum = power.spectrum(bins_i, bins_q)
    peak, outside_sum = clutter_filter.peak_and_outside_sum(spectrum, settings.notch_half_width)
    ties = [k for k in range(GATE_LENGTH)
            if not clutter_filter.in_notch(k, settings.notch_half_width) and spectrum[k] == spectrum[peak]]
    results = []
    for centre in (ties[0], ties[-1]):
        filtered, clutter_sum, _ = clutter_filter.filter_with_inputs(
            spectrum, settings.notch_half_width, settings.signal_threshold,
            settings.settle_threshold, settings.iteration_cap, centre, outside_sum)
        results.append(moment.moments(filtered, clutter_sum, exponent))
    return ties, results[0] != results[1]


def tied_gate(rng, settings, quarter_turns, halves, tries=20000):
    """Real weather echo with clutter, turned so that its mirror image falls on the wanted
    halves of the spectrum ("low", "high" or "both"), with a tie for the strongest bin that
    decides the moments."""
    clutter_bin = (-quarter_turns * 16) % GATE_LENGTH
    for _ in range(tries):
        density = [a + b + 1.0 for a, b in zip(
            gaussian_spectrum(rng.uniform(2.0, 14.0), rng.uniform(0.5, 3.0),
                              GATE_LENGTH * 10.0 ** (rng.uniform(15.0, 35.0) / 10.0)),
            gaussian_spectrum(velocity_of_bin(clutter_bin), 0.3,
                              GATE_LENGTH * 10.0 ** (rng.uniform(20.0, 45.0) / 10.0)))]
        series = [x.real for x in series_from_spectrum(rng, density)]
        scale = rng.choice([3000, 9000, 20000, 30000]) / max(abs(x) for x in series)
        samples = [max(-32767, min(32767, int(round(x * scale)))) for x in series]
        samples_i, samples_q = turned(samples, quarter_turns)
        ties, decisive = peak_ties(samples_i, samples_q, settings)
        sides = {k >= 32 for k in ties}
        wanted = {"low": {False}, "high": {True}, "both": {False, True}}[halves]
        if len(ties) == 2 and decisive and sides == wanted:
            return samples_i, samples_q
    raise RuntimeError("no tied gate found for the %s half" % halves)


# Ties with the FFT's stage shift thresholds

def counted_above(side):
    """Stage shift rule in which a stored value equal to a threshold, on the given side (+1 or
    -1), counts as above it. It differs from the scaling rule of the specification only on such
    ties, and the generator uses it to keep the gates on which the tie decides the moments."""
    def rule(points):
        values = [value for point in points for value in point]

        def above(threshold):
            if side > 0:
                return any(value >= threshold or value < -threshold for value in values)
            return any(value > threshold or value <= -threshold for value in values)

        if above(fft.SHIFT_TWO_ABOVE):
            return 2
        return 1 if above(fft.SHIFT_ONE_ABOVE) else 0
    return rule


def stored_values(samples_i, samples_q, settings, stage):
    """Every I and Q value that FFT stage stage (0 for the first) stores."""
    windowed_i, windowed_q, largest = ingest.window_gate(samples_i, samples_q, settings.window)
    trace = []
    fft.fft_gate(windowed_i, windowed_q, largest, trace=trace)
    return [value for point in trace[stage] for value in point]


def shift_tie_gate(rng, settings, stage, threshold, side, tries=400):
    """Weather gate, scaled so that the largest magnitude that FFT stage stage (0 to 4) stores is
    exactly threshold, reached on the given side, and on which counting that value as above the
    threshold changes the moments."""
    moment_names = ("power", "velocity", "width", "clutter")
    for _ in range(tries):
        source_i, source_q = random_weather(rng, clutter=rng.random() < 0.5)
        pair = stage == 0 and threshold == fft.SHIFT_TWO_ABOVE

        # A first-stage butterfly stores 2 * 11580 only from two inputs at the largest magnitude
        # that still takes no shift, so these gates carry such a pair, opposite in sign, at
        # samples 0 and 32, on small weather
        def scaled(factor):
            samples_i = [clip16(int(round(x * factor))) for x in source_i]
            samples_q = [clip16(int(round(x * factor))) for x in source_q]
            if pair:
                samples_i[0] = side * fft.SHIFT_ONE_ABOVE
                samples_i[GATE_LENGTH // 2] = -side * fft.SHIFT_ONE_ABOVE
            return samples_i, samples_q

        def largest(factor):
            return max(abs(value) for value in stored_values(*scaled(factor), settings, stage))

        # find the smallest scale that takes the stage's largest magnitude to the threshold,
        # without clipping the samples
        low = 0.0
        high = (6000.0 if pair else 32767.0) / max(abs(x) for x in source_i + source_q)
        if largest(high) < threshold:
            continue
        for _ in range(0 if pair else 48):
            middle = (low + high) / 2.0
            if largest(middle) < threshold:
                low = middle
            else:
                high = middle
        samples_i, samples_q = scaled(high)

        def tied(samples_i, samples_q):
            values = stored_values(samples_i, samples_q, settings, stage)
            return max(abs(value) for value in values) == threshold and side * threshold in values

        # where the scale steps over the threshold, move one sample by a few codes onto it
        if not tied(samples_i, samples_q):
            moves = [(n, part, step) for n in range(GATE_LENGTH) for part in (0, 1)
                     for step in (-2, -1, 1, 2)]
            rng.shuffle(moves)
            for n, part, step in moves[:96]:
                moved = [list(samples_i), list(samples_q)]
                moved[part][n] = clip16(moved[part][n] + step)
                if tied(*moved):
                    samples_i, samples_q = moved
                    break
            else:
                continue
        result = gate_moments(samples_i, samples_q, settings)
        other = gate_moments(samples_i, samples_q, settings, later_shift=counted_above(side))
        if any(result[name] != other[name] for name in moment_names):
            return samples_i, samples_q
    raise RuntimeError("no gate ties threshold %d on side %d in stage %d" % (threshold, side, stage + 1))


def build_scaling():
    """Gates whose largest stored value in one of the first five FFT stages equals a shift
    threshold, positive and negative: 11580 in every stage, and 23160 in the first. The FFT must
    not count the tie as above the threshold. A stored 23160 needs a butterfly to double the
    largest value that it reads, which the search found in no scaled weather gate, so the
    generator builds that tie only in the first stage, from a pair of inputs."""
    cases = CaseSet("scaling", 1010)
    for stage in range(fft.STAGES - 1):
        for side in (1, -1):
            cases.add(*shift_tie_gate(cases.rng, cases.settings[0], stage, fft.SHIFT_ONE_ABOVE, side))
    for side in (1, -1):
        cases.add(*shift_tie_gate(cases.rng, cases.settings[0], 0, fft.SHIFT_TWO_ABOVE, side))
    return cases


# Echoes near Nyquist

def build_wrap():
    cases = CaseSet("wrap", 808)
    velocities = [28.0, 28.6, 29.5, 30.2, 31.0, 31.5, 31.9, -32.0, -31.6, -31.0, -30.3, -29.4, -28.0]
    for index, velocity in enumerate(velocities):
        width = 0.8 + 0.4 * (index % 5)
        cases.add(*weather_gate(cases.rng, velocity, width, 30.0, 40.0, 20000))
        if index == 5:
            samples_i, samples_q = random_weather(cases.rng)
            cases.add_dropped(framed_gate(samples_i, samples_q, len(cases.gates) % 8, 0, 20, 19))
    notch = cases.add_settings(Settings(notch_half_width=3))
    for velocity in (28.6, -31.4):
        cases.add(*weather_gate(cases.rng, velocity, 1.2, 25.0, 45.0, 15000), settings_index=notch)
    for velocity in (31.5, -32.0):
        cases.add(*weather_gate(cases.rng, velocity, 0.5, 35.0, None, 25000))

    # break exact ties for the peak within each half and between the halves
    for quarter_turns, halves in ((3, "high"), (1, "low"), (0, "both"), (3, "high")):
        cases.add(*tied_gate(cases.rng, cases.settings[0], quarter_turns, halves))
    return cases


# Window and settings changes

def build_window():
    cases = CaseSet("window", 909)
    hann = Settings(window=window_hann())
    base = cases.add_settings(hann)
    notch_zero = cases.add_settings(Settings(window=window_hann(), notch_half_width=0))
    notch_seven = cases.add_settings(Settings(window=window_hann(), notch_half_width=7))
    caps = [cases.add_settings(Settings(window=window_hann(), iteration_cap=cap)) for cap in (1, 2, 3)]
    signal = cases.add_settings(Settings(window=window_hann(), signal_threshold=0x0c00))
    order = [base, base, notch_zero, notch_seven, base, caps[0], caps[1], caps[2], base, signal, base,
             0, base, notch_seven, notch_zero]
    for index in order:
        for _ in range(2):
            cases.add(*random_weather(cases.rng), settings_index=index)
    return cases


def main():
    global CASE_DIRECTORY
    if len(sys.argv) > 1:
        CASE_DIRECTORY = sys.argv[1]
    os.makedirs(CASE_DIRECTORY, exist_ok=True)
    builders = [
        build_workload,
        build_bursts,
        build_fullscale,
        build_degenerate,
        build_framing,
        build_apb,
        lambda: build_reset("reset_clk", 707),
        lambda: build_reset("reset_pclk", 717),
        lambda: build_reset("reset_both", 727),
        build_wrap,
        build_window,
        build_scaling,
    ]
    for build in builders:
        build().write()


if __name__ == "__main__":
    main()
