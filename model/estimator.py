import math

from .fixed import PICKUPS, SNAPSHOT, saturate

KINDS = 2 * PICKUPS
SUM_KICK_OFFSET = 4


def twiddle_table():
    table = []
    for index in range(SNAPSHOT // 2):
        angle = 2 * math.pi * index / SNAPSHOT
        table.append((round(32767 * math.cos(angle)), round(-32767 * math.sin(angle))))
    return table


TWIDDLES = twiddle_table()


def bit_reverse(value, bits=8):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def snapshot_word(value_i, value_q, valid, scale):
    if not valid:
        return (0, 0)
    return (saturate(value_i * scale, 16), saturate(value_q * scale, 16))


def fft(samples):
    """In-place radix-2 DIT transform of 256 (I, Q) words, result in natural order, divided by 256."""
    data = [None] * SNAPSHOT
    for index, sample in enumerate(samples):
        data[bit_reverse(index)] = sample
    for stage in range(8):
        span = 1 << stage
        for first in range(SNAPSHOT):
            if first & span:
                continue
            second = first + span
            twiddle_re, twiddle_im = TWIDDLES[(first % span) << (7 - stage)]
            x0_re, x0_im = data[first]
            x1_re, x1_im = data[second]
            t_re = (x1_re * twiddle_re - x1_im * twiddle_im + (1 << 14)) >> 15
            t_im = (x1_re * twiddle_im + x1_im * twiddle_re + (1 << 14)) >> 15
            data[first] = ((x0_re + t_re) >> 1, (x0_im + t_im) >> 1)
            data[second] = ((x0_re - t_re) >> 1, (x0_im - t_im) >> 1)
    return data


def cross_spectrum(spectrum_a, spectrum_b):
    products = []
    for (a_re, a_im), (b_re, b_im) in zip(spectrum_a, spectrum_b):
        products.append(((a_re * b_re + a_im * b_im) >> 8, (a_im * b_re - a_re * b_im) >> 8))
    return products


def accumulate(acc_re, acc_im, products, first):
    for index, (real, imag) in enumerate(products):
        if first:
            acc_re[index] = real
            acc_im[index] = imag
        else:
            acc_re[index] = saturate(acc_re[index] + real, 32)
            acc_im[index] = saturate(acc_im[index] + imag, 32)


def pickup_windows(datapath, pickup, frame_start, mon_offset):
    """Snapshot pair of a pickup kind from a DataPath model, by stage cycle."""
    window_a = []
    window_b = []
    for index in range(SNAPSHOT):
        value_i, value_q, valid = datapath.stage3(pickup, frame_start + index, "diff")
        window_a.append(snapshot_word(value_i, value_q, valid, 16))
        value_i, value_q, valid = datapath.monitor_stage2(frame_start + mon_offset + index)
        window_b.append(snapshot_word(value_i, value_q, valid, 16))
    return window_a, window_b


def sum_windows(datapath, frame_start):
    """Snapshot pair of a sum kind: the kicker from F + 4 and the combined sum from F."""
    window_a = []
    window_b = []
    for index in range(SNAPSHOT):
        kick_i, kick_q, kick_valid = datapath.kicker(frame_start + SUM_KICK_OFFSET + index)
        window_a.append(snapshot_word(kick_i, kick_q, kick_valid, 8))
        # the combined sum of stage 7 in cycle c comes from stage 3 in cycle c - 4
        sum_i, sum_q, sum_valid = datapath.combined_sum(frame_start + index - 4)
        window_b.append(snapshot_word(sum_i, sum_q, sum_valid, 8))
    return window_a, window_b


def measure(window_pairs):
    """Accumulators after one kind, from its frames' snapshot pairs."""
    acc_re = [0] * SNAPSHOT
    acc_im = [0] * SNAPSHOT
    for frame, (window_a, window_b) in enumerate(window_pairs):
        products = cross_spectrum(fft(window_a), fft(window_b))
        accumulate(acc_re, acc_im, products, frame == 0)
    return acc_re, acc_im


def kind_survives_boundary(active, applied):
    """Whether a kind, still accumulating or finished but not yet read by the updater, outlives the boundary that makes applied active."""
    return active.alignment() == applied.alignment()
