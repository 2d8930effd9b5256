#!/usr/bin/env python3
import pathlib
import random
import sys

import reference

FIRST_FRAME = 64
FRAME = 8192
WINDOW = 600
STREAMS = 7
FRAME_WORK = 4900        # a frame's work ends before this many cycles
RELEASE_DELAY = 800 + 262
WORK_LIMIT = 5000


def frame_start(k):
    return FIRST_FRAME + FRAME * k


# SCENARIO
# Events are (cycle, name, value), and frames start every FRAME cycles.
def scenario():
    f = frame_start
    events = [
        (20, "frames", 1), (20, "mon_offset", 37), (20, "enable", 1),
        (f(2) - 100, "frames", 0),
        (f(3) - 100, "frames", 2), (f(3) - 100, "mon_offset", 255),
        (f(4) + 2000, "abandon", 1),
        (f(8) - 100, "mon_offset", 0),
        (f(9), "abandon", 1),
        (f(12) + 1500, "enable", 0), (f(12) + 7000, "enable", 1),
        (f(13) - 100, "frames", 0), (f(13) - 100, "mon_offset", 100),
        (f(14) - 100, "frames", 1),
        (f(14) + 6000, "enable", 0), (f(15) + 100, "enable", 1),
        (f(17) + 5000, "enable", 0),
        (f(18) + 200, "end", 0),
    ]
    return events, 18


def make_streams(frames, seed=7):
    generator = random.Random(seed)
    streams = []
    for k in range(frames):
        frame = []
        tone = generator.randrange(256)
        for s in range(STREAMS):
            bits = 11 if s < 5 else 12
            top = (1 << (bits - 1)) - 1
            amplitude = generator.uniform(0.2, 0.6) * top
            values = []
            for n in range(WINDOW):
                if k == 2:
                    re = generator.choice([-top - 1, top])
                    im = generator.choice([-top - 1, top])
                elif k == 13:
                    re = -top - 1
                    im = -top - 1
                else:
                    phase = 2 * reference.math.pi * tone * n / 256
                    re = int(amplitude * reference.math.cos(phase)) + generator.randrange(-top // 4, top // 4)
                    im = int(amplitude * reference.math.sin(phase)) + generator.randrange(-top // 4, top // 4)
                values.append((re, im))
            frame.append(values)
        streams.append(frame)
    return streams


# FRAME-LEVEL MODEL
def expected_spectra(events, frames, streams):
    timeline = [(cycle, 1, name, value) for cycle, name, value in events]
    timeline += [(frame_start(k), 2, "frame", k) for k in range(frames)]
    timeline.sort()
    enable = 0
    kind = 0
    count = 0
    per_kind = 0
    mon_offset = 0
    accumulator = None
    ready = False
    release_at = None
    records = []
    for cycle, _, name, value in timeline:
        if ready and release_at <= cycle:
            ready = False
            kind = (kind + 1) % 8 if enable else 0
            count = 0
        if name == "enable":
            enable = value
            if not enable and not ready:
                kind = 0
                count = 0
        elif name == "abandon":
            if not ready:
                count = 0
        elif name == "frames":
            per_kind = value
        elif name == "mon_offset":
            mon_offset = value
        elif name == "frame" and enable and not ready:
            stop = cycle + FRAME_WORK
            hits = [e for e in events if cycle < e[0] < stop and (e[1] == "abandon" or e[1:] == ("enable", 0))]
            if hits:
                continue
            samples = streams[value]
            if kind % 2 == 0:
                pickup = kind // 2
                a = [(re * 16, im * 16) for re, im in samples[pickup][0:256]]
                b = [(re * 16, im * 16) for re, im in samples[4][mon_offset:mon_offset + 256]]
            else:
                a = [(re * 8, im * 8) for re, im in samples[5][4:260]]
                b = [(re * 8, im * 8) for re, im in samples[6][0:256]]
            product = reference.cross_spectrum(reference.transform(a), reference.transform(b))
            if count == 0:
                accumulator = list(product)
            else:
                accumulator = [
                    (reference.add_saturated(t_re, p_re), reference.add_saturated(t_im, p_im))
                    for (t_re, t_im), (p_re, p_im) in zip(accumulator, product)
                ]
            finished = count >= per_kind
            count = (count + 1) % 256
            if finished:
                ready = True
                release_at = cycle + FRAME_WORK + RELEASE_DELAY
                records.append((kind, count, list(accumulator)))
    return records


def generate(case_dir):
    case_dir.mkdir(parents=True, exist_ok=True)
    events, frames = scenario()
    streams = make_streams(frames)
    codes = {"enable": 0, "abandon": 1, "frames": 2, "mon_offset": 3, "end": 9}
    with open(case_dir / "events.txt", "w") as out:
        out.write(f"{frames}\n")
        for cycle, name, value in events:
            out.write(f"{cycle} {codes[name]} {value}\n")
    with open(case_dir / "streams.txt", "w") as out:
        for k in range(frames):
            for n in range(WINDOW):
                for s in range(STREAMS):
                    re, im = streams[k][s][n]
                    out.write(f"{((im & 0xFFFF) << 16) | (re & 0xFFFF):08x}\n")


def read_spectra(path):
    records = []
    lines = path.read_text().split("\n")
    index = 0
    while index < len(lines) and lines[index].startswith("kind"):
        fields = lines[index].split()
        values = [tuple(int(x) for x in line.split()) for line in lines[index + 1:index + 257]]
        records.append((int(fields[1]), int(fields[3]), values))
        index += 257
    return records


def check(case_dir):
    events, frames = scenario()
    streams = make_streams(frames)
    expected = expected_spectra(events, frames, streams)
    measured = read_spectra(case_dir / "spectra.txt")
    passed = 0
    failed = 0

    def verdict(ok, text):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + text)
        if ok:
            passed += 1
        else:
            failed += 1

    verdict(len(measured) == len(expected), f"kinds finished: {len(measured)} of {len(expected)}")
    for index, (want, got) in enumerate(zip(expected, measured)):
        mismatches = sum(1 for a, b in zip(want[2], got[2]) if a != b)
        verdict(want[0] == got[0] and want[1] == got[1] and mismatches == 0,
                f"kind record {index}: kind {got[0]} (expected {want[0]}), count {got[1]} (expected {want[1]}), "
                f"{mismatches} of 256 bins differ")

    work = []
    end_line = None
    for line in (case_dir / "frames.txt").read_text().splitlines():
        fields = line.split()
        if fields[0] == "count" and fields[1] != "0":
            work.append(int(fields[3]))
        elif fields[0] == "ready":
            work.append(int(fields[4]))
        elif fields[0] == "end":
            end_line = fields
    longest = max(work) if work else None
    verdict(longest is not None and longest <= WORK_LIMIT, f"longest frame work {longest} cycles (limit {WORK_LIMIT})")

    # The first transform starts as soon as the window that begins with the frame is full, so
    # a sum kind, whose kicker window ends four samples later, takes as long as a pickup kind.
    lengths = sorted(set(work))
    verdict(len(lengths) == 1, f"frame work of every kind: {', '.join(str(n) for n in lengths)} cycles")
    verdict(end_line is not None and end_line[3] == "0" and end_line[5] == "0",
            f"after disable while ready: kind {end_line[3] if end_line else '?'}, busy {end_line[5] if end_line else '?'}")
    verdict(end_line is not None and end_line[7] == "0", f"gated clock edges while idle and disabled: {end_line[7] if end_line else '?'}")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    command, folder = sys.argv[1], pathlib.Path(sys.argv[2])
    if command == "generate":
        generate(folder)
    else:
        sys.exit(0 if check(folder) else 1)
