import cmath
import math

POINTS = 256
BANDS = 3


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def bit_reverse(value, bits=8):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def twiddle(index):
    angle = 2.0 * math.pi * index / POINTS
    return round(32767 * math.cos(angle)), round(-32767 * math.sin(angle))


# SNAPSHOT TRANSFORM

def transform(samples):
    data = [None] * POINTS
    for n, sample in enumerate(samples):
        data[bit_reverse(n)] = sample
    for stage in range(8):
        half = 1 << stage
        for group in range(0, POINTS, 2 * half):
            for j in range(half):
                i0 = group + j
                i1 = i0 + half
                w_re, w_im = twiddle(j << (7 - stage))
                x0_re, x0_im = data[i0]
                x1_re, x1_im = data[i1]
                t_re = (x1_re * w_re - x1_im * w_im + (1 << 14)) >> 15
                t_im = (x1_re * w_im + x1_im * w_re + (1 << 14)) >> 15
                data[i0] = ((x0_re + t_re) >> 1, (x0_im + t_im) >> 1)
                data[i1] = ((x0_re - t_re) >> 1, (x0_im - t_im) >> 1)
                for value in data[i0] + data[i1]:
                    assert -32768 <= value <= 32767
    return data


def cross_spectrum(a, b):
    result = []
    for (a_re, a_im), (b_re, b_im) in zip(a, b):
        result.append(((a_re * b_re + a_im * b_im) >> 8, (a_im * b_re - a_re * b_im) >> 8))
    return result


def add_saturated(total, term):
    return max(-(1 << 31), min((1 << 31) - 1, total + term))


# BANDS AND TAPS

def band_of_bin(m):
    signed_bin = m - POINTS if m >= POINTS // 2 else m
    return (signed_bin + 128) * BANDS // 256


def band_frequency(band):
    return (band - (BANDS - 1) / 2) / BANDS


def exact_taps(response):
    taps = []
    for n in range(BANDS):
        total = sum(response[b] * cmath.exp(2j * math.pi * band_frequency(b) * n) for b in range(BANDS))
        taps.append(total / BANDS)
    return taps


def difference_response(pick_weight, band_gain, band_phase, frac_delay):
    return [
        pick_weight / 1024 * band_gain[b] / 2048
        * cmath.exp(2j * math.pi * (band_phase[b] / 65536 - band_frequency(b) * frac_delay / 256))
        for b in range(BANDS)
    ]


def sum_response(nulls):
    return [complex(signed(word, 16), signed(word >> 16, 16)) / 16384 for word in nulls]


def quantize_tap(value):
    def component(x):
        return max(-32768, min(32767, math.floor(x * 16384 + 0.5)))
    return component(value.real), component(value.imag)
