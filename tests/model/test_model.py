import cmath
import math
import random

import numpy
import pytest

from model import estimator, ring, updater
from model.datapath import DataPath
from model.fixed import PICKUPS, band_frequency, package_bands
from model.generate_cases import estimator_case, random_settings, CaseWriter
from model.settings import Settings

BANDS = package_bands()


def quiet_plates():
    return [(0, 0, 1, 0, 0, 1) for _ in range(PICKUPS + 1)]


# TAPS
@pytest.mark.parametrize("seed", range(5))
def test_filter_response_at_band_centre_is_band_response(seed):
    rng = random.Random(seed)
    settings = random_settings(BANDS, rng)
    taps = updater.all_taps(settings)
    for pickup in range(PICKUPS):
        wanted = updater.difference_response(settings, pickup)
        for band in range(BANDS):
            got = updater.filter_response(taps[pickup], band_frequency(band, BANDS))
            assert abs(got - wanted[band]) < 2 * BANDS / 2 ** 14
    nulls = updater.sum_response(settings)
    for band in range(BANDS):
        got = updater.filter_response(taps[PICKUPS], band_frequency(band, BANDS))
        assert abs(got - nulls[band]) < 2 * BANDS / 2 ** 14


def test_taps_saturate():
    settings = Settings(bands=BANDS)
    settings.pick_weight[0] = 2047
    settings.band_gain = [4095] * BANDS
    taps = updater.all_taps(settings)
    assert taps[0][0] == (32767, 0)


# TRANSFORM
def test_fft_of_a_tone():
    amplitude = 1000
    for bin_number in (0, 3, 85, 128, 200):
        samples = [(round(amplitude * math.cos(2 * math.pi * bin_number * n / 256)),
                    round(amplitude * math.sin(2 * math.pi * bin_number * n / 256))) for n in range(256)]
        spectrum = estimator.fft(samples)
        for index, (real, imag) in enumerate(spectrum):
            if index == bin_number:
                assert abs(real - amplitude) <= 3 and abs(imag) <= 3
            else:
                assert abs(real) <= 3 and abs(imag) <= 3


def test_fft_matches_floating_point():
    rng = numpy.random.default_rng(3)
    values = rng.integers(-16384, 16384, size=(256, 2))
    spectrum = estimator.fft([tuple(int(v) for v in row) for row in values])
    exact = numpy.fft.fft(values[:, 0] + 1j * values[:, 1]) / 256
    error = max(abs(complex(*spectrum[i]) - exact[i]) for i in range(256))
    assert error < 4


def test_fft_full_scale_does_not_overflow():
    samples = [(32767 if n % 2 else -32768, -32768) for n in range(256)]
    for real, imag in estimator.fft(samples):
        assert -32768 <= real <= 32767 and -32768 <= imag <= 32767


def test_accumulator_saturates_and_first_frame_overwrites():
    acc_re = [123] * 256
    acc_im = [-5] * 256
    products = [(2 ** 30, -(2 ** 30))] * 256
    estimator.accumulate(acc_re, acc_im, products, True)
    assert acc_re[0] == 2 ** 30 and acc_im[0] == -(2 ** 30)
    estimator.accumulate(acc_re, acc_im, products, False)
    estimator.accumulate(acc_re, acc_im, products, False)
    assert acc_re[0] == 2 ** 31 - 1 and acc_im[0] == -(2 ** 31)


def test_bins_split_into_equal_bands():
    counts = [0] * BANDS
    for bin_number in range(256):
        counts[updater.band_of_bin(bin_number, BANDS)] += 1
    assert max(counts) - min(counts) <= 1
    assert updater.band_of_bin(0, BANDS) == BANDS // 2


# DATA PATH
@pytest.mark.parametrize("delay", [0, 1, 2, 255])
def test_impulse_latency(delay):
    settings = Settings(bands=BANDS)
    settings.pick_weight[0] = 1024
    settings.band_gain = [2048] * BANDS
    settings.delay_diff[0] = delay
    settings.delay_sum[0] = delay
    model = DataPath(BANDS, settings, updater.all_taps(settings))
    outputs = []
    for edge in range(300):
        plates = quiet_plates()
        if edge == 5:
            plates[0] = (300, -7, 1, 0, 0, 1)
        outputs.append(model.clock(plates))
    first = next(edge for edge, (value_i, _, _) in enumerate(outputs) if value_i)
    assert first - 5 + 1 == 11 + delay
    assert outputs[first] == (300, -7, 1)


def test_kicker_saturates():
    settings = Settings(bands=BANDS)
    settings.pick_weight = [2047] * PICKUPS
    settings.band_gain = [2048] * BANDS
    model = DataPath(BANDS, settings, updater.all_taps(settings))
    for _ in range(20):
        output = model.clock([(511, -512, 1, -512, 511, 1)] * (PICKUPS + 1))
    assert output[0] == 2047 and output[1] == -2048


