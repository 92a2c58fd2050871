# Potomac-VSA reference model

import dataclasses
import math

import numpy as np

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1
CAPTURE_DEPTH = 12288

CORDIC_STAGES = 16
CORDIC_GUARD_BITS = 4
CORDIC_ANGLES = [int(math.floor(math.atan(2.0 ** -k) / (2 * math.pi) * 2 ** 24 + 0.5))
                 for k in range(CORDIC_STAGES)]
CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * k)) for k in range(CORDIC_STAGES))
GAIN_CORRECTION = int(math.floor(2 ** 16 / (8 * CORDIC_GAIN) + 0.5))

PHASOR_BITS = 20
PHASOR_GUARD_BITS = 2
PHASOR_ANGLES = [int(math.floor(math.atan(2.0 ** -k) / (2 * math.pi) * 2 ** 20 + 0.5))
                 for k in range(CORDIC_STAGES)]
INVERSE_GAIN = int(math.floor(2 ** 16 / CORDIC_GAIN + 0.5))

EQUALIZER_BITS = 20
SLICER_BITS = 17

SCALE_THRESHOLD = 1 << 14
TWIDDLE_POINTS = 4096
_TWIDDLE_ANGLE = 2 * np.pi * np.arange(TWIDDLE_POINTS // 2) / TWIDDLE_POINTS
TWIDDLE_RE = np.floor(32767 * np.cos(_TWIDDLE_ANGLE) + 0.5).astype(np.int64)
TWIDDLE_IM = np.floor(-32767 * np.sin(_TWIDDLE_ANGLE) + 0.5).astype(np.int64)

FLAG_TRUNCATED = 1 << 0
FLAG_RESTARTED = 1 << 1
FLAG_SATURATED = 1 << 3
FLAG_CONVERGED = 1 << 4
FLAG_SHORT = 1 << 5

ROLE_PILOT = 1 << 2
ROLE_USER_START = 1 << 3


def round_half_up(value):
    return np.floor(np.asarray(value, dtype=np.float64) + 0.5)


def saturate(value, bits):
    limit = 1 << (bits - 1)
    clipped = np.clip(value, -limit, limit - 1)
    return clipped, bool(np.any(clipped != value))


def saturate_each(value, bits):
    limit = 1 << (bits - 1)
    return np.clip(value, -limit, limit - 1), (value < -limit) | (value >= limit)


def shift_round(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def halve(value):
    # round half to even, so that the halving adds no mean
    return (value + ((value >> 1) & value & 1)) >> 1


def wrap16(value):
    return ((value + 32768) & 0xFFFF) - 32768


def to_signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


def bit_reverse(bits):
    index = np.arange(1 << bits)
    result = np.zeros_like(index)
    for bit in range(bits):
        result |= ((index >> bit) & 1) << (bits - 1 - bit)
    return result


@dataclasses.dataclass
class Options:
    """Arithmetic of each stage; anything but "cordic" and "fixed" serves error budgets only."""
    derotator: str = "cordic"
    fft: str = "fixed"
    coef: str = "fixed"
    equalizer: str = "fixed"
    skip_dead_neighbor: bool = False
    flat_floor: bool = False
    flat_single_rounding: bool = False


FIXED = Options()

# Release 1.1 ECO, in which an interpolated tone skips an even neighbor whose estimate is 0
ECO = Options(skip_dead_neighbor=True)

# Release 1.3, the ECO with the flatness floor: a populated tone whose estimate is not exactly 0
# reads at least 1 in the store's flat field and in its summary term. Its flat field is rounded
# once, as the block encodes it, where the default rounds to an integer first and can land one
# mantissa step off.
METAL = Options(skip_dead_neighbor=True, flat_floor=True, flat_single_rounding=True)


# Configuration

@dataclasses.dataclass
class Config:
    log2_size: int = 12
    ltf_start: int = 0
    ltf_2x: bool = False
    data_start: int = 0
    symbol_stride: int = 0
    symbol_count: int = 0
    freq_offset: int = 0
    max_passes: int = 4
    conv_thresh: int = 0
    qam_levels: int = 6
    eq_gain: int = 256
    pilots: list = dataclasses.field(default_factory=list)
    pilot_polarity: int = 0
    roles: np.ndarray = None
    hold_store: bool = False

    @property
    def size(self):
        return 1 << self.log2_size

    @property
    def ltf_length(self):
        return self.size // 2 if self.ltf_2x else self.size


# Capture

@dataclasses.dataclass
class Packet:
    i: np.ndarray
    q: np.ndarray
    truncated: bool = False
    restarted: bool = False

    @property
    def length(self):
        return len(self.i)


def capture(beats):
    """Split a beat stream (i, q, sop, eop) into the packets that capture holds."""
    packets = []
    state = "idle"
    held = []
    truncated = restarted = False

    def close():
        data = np.array(held, dtype=np.int64).reshape(-1, 2)
        packets.append(Packet(data[:, 0].copy(), data[:, 1].copy(), truncated, restarted))

    for i, q, sop, eop in beats:
        if state == "discard":
            if eop:
                close()
                state = "idle"
            continue
        if sop:
            restarted = state == "fill"
            truncated = False
            held = []
            state = "fill"
        if state == "idle":
            continue
        if len(held) < CAPTURE_DEPTH:
            held.append((int(i), int(q)))
        else:
            truncated = True
            state = "discard"
        if eop:
            close()
            state = "idle"
    return packets


# Derotator

def cordic_rotate(x_i, x_q, phase):
    """Rotate by -phase (2^-32 turn), divide by 8 and round to 16 bits."""
    quadrant = ((phase >> 30) + ((phase >> 29) & 1)) & 3
    residual = (((phase >> 8) + (1 << 21)) & ((1 << 22) - 1)) - (1 << 21)

    # pre-rotate by whole quadrants
    x = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [x_i, x_q, -x_i], -x_q)
    y = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [x_q, -x_i, -x_q], x_i)
    x = x << CORDIC_GUARD_BITS
    y = y << CORDIC_GUARD_BITS

    # rotate clockwise while the residual is zero or positive
    z = residual
    for k in range(CORDIC_STAGES):
        down = z >= 0
        step_x = y >> k
        step_y = x >> k
        x = np.where(down, x + step_x, x - step_x)
        y = np.where(down, y - step_y, y + step_y)
        z = np.where(down, z - CORDIC_ANGLES[k], z + CORDIC_ANGLES[k])

    # gain correction and rounding
    shift = 16 + CORDIC_GUARD_BITS
    out_i, flag_i = saturate(shift_round(x * GAIN_CORRECTION, shift), 16)
    out_q, flag_q = saturate(shift_round(y * GAIN_CORRECTION, shift), 16)
    return out_i + 1j * out_q, flag_i or flag_q


