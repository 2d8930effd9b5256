import cmath
import math

from .fixed import PICKUPS, band_frequency, saturate

TAP_ONE = 1 << 14
CORDIC_TOLERANCE = 4   # units of a tap component


def band_of_bin(bin_number, bands):
    signed_bin = bin_number - 256 if bin_number >= 128 else bin_number
    return (signed_bin + 128) * bands // 256


def band_sums(acc_re, acc_im, bands):
    sums = [0j] * bands
    totals = [[0, 0] for _ in range(bands)]
    for bin_number in range(256):
        band = band_of_bin(bin_number, bands)
        totals[band][0] += acc_re[bin_number]
        totals[band][1] += acc_im[bin_number]
    for band in range(bands):
        sums[band] = complex(totals[band][0], totals[band][1])
    return sums


def angle_units(value):
    """Angle of a complex value in 1/2^16 turn."""
    turns = math.atan2(value.imag, value.real) / (2 * math.pi)
    return round(turns * 65536) & 0xFFFF


# RESPONSES
def difference_response(settings, pickup):
    bands = settings.bands
    weight = settings.pick_weight[pickup] / 1024
    frac = settings.frac_delay[pickup] / 256
    response = []
    for band in range(bands):
        gain = settings.band_gain[band] / 2048
        phase = settings.band_phase[pickup][band] / 65536
        turns = phase - band_frequency(band, bands) * frac
        response.append(weight * gain * cmath.exp(2j * math.pi * turns))
    return response


def sum_response(settings):
    return [complex(real, imag) / TAP_ONE for real, imag in settings.null]


def taps_from_response(response):
    bands = len(response)
    taps = []
    for index in range(bands):
        value = sum(response[band] * cmath.exp(2j * math.pi * band_frequency(band, bands) * index)
                    for band in range(bands)) / bands
        taps.append((saturate(round(value.real * TAP_ONE), 16), saturate(round(value.imag * TAP_ONE), 16)))
    return taps


def all_taps(settings):
    """Five filters of BANDS complex taps, differences first."""
    taps = [taps_from_response(difference_response(settings, pickup)) for pickup in range(PICKUPS)]
    taps.append(taps_from_response(sum_response(settings)))
    return taps


def filter_response(taps, frequency):
    return sum(complex(real, imag) / TAP_ONE * cmath.exp(-2j * math.pi * frequency * index)
               for index, (real, imag) in enumerate(taps))


def tap_word(tap):
    real, imag = tap
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


# MEASUREMENT UPDATES
def update_pickup(settings, pickup, sums):
    result = settings.copy()
    for band, value in enumerate(sums):
        if value == 0:
            continue
        result.band_phase[pickup][band] = (settings.target_phase[band] - angle_units(value)) & 0xFFFF
    return result


def update_null(settings, sums):
    result = settings.copy()
    for band, value in enumerate(sums):
        if value == 0:
            continue
        theta = math.atan2(value.imag, value.real)
        real, imag = settings.null[band]
        real = saturate(real + round(settings.null_step * math.cos(theta)), 16)
        imag = saturate(imag + round(settings.null_step * math.sin(theta)), 16)
        result.null[band] = (real, imag)
    return result