def test_one_missing_plate_invalidates_a_filter_window():
    settings = random_settings(BANDS, random.Random(7), delays=(0, 0))
    model = DataPath(BANDS, settings, updater.all_taps(settings))
    valid = []
    for edge in range(60):
        plates = quiet_plates()
        if edge == 30:
            plates[2] = (0, 0, 1, 0, 0, 0)
        valid.append(model.clock(plates)[2])
    invalid = [edge for edge, flag in enumerate(valid) if not flag and edge > 15]
    assert invalid == [40 + index for index in range(BANDS)]


def test_transition_changes_delays_and_taps_together():
    old = random_settings(BANDS, random.Random(11))
    new = old.copy()
    new.delay_diff[0] = old.delay_diff[0] + 1
    new.frac_delay[0] = (old.frac_delay[0] + 100) % 256
    model = DataPath(BANDS, old, updater.all_taps(old))
    model.apply(200, new, updater.all_taps(new))
    rng = random.Random(5)
    for _ in range(260):
        model.clock([(rng.randint(-300, 300), rng.randint(-300, 300), 1,
                      rng.randint(-300, 300), rng.randint(-300, 300), 1) for _ in range(PICKUPS + 1)])
    settings, _ = model.set_at(199)
    assert settings is old
    settings, _ = model.set_at(200)
    assert settings is new


# ESTIMATOR AND UPDATER
def test_pickup_kind_closes_on_monitor_phase(tmp_path):
    expected, nominal, results = estimator_case(CaseWriter(BANDS, tmp_path))
    for row in results:
        for got, wanted in zip(row, nominal):
            assert abs(((got - wanted + 32768) & 0xFFFF) - 32768) < 32


def test_null_steps_toward_decorrelation():
    settings = Settings(bands=BANDS)
    settings.null_step = 0x0800
    target = [complex(0.3, -0.2)] * BANDS
    sums = [value * 1000 for value in target]
    updated = updater.update_null(settings, sums)
    for band in range(BANDS):
        before = abs(target[band] - complex(*settings.null[band]) / 2 ** 14)
        after = abs(target[band] - complex(*updated.null[band]) / 2 ** 14)
        assert after < before
        assert abs(abs(complex(*updated.null[band])) - 0x0800) <= 1


def test_zero_band_sum_is_skipped():
    settings = Settings(bands=BANDS)
    settings.band_phase[1] = [77] * BANDS
    updated = updater.update_pickup(settings, 1, [0j] * BANDS)
    assert updated.band_phase[1] == [77] * BANDS


def test_register_image_round_trip():
    settings = random_settings(BANDS, random.Random(2))
    copy = Settings(bands=BANDS)
    for address, data in settings.registers().items():
        assert copy.write(address, data)
    assert copy.registers() == settings.registers()
    assert not copy.write(0x0107, 1)


# RING FRAMES
def test_frame_round_trip():
    frame = ring.build_frame(0, True, 0x0113, 0x89ABCDEF, command_bits=0xA4, status=0x40)
    fields = ring.parse_frame(frame)
    assert fields == {"hop": 0, "write": 1, "command": 0xA5, "address": 0x0113,
                      "data": 0x89ABCDEF, "status": 0x40}
    assert ring.build_frame(fields["hop"], fields["write"], fields["address"], fields["data"],
                            fields["command"], fields["status"]) == frame


def test_frame_passing_and_execution():
    passing = ring.build_frame(3, False, 0x0000, 0x1234)
    assert ring.forward(passing) == [2] + passing[1:]
    read = ring.build_frame(0, False, 0x0000, 0xFFFFFFFF, status=0x80)
    result = ring.parse_frame(ring.forward(read, lambda write, address, data: (0, 0x7CC00301)))
    assert result["hop"] == 255 and result["data"] == 0x7CC00301 and result["status"] == 0x81
    unknown = ring.parse_frame(ring.forward(read, lambda write, address, data: (ring.UNKNOWN, 55)))
    assert unknown["data"] == 0 and unknown["status"] == 0x85


# KINDS ACROSS A SET BOUNDARY
@pytest.mark.parametrize("field", ["delay_diff", "delay_sum", "mon_offset", "target_phase", "band_phase", "null_step"])
def test_kind_is_discarded_only_by_a_new_alignment(field):
    active = Settings(bands=BANDS)
    applied = active.copy()
    if field == "delay_diff":
        applied.delay_diff[2] = 1
    elif field == "delay_sum":
        applied.delay_sum[0] = 255
    elif field == "mon_offset":
        applied.mon_offset = 3
    elif field == "target_phase":
        applied.target_phase[0] = 0x2000
    elif field == "band_phase":
        applied.band_phase[0][0] = 0x5555
    else:
        applied.null_step = 64
    expected = field not in ("delay_diff", "delay_sum", "mon_offset")
    assert estimator.kind_survives_boundary(active, applied) == expected