def derotate(packet, start, length, repeat, offset, mode="cordic"):
    address = np.tile(np.arange(start, start + length, dtype=np.int64), repeat)
    phase = (address * (offset & MASK32)) & MASK32
    x_i = packet.i[address]
    x_q = packet.q[address]
    if mode == "cordic":
        return cordic_rotate(x_i, x_q, phase)

    # exact rotation, rounded to 16 bits ("ideal") or left unrounded ("float")
    rotated = (x_i + 1j * x_q) * np.exp(-2j * np.pi * phase / 2.0 ** 32) / 8
    if mode == "float":
        return rotated, False
    out_i, flag_i = saturate(round_half_up(rotated.real), 16)
    out_q, flag_q = saturate(round_half_up(rotated.imag), 16)
    return out_i + 1j * out_q, flag_i or flag_q


# FFT

@dataclasses.dataclass
class Spectrum:
    tones: np.ndarray
    exponent: int
    saturated: bool
    peaks: list
    scaled: list


def fft(samples, log2_size, mode="fixed"):
    """Block-scaled radix-2 DIF FFT; tones come back in natural order."""
    size = 1 << log2_size
    if mode == "float":
        return Spectrum(np.fft.fft(samples), 0, False, [], [])

    re = samples.real.astype(np.int64)
    im = samples.imag.astype(np.int64)
    peak = int(np.max(np.abs(re) + np.abs(im)))
    peaks = [peak]
    scaled = []
    exponent = 0
    saturated = False

    for stage in range(log2_size):
        span = size >> (stage + 1)

        # scale the stage inputs
        scale = peak >= SCALE_THRESHOLD
        scaled.append(scale)
        if scale:
            re = halve(re)
            im = halve(im)
            exponent += 1

        # butterflies
        re = re.reshape(-1, 2, span)
        im = im.reshape(-1, 2, span)
        sum_re, flag_a = saturate(re[:, 0, :] + re[:, 1, :], 16)
        sum_im, flag_b = saturate(im[:, 0, :] + im[:, 1, :], 16)
        diff_re, flag_c = saturate(re[:, 0, :] - re[:, 1, :], 16)
        diff_im, flag_d = saturate(im[:, 0, :] - im[:, 1, :], 16)
        index = (np.arange(span) << stage) * (TWIDDLE_POINTS // size)
        w_re = TWIDDLE_RE[index]
        w_im = TWIDDLE_IM[index]
        prod_re, flag_e = saturate((diff_re * w_re - diff_im * w_im + (1 << 14)) >> 15, 16)
        prod_im, flag_f = saturate((diff_re * w_im + diff_im * w_re + (1 << 14)) >> 15, 16)
        saturated |= flag_a or flag_b or flag_c or flag_d or flag_e or flag_f
        re = np.stack([sum_re, prod_re], axis=1).reshape(-1)
        im = np.stack([sum_im, prod_im], axis=1).reshape(-1)

        peak = int(np.max(np.abs(re) + np.abs(im)))
        peaks.append(peak)

    order = bit_reverse(log2_size)
    return Spectrum((re + 1j * im)[order].astype(np.complex128), exponent, saturated, peaks, scaled)


def twiddle_gain(log2_size):
    """Gain of each output tone from the 32767 twiddle scale (one factor per lower branch)."""
    tones = np.arange(1 << log2_size)
    count = np.zeros_like(tones)
    for bit in range(log2_size):
        count += (tones >> bit) & 1
    return (32767 / 32768) ** count


# Number formats

def uf10_encode(value, fraction=0):
    """Code of value x 2^-fraction, rounded half up once at the first exponent that fits."""
    value = np.asarray(value, dtype=np.int64)
    code = np.full(value.shape, (15 << 6) | 63, dtype=np.int64)
    done = np.zeros(value.shape, dtype=bool)
    for exponent in range(16):
        shift = exponent + fraction
        mantissa = (value + ((1 << shift) >> 1)) >> shift
        fit = ~done & (mantissa <= 63)
        code = np.where(fit, (exponent << 6) | mantissa, code)
        done |= fit
    return code


def uf10_decode(code):
    code = np.asarray(code, dtype=np.int64)
    return (code & 63) << (code >> 6)


def image_encode(value_re, value_im, fraction=0):
    """Mantissas and exponent of (value_re + j value_im) x 2^-fraction, as the store's encoder forms them.

    The exponent comes from the leading bit of the ones' complement of both parts, and a mantissa
    that then rounds to 512 or -512 is clamped to 511 or -511 rather than moved to the next
    exponent.
    """
    value_re = np.asarray(value_re, dtype=np.int64)
    value_im = np.asarray(value_im, dtype=np.int64)
    magnitude = (value_re ^ (value_re >> 63)) | (value_im ^ (value_im >> 63))
    leading = np.zeros(value_re.shape, dtype=np.int64)
    for bit in range(63):
        leading = np.where((magnitude >> bit) != 0, bit, leading)
    out_exp = np.clip(leading - fraction - 8, 0, 15)
    shift = out_exp + fraction
    half = np.where(shift > 0, np.left_shift(1, np.maximum(shift - 1, 0)), 0)
    out_re = np.clip((value_re + half) >> shift, -511, 511)
    out_im = np.clip((value_im + half) >> shift, -511, 511)
    return out_re, out_im, out_exp


def image_decode(mantissa_re, mantissa_im, exponent):
    return mantissa_re << exponent, mantissa_im << exponent


def reciprocal_tables():
    """Chord start and slope of 1/m over each of the 128 intervals of m in [1, 2), 2^-18 units."""
    starts = []
    slopes = []
    for entry in range(RECIPROCAL_INTERVALS):
        m = RECIPROCAL_INTERVALS + entry

        # lower both chord ends by 2^22 / M^3, half the chord's largest gap to the curve
        start = ((1 << 26) * m * m - (1 << 23) + m ** 3) // (2 * m ** 3)
        end = ((1 << 26) * m ** 3 - (1 << 23) * (m + 1) + (m + 1) * m ** 3) // (2 * (m + 1) * m ** 3)
        starts.append(start)
        slopes.append(start - end)
    return np.array(starts, dtype=np.int64), np.array(slopes, dtype=np.int64)


RECIPROCAL_INTERVALS = 128
RECIPROCAL_START, RECIPROCAL_SLOPE = reciprocal_tables()


def leading_bit(value):
    """Position of the highest set bit, 0 for a value of 0."""
    value = np.asarray(value, dtype=np.int64)
    position = np.zeros(value.shape, dtype=np.int64)
    for bit in range(1, 40):
        position = np.where((value >> bit) != 0, bit, position)
    return position


def reciprocal(h_re, h_im):
    """Coefficient 1/H from twice the estimate h, as the hardware computes it bit for bit."""
    h_re = np.asarray(h_re, dtype=np.int64)
    h_im = np.asarray(h_im, dtype=np.int64)

    # bring the larger part's highest bit to bit 16, then round to 16 bits
    shift = 16 - leading_bit(np.where(h_re < 0, ~h_re, h_re) | np.where(h_im < 0, ~h_im, h_im))
    top_re = np.minimum(((h_re << shift) + 2) >> 2, 32767)
    top_im = np.minimum(((h_im << shift) + 2) >> 2, 32767)

    # normalize the power to [1, 2) and interpolate 1/m on the chord of its interval
    power = top_re * top_re + top_im * top_im
    octave = np.clip(leading_bit(power) - 28, 0, 3)
    normal = (power << (3 - octave)) & MASK32
    interval = (normal >> 24) & 127
    offset = (normal >> 14) & 1023
    step = RECIPROCAL_SLOPE[interval] * offset
    inverse = RECIPROCAL_START[interval] - ((step + 512) >> 10)

    # round the products with the estimate to 12 bits
    product_re = inverse * top_re
    product_im = inverse * top_im
    magnitude = np.where(product_re < 0, ~product_re, product_re) | np.where(product_im < 0, ~product_im, product_im)
    leading = np.where((magnitude >> 32) & 1, 2, np.where((magnitude >> 31) & 1, 1, 0))
    mantissa_re = np.clip((product_re + (1 << (19 + leading))) >> (20 + leading), -2047, 2047)
    mantissa_im = np.clip((product_im + (1 << (19 + leading))) >> (20 + leading), -2047, 2047)

    # lift and saturate the parts where the exponent would fall below 0
    exponent = 13 - leading - shift + octave
    lift = np.clip(-exponent, 0, 7)
    mantissa_re = np.clip(mantissa_re << lift, -2047, 2047)
    mantissa_im = np.clip(mantissa_im << lift, -2047, 2047)
    exponent = np.clip(exponent, 0, 15)

    # conjugate, and give a zero estimate a zero coefficient
    zero = (h_re == 0) & (h_im == 0)
    return (np.where(zero, 0, mantissa_re), np.where(zero, 0, -mantissa_im),
            np.where(zero, 0, exponent))


def coef_decode(mantissa_re, mantissa_im, exponent):
    return (mantissa_re + 1j * mantissa_im) * 2.0 ** -(exponent + 14)


def pair_tones(size):
    pair = np.arange(size // 2)
    return pair, np.where(pair == 0, size // 2, size - pair)


# Per-tone store

class ToneStore:
    def __init__(self):
        self.role = np.zeros(4096, dtype=np.int64)
        self.coef_re = np.zeros(4096, dtype=np.int64)
        self.coef_im = np.zeros(4096, dtype=np.int64)
        self.coef_exp = np.zeros(4096, dtype=np.int64)
        self.coef = np.zeros(4096, dtype=np.complex128)
        self.flat = np.zeros(4096, dtype=np.int64)
        self.total = np.zeros(4096, dtype=np.int64)
        self.image_re = np.zeros(2048, dtype=np.int64)
        self.image_im = np.zeros(2048, dtype=np.int64)
        self.image_exp = np.zeros(2048, dtype=np.int64)

    def write_roles(self, roles):
        self.role[:len(roles)] = roles

    def pair_record(self, size, pair):
        tone_a = pair
        tone_b = size // 2 if pair == 0 else size - pair
        fields = [
            (0, 4, self.role[tone_a]), (4, 4, self.role[tone_b]),
            (8, 12, self.coef_re[tone_a]), (20, 12, self.coef_im[tone_a]),
            (32, 12, self.coef_re[tone_b]), (44, 12, self.coef_im[tone_b]),
            (56, 4, self.coef_exp[tone_a]), (60, 4, self.coef_exp[tone_b]),
            (64, 10, self.flat[tone_a]), (74, 10, self.flat[tone_b]),
            (84, 10, self.total[tone_a]), (94, 10, self.total[tone_b]),
            (104, 10, self.image_re[pair]), (114, 10, self.image_im[pair]),
            (124, 4, self.image_exp[pair]),
        ]
        record = 0
        for position, width, value in fields:
            record |= (int(value) & ((1 << width) - 1)) << position
        return record

    def words(self, log2_size):
        size = 1 << log2_size
        return [self.pair_record(size, 2 * word) | (self.pair_record(size, 2 * word + 1) << 128)
                for word in range(size // 4)]


# Per-tone unit

@dataclasses.dataclass
class LtfResult:
    populated_count: int
    flat_max: int
    flat_min: int
    flat_sum: int
    doubled: np.ndarray = None
    flat_terms: np.ndarray = None


def ltf_sweep(store, spectrum, config, options=FIXED):
    size = config.size
    tone = np.arange(size)
    roles = config.roles[:size]
    reference = roles & 3
    populated = (reference == 1) | (reference == 3)
    sign = np.where(reference == 3, -1.0, 1.0)
    user_start = (roles & ROLE_USER_START) != 0

    # map LTF bins onto tones
    if not config.ltf_2x or size == 256:
        ltf = spectrum.tones
    else:
        ltf = np.zeros(size, dtype=np.complex128)
        ltf[0::2] = spectrum.tones

    # twice the channel estimate, so interpolated tones stay integer
    direct = populated & ((tone % 2 == 0) | (not config.ltf_2x))
    doubled = np.where(direct, 2 * sign * ltf, 0)
    estimate = direct.copy()
    if config.ltf_2x:
        before = (tone - 1) % size
        after = (tone + 1) % size
        odd = populated & (tone % 2 == 1)
        use_before = odd & populated[before] & ~user_start
        use_after = odd & populated[after] & ~user_start[after]
        if options.skip_dead_neighbor:
            use_before &= doubled[before] != 0
            use_after &= doubled[after] != 0
        both = use_before & use_after
        interpolated = np.where(both, (doubled[before] + doubled[after]) / 2,
                                np.where(use_before, doubled[before], doubled[after]))
        doubled = np.where(odd, np.where(use_before | use_after, interpolated, 0), doubled)
        estimate |= use_before | use_after
    estimate &= doubled != 0

    # flatness
    power4 = doubled.real ** 2 + doubled.imag ** 2
    if options.fft == "fixed":
        power4 = power4.astype(np.int64)
        if options.flat_single_rounding:
            flat_store = np.where(estimate, uf10_encode(power4, fraction=12), 0)
        else:
            flat_store = np.where(estimate, uf10_encode((power4 + 2048) >> 12), 0)
        flat_summary = (power4 + 512) >> 10
    else:
        flat_store = np.where(estimate, uf10_encode(round_half_up(power4 / 4096)), 0)
        flat_summary = round_half_up(power4 / 1024).astype(np.int64)
    if options.flat_floor:
        flat_store = np.where(estimate & (flat_store == 0), 1, flat_store)
        flat_summary = np.where(estimate & (flat_summary == 0), 1, flat_summary)

    # coefficients
    coef_re, coef_im, coef_exp = reciprocal(round_half_up(doubled.real).astype(np.int64),
                                            round_half_up(doubled.imag).astype(np.int64))
    store.coef_re[:size] = coef_re
    store.coef_im[:size] = coef_im
    store.coef_exp[:size] = coef_exp
    if options.coef == "float":
        coef = np.zeros(size, dtype=np.complex128)
        coef[estimate] = 2 / doubled[estimate]
        store.coef[:size] = coef
    else:
        store.coef[:size] = coef_decode(coef_re, coef_im, coef_exp)
    store.flat[:size] = flat_store
    store.total[:size] = 0
    store.image_re[:size // 2] = 0
    store.image_im[:size // 2] = 0
    store.image_exp[:size // 2] = 0

    # every populated tone counts, a dead one or one without an estimate with flatness 0
    values = flat_summary[populated]
    return LtfResult(int(np.count_nonzero(populated)),
                     int(values.max()) if values.size else 0,
                     int(values.min()) if values.size else 0,
                     int(values.sum()),
                     doubled, np.where(populated, flat_summary, 0))


@dataclasses.dataclass
class SymbolResult:
    theta: int
    error_sum: float
    tone_count: int
    dc_power: int
    tone_power: int
    image_re: int
    image_im: int
    saturated: bool = False


def normalize(pilot_sum):
    """Scale both parts by the largest power of two that keeps them in a 20-bit word, and truncate."""
    top = 1 << (PHASOR_BITS - 1)
    values = (pilot_sum.real, pilot_sum.imag)

    def fits(shift):
        return all(-top <= math.floor(math.ldexp(value, shift)) < top for value in values)

    shift = PHASOR_BITS - max(math.frexp(value)[1] for value in values)
    while fits(shift + 1):
        shift += 1
    while not fits(shift):
        shift -= 1
    return [math.floor(math.ldexp(value, shift)) << PHASOR_GUARD_BITS for value in values]


def pilot_phasor(pilot_sum, gain):
    """Vector the pilot sum onto the real axis and turn EQ_GAIN by the same micro-rotations."""
    if pilot_sum == 0:
        return 0, gain, 0
    start_x, start_y = normalize(pilot_sum)
    start_gain = (gain * INVERSE_GAIN) >> 8

    # turn a quarter into the right half-plane
    # Invert rather than negate, which leaves the part a quarter lsb low, to match the hardware bit for bit.
    if start_y >= 0:
        x, y, z, u, v = start_y, ~start_x, 1 << 18, 0, ~start_gain
    else:
        x, y, z, u, v = ~start_y, start_x, -(1 << 18), 0, start_gain

    # rotate toward a zero imaginary part
    for k in range(CORDIC_STAGES):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + PHASOR_ANGLES[k]
            u, v = u + (v >> k), v - (u >> k)
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - PHASOR_ANGLES[k]
            u, v = u - (v >> k), v + (u >> k)

    # round the angle to 2^-16 turn and the phasor to 2^-8
    theta = wrap16(((z + 8) & ((1 << 20) - 1)) >> 4)
    phasor_i = int(np.clip((u + 128) >> 8, -32768, 32767))
    phasor_q = int(np.clip((v + 128) >> 8, -32768, 32767))
    return theta, phasor_i, phasor_q


def phasor_shift(phasor_i, phasor_q):
    """Left shift that brings the phasor's highest bit below the sign to bit 14."""
    magnitude = (phasor_i if phasor_i >= 0 else ~phasor_i) | (phasor_q if phasor_q >= 0 else ~phasor_q)
    return 14 - max(magnitude.bit_length() - 1, 0)


def equalizer_grid(product, shift):
    """Scale Y C by 2^-shift, round half up and saturate to 20 bits, per element."""
    halves = np.where(shift <= 1, np.left_shift(product, np.maximum(1 - shift, 0)),
                      product >> np.maximum(shift - 1, 0))
    value = (halves + 1) >> 1
    limit = 1 << (EQUALIZER_BITS - 1)

    # Flag a value that lies up to half an lsb under the range as well, although it clips to the
    # same word, because the hardware tests the range before it rounds.
    wide = (halves < -2 * limit) | (value >= limit)
    return np.clip(value, -limit, limit - 1), wide


def scaled_power(value, exponent):
    return shift_round(int(value) << (2 * exponent), 16)


def data_sweep(store, spectrum, exponent_ltf, config, symbol, options=FIXED):
    size = config.size
    tones = spectrum.tones
    roles = config.roles[:size]
    reference = roles & 3
    populated = (reference == 1) | (reference == 3)
    pilot = (roles & ROLE_PILOT) != 0
    coef = store.coef[:size]
    data = populated & ~pilot
    null = ~populated
    # compare the arithmetic alone, which the ECO leaves as released
    fixed = dataclasses.replace(options, skip_dead_neighbor=False) == FIXED

    # Y times the coefficient mantissa, and the shift that puts Y C 2^(e_D - e_L) on 2^-15
    y_re = tones.real.astype(np.int64)
    y_im = tones.imag.astype(np.int64)
    weighted_re = y_re * store.coef_re[:size] - y_im * store.coef_im[:size]
    weighted_im = y_re * store.coef_im[:size] + y_im * store.coef_re[:size]
    base_shift = store.coef_exp[:size] - 1 - spectrum.exponent + exponent_ltf

    # pilot pre-sweep and phasor
    polarity = -1 if (config.pilot_polarity >> symbol) & 1 else 1
    pilot_sum = 0j
    if options.equalizer == "fixed":
        pilot_re, _ = equalizer_grid(weighted_re, base_shift)
        pilot_im, _ = equalizer_grid(weighted_im, base_shift)
        for tone, negative in config.pilots:
            pilot_sum += complex(int(pilot_re[tone]), int(pilot_im[tone])) * (-1 if negative else 1) * polarity
    else:
        for tone, negative in config.pilots:
            pilot_sum += tones[tone] * coef[tone] * (-1 if negative else 1) * polarity
    theta, phasor_i, phasor_q = pilot_phasor(pilot_sum, config.eq_gain)

    # equalize
    saturated = False
    if options.equalizer == "fixed":
        # Round Y C 2^(e_D - e_L) to the grid that the normalized phasor leaves, as the hardware does.
        shift = phasor_shift(phasor_i, phasor_q)
        w_re, wide_re = equalizer_grid(weighted_re, base_shift + shift)
        w_im, wide_im = equalizer_grid(weighted_im, base_shift + shift)
        p_re = phasor_i << shift
        p_im = phasor_q << shift
        z_re, high_re = saturate_each((w_re * p_re - w_im * p_im + (1 << 14)) >> 15, SLICER_BITS)
        z_im, high_im = saturate_each((w_re * p_im + w_im * p_re + (1 << 14)) >> 15, SLICER_BITS)
        saturated = bool(np.any((wide_re | wide_im | high_re | high_im) & data))
        equalized = (z_re + 1j * z_im) / 256
    else:
        phasor = config.eq_gain / 256 * np.exp(-1j * np.angle(pilot_sum))
        equalized = tones * coef * 2.0 ** (spectrum.exponent - exponent_ltf) * phasor

    # slice
    limit = (1 << config.qam_levels) - 1
    decision = (np.clip(2 * np.floor(equalized.real / 2) + 1, -limit, limit)
                + 1j * np.clip(2 * np.floor(equalized.imag / 2) + 1, -limit, limit))
    error = equalized - decision
    error_power = (error.real ** 2 + error.imag ** 2) * 65536

    # running sums in the store
    # Add each term with its fraction bits, 10 for the sum and 16 for the image, and round once
    # when the field is encoded, as the hardware does
    tone_power = tones.real ** 2 + tones.imag ** 2
    term_data = np.rint(error_power).astype(np.int64) << 2
    term_null = tone_power.astype(np.int64)
    term = np.where(data, term_data, np.where(null, term_null, 0))
    updated = uf10_encode((uf10_decode(store.total[:size]) << 10) + term, fraction=10)
    store.total[:size] = np.where(data | null, updated, store.total[:size])

    # mirror products
    tone_a, tone_b = pair_tones(size)
    product = tones[tone_a] * tones[tone_b]
    old_re, old_im = image_decode(store.image_re[:size // 2], store.image_im[:size // 2],
                                  store.image_exp[:size // 2])
    new_re, new_im, new_exp = image_encode((old_re << 16) + product.real.astype(np.int64),
                                           (old_im << 16) + product.imag.astype(np.int64), fraction=16)
    store.image_re[:size // 2] = new_re
    store.image_im[:size // 2] = new_im
    store.image_exp[:size // 2] = new_exp

    # symbol results
    exponent = spectrum.exponent
    error_sum = float(np.sum(error_power[data]))
    if fixed:
        error_sum = int(error_sum)
    return SymbolResult(
        theta=theta,
        error_sum=error_sum,
        tone_count=int(np.count_nonzero(data)),
        dc_power=scaled_power(round(tone_power[0]), exponent),
        tone_power=scaled_power(round(np.sum(tone_power[populated])), exponent),
        image_re=scaled_power(round(np.sum(product.real)), exponent),
        image_im=scaled_power(round(np.sum(product.imag)), exponent),
        saturated=saturated,
    )


# Sequencer

@dataclasses.dataclass
class PassRecord:
    offset: int
    delta: int
    exponent_ltf: int
    exponent_data: list
    thetas: list
    raw_thetas: list
    ltf_peaks: list
    data_peaks: list
    ltf: LtfResult
    symbols: list


@dataclasses.dataclass
class PacketResult:
    words: list
    passes: list
    symbol_windows: int
    flags: int
    packet: Packet
    config: Config

    @property
    def evm_db(self):
        levels = 1 << self.config.qam_levels
        count = self.words[4] >> 32
        if count == 0 or self.words[3] == 0:
            return None
        return 10 * math.log10(self.words[3] / 65536 / (count * 2 / 3 * (levels * levels - 1)))

    @property
    def error_ratio(self):
        levels = 1 << self.config.qam_levels
        last = self.passes[-1] if self.passes else None
        if not last or not last.symbols:
            return None
        total = sum(symbol.error_sum for symbol in last.symbols) / 65536
        count = sum(symbol.tone_count for symbol in last.symbols)
        return total / (count * 2 / 3 * (levels * levels - 1))


def symbol_windows(config, length):
    count = 0
    while count < config.symbol_count:
        if config.data_start + count * config.symbol_stride + config.size > length:
            break
        count += 1
    return count


def symbol_spans(config, windows):
    # measure between window centers, since a window's phase belongs to its center
    shift = (config.size - config.ltf_length) // 2
    return [config.data_start + s * config.symbol_stride - config.ltf_start + shift for s in range(windows)]


def refit(thetas, spans):
    numerator = 65536 * sum(span * theta for span, theta in zip(spans, thetas))
    denominator = sum(span * span for span in spans)
    if not thetas or denominator == 0:
        return 0
    magnitude = min((2 * abs(numerator) + denominator) // (2 * denominator), (1 << 31) - 1)
    return magnitude if numerator >= 0 else -magnitude


def symbol_cycles(config, butterflies=2):
    size = config.size
    return (2 * size + size // 2 * config.log2_size // butterflies + 7 * config.log2_size
            + len(config.pilots) + 30)


def replay_ltf(packet, config, offset, options):
    if config.ltf_2x and config.size == 256:
        samples, flag = derotate(packet, config.ltf_start, 128, 2, offset, options.derotator)
        log2_size = 8
    elif config.ltf_2x:
        samples, flag = derotate(packet, config.ltf_start, config.size // 2, 1, offset, options.derotator)
        log2_size = config.log2_size - 1
    else:
        samples, flag = derotate(packet, config.ltf_start, config.size, 1, offset, options.derotator)
        log2_size = config.log2_size
    return samples, flag, log2_size


def measure(packet, config, store, number, options=FIXED):
    flags = (FLAG_TRUNCATED if packet.truncated else 0) | (FLAG_RESTARTED if packet.restarted else 0)
    size = config.size
    header = ((number & 0xFFFF) << 48) | ((config.log2_size & 15) << 28) | (packet.length & 0x3FFF)

    # short packet
    if packet.length < config.ltf_start + config.ltf_length:
        flags |= FLAG_SHORT
        words = [header | (flags << 32), (config.freq_offset & MASK32) << 32] + [0] * 9
        return PacketResult(words, [], 0, flags, packet, config)

    windows = symbol_windows(config, packet.length)
    spans = symbol_spans(config, windows)
    offset = config.freq_offset & MASK32
    passes = []
    saturated = False
    converged = False

    while True:
        # channel estimate
        samples, flag, log2_ltf = replay_ltf(packet, config, offset, options)
        saturated |= flag
        spectrum_ltf = fft(samples, log2_ltf, options.fft)
        saturated |= spectrum_ltf.saturated
        ltf = ltf_sweep(store, spectrum_ltf, config, options)

        # data symbols
        symbols = []
        thetas = []
        raw = []
        exponents = []
        data_peaks = []
        previous = 0
        for s in range(windows):
            samples, flag = derotate(packet, config.data_start + s * config.symbol_stride, size, 1,
                                     offset, options.derotator)
            saturated |= flag
            spectrum = fft(samples, config.log2_size, options.fft)
            saturated |= spectrum.saturated
            result = data_sweep(store, spectrum, spectrum_ltf.exponent, config, s, options)
            saturated |= result.saturated
            symbols.append(result)
            raw.append(result.theta)
            previous += wrap16(result.theta - previous)
            thetas.append(previous)
            exponents.append(spectrum.exponent)
            data_peaks.append(spectrum.peaks)

        # offset refit
        delta = refit(thetas, spans)
        passes.append(PassRecord(offset, delta, spectrum_ltf.exponent, exponents, thetas, raw,
                                 spectrum_ltf.peaks, data_peaks, ltf, symbols))
        converged = abs(delta) <= (config.conv_thresh & MASK32)
        if converged or len(passes) >= config.max_passes:
            break
        offset = (offset + delta) & MASK32

    # summary words
    last = passes[-1]
    flags |= (FLAG_CONVERGED if converged else 0) | (FLAG_SATURATED if saturated else 0)
    words = [0] * 11
    words[0] = header | (flags << 32) | ((len(passes) & 15) << 24) | ((windows & 0xFF) << 16)
    words[1] = (last.offset << 32) | (last.delta & MASK32)
    words[2] = (((symbol_cycles(config) * windows * len(passes)) & MASK32) << 32
                | ((last.exponent_ltf & 0xFF) << 24) | ((windows * len(passes)) & 0xFFFF))
    words[3] = int(sum(symbol.error_sum for symbol in last.symbols)) & MASK64
    words[4] = ((sum(symbol.tone_count for symbol in last.symbols) & MASK32) << 32
                | (last.ltf.populated_count & 0xFFFF))
    words[5] = sum(symbol.dc_power for symbol in last.symbols) & MASK64
    words[6] = sum(symbol.tone_power for symbol in last.symbols) & MASK64
    words[7] = sum(symbol.image_re for symbol in last.symbols) & MASK64
    words[8] = sum(symbol.image_im for symbol in last.symbols) & MASK64
    words[9] = ((last.ltf.flat_max & MASK32) << 32) | (last.ltf.flat_min & MASK32)
    words[10] = last.ltf.flat_sum & MASK64
    return PacketResult(words, passes, windows, flags, packet, config)


class Analyzer:
    """Capture, measurement and store across the packets of one stream."""

    def __init__(self, options=FIXED):
        self.options = options
        self.store = ToneStore()
        self.packet_number = 0

    def run(self, beats, configs):
        results = []
        packets = capture(beats)
        for index, packet in enumerate(packets):
            config = configs[min(index, len(configs) - 1)]
            self.store.write_roles(config.roles)
            results.append(measure(packet, config, self.store, self.packet_number, self.options))
            self.packet_number += 1
        return results
