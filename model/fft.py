"""Block floating-point FFT of the Fonyod-MEP reference model."""

import math

POINTS = 64
STAGES = 6
HALF = POINTS // 2

# Twiddle factors W^k = exp(-2 pi j k / 64), Q2.14, rounded to nearest
TWIDDLE_FRAC_BITS = 14
TWIDDLE_COS = [int(round(math.cos(2.0 * math.pi * k / POINTS) * (1 << TWIDDLE_FRAC_BITS)))
               for k in range(HALF)]
TWIDDLE_SIN = [int(round(-math.sin(2.0 * math.pi * k / POINTS) * (1 << TWIDDLE_FRAC_BITS)))
               for k in range(HALF)]

# Largest input component that each stage shift still keeps inside 16 bits
SHIFT_ONE_ABOVE = 11580
SHIFT_TWO_ABOVE = 23160

LOW = -(1 << 15)
HIGH = (1 << 15) - 1


def stage_shift(largest):
    """Right shift of a stage from the largest input component."""
    if largest > SHIFT_TWO_ABOVE:
        return 2
    if largest > SHIFT_ONE_ABOVE:
        return 1
    return 0


def stored_shift(points):
    """Shift of stages 2 to 6 from the points that the stage before stored."""
    return stage_shift(max(max(abs(i), abs(q)) for i, q in points))


def scale(value, shift):
    """Arithmetic right shift, rounded half up."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def bit_reverse(value, bits=STAGES):
    """Index with its bits in reverse order."""
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def butterfly_points(stage, index):
    """Upper and lower point and twiddle index of butterfly index of a stage."""
    span = HALF >> stage
    offset = index % span
    upper = (index // span) * 2 * span + offset
    return upper, upper + span, offset << stage


def last_stage_order():
    """Butterfly order of the last stage, rotating over bin classes mod 4."""
    order = []
    for base in range(8):
        order.extend([base, base + 16, base + 8, base + 24])
    return order


def butterfly(a, b, twiddle, shift):
    """One decimation-in-frequency butterfly with its stage shift.

    a and b are (I, Q) pairs. The upper output is (a + b) >> shift and the
    lower output (a - b) W >> (14 + shift), each rounded half up once.
    """
    sum_i = scale(a[0] + b[0], shift)
    sum_q = scale(a[1] + b[1], shift)

    difference_i = a[0] - b[0]
    difference_q = a[1] - b[1]
    cosine = TWIDDLE_COS[twiddle]
    sine = TWIDDLE_SIN[twiddle]
    product_i = difference_i * cosine - difference_q * sine
    product_q = difference_i * sine + difference_q * cosine
    lower_i = scale(product_i, TWIDDLE_FRAC_BITS + shift)
    lower_q = scale(product_q, TWIDDLE_FRAC_BITS + shift)

    for value in (sum_i, sum_q, lower_i, lower_q):
        assert LOW <= value <= HIGH, "butterfly output leaves 16 bits"
    return (sum_i, sum_q), (lower_i, lower_q)


def fft_gate(windowed_i, windowed_q, largest, later_shift=stored_shift, trace=None):
    """Spectrum of one windowed gate in natural bin order, and its exponent.

    The exponent counts the bits shifted over the six stages, so the true
    transform is the result times 2**exponent. later_shift gives the shift of
    stages 2 to 6 from the stage before; the test case generator passes
    another rule to find gates that tell the two apart. A list given as trace
    receives the points of every stage.
    """
    if len(windowed_i) != POINTS or len(windowed_q) != POINTS:
        raise ValueError("a gate has exactly 64 samples")
    for value in list(windowed_i) + list(windowed_q):
        assert LOW <= value <= HIGH, "input sample leaves 16 bits"
    assert 0 <= largest <= 1 << 15, "largest component out of range"

    points = list(zip(windowed_i, windowed_q))
    exponent = 0
    shift = stage_shift(largest)
    for stage in range(STAGES):
        exponent += shift
        result = [None] * POINTS
        for index in range(HALF):
            upper, lower, twiddle = butterfly_points(stage, index)
            result[upper], result[lower] = butterfly(points[upper], points[lower], twiddle, shift)
        points = result
        if trace is not None:
            trace.append(list(points))
        shift = later_shift(points)

    bins_i = [0] * POINTS
    bins_q = [0] * POINTS
    for position, (i, q) in enumerate(points):
        k = bit_reverse(position)
        bins_i[k] = i
        bins_q[k] = q
    return bins_i, bins_q, exponent
