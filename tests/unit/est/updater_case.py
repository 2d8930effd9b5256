#!/usr/bin/env python3
import cmath
import math
import pathlib
import random
import sys

import reference

BANDS = reference.BANDS
PICKUPS = 4
TAP_LIMIT = 4           # LSB per component
PHASE_LIMIT = 1         # BAND_PHASE LSB
NULL_LIMIT = 1          # NULL LSB per component


def random_settings(generator, extreme):
    settings = {
        "pick_weight": [generator.choice([-2048, 2047]) if extreme else generator.randrange(-2048, 2048) for _ in range(PICKUPS)],
        "frac_delay": [generator.choice([0, 255]) if extreme else generator.randrange(256) for _ in range(PICKUPS)],
        "band_phase": [[generator.randrange(65536) for _ in range(BANDS)] for _ in range(PICKUPS)],
        "band_gain": [4095 if extreme else generator.randrange(4096) for _ in range(BANDS)],
        "target_phase": [generator.randrange(65536) for _ in range(BANDS)],
        "band_null": [],
    }
    for _ in range(BANDS):
        if extreme:
            re, im = generator.choice([-32768, 32767]), generator.choice([-32768, 32767])
        else:
            re, im = generator.randrange(-20000, 20000), generator.randrange(-20000, 20000)
        settings["band_null"].append(((im & 0xFFFF) << 16) | (re & 0xFFFF))
    return settings


def random_spectrum(generator, zero_band):
    spectrum = []
    directions = [generator.uniform(-math.pi, math.pi) for _ in range(BANDS)]
    scales = [10 ** generator.uniform(1, 8) for _ in range(BANDS)]
    for m in range(256):
        band = reference.band_of_bin(m)
        if band == zero_band:
            spectrum.append((0, 0))
            continue
        value = scales[band] * cmath.exp(1j * directions[band]) * generator.uniform(0, 2)
        value += complex(generator.gauss(0, scales[band] / 3), generator.gauss(0, scales[band] / 3))
        re = max(-(1 << 31), min((1 << 31) - 1, int(value.real)))
        im = max(-(1 << 31), min((1 << 31) - 1, int(value.imag)))
        spectrum.append((re, im))
    return spectrum


def cases():
    generator = random.Random(23)
    result = []
    for index in range(24):
        result.append((0, 0, 0, random_settings(generator, extreme=index % 6 == 5), None))
    for kind in range(8):
        step = generator.choice([0, 1, 800, 16384, 65535]) if kind % 2 else generator.randrange(65536)
        settings = random_settings(generator, extreme=kind == 7)
        zero_band = kind % 4 if kind % 4 < BANDS else None
        result.append((1, kind, step, settings, random_spectrum(generator, zero_band)))
    return result


def generate(case_dir):
    case_dir.mkdir(parents=True, exist_ok=True)
    with open(case_dir / "cases.txt", "w") as out:
        for type_code, kind, step, settings, spectrum in cases():
            out.write(f"{type_code} {kind} {step}\n")
            for k in range(PICKUPS):
                out.write(f"{settings['pick_weight'][k]} {settings['frac_delay'][k]}\n")
                for b in range(BANDS):
                    out.write(f"{settings['band_phase'][k][b]}\n")
            for b in range(BANDS):
                out.write(f"{settings['band_gain'][b]} {settings['target_phase'][b]} {settings['band_null'][b]:08x}\n")
            if spectrum:
                for re, im in spectrum:
                    out.write(f"{re} {im}\n")


def read_log(case_dir):
    runs = []
    errors = None
    for line in (case_dir / "log.txt").read_text().splitlines():
        fields = line.split()
        if fields[0] == "case":
            runs.append({"upd": [], "tap": [], "ready": 0, "release": 0, "ack": 0})
        elif fields[0] == "upd":
            runs[-1]["upd"].append((int(fields[1]), int(fields[2])))
        elif fields[0] == "tap":
            runs[-1]["tap"].append((int(fields[1]), int(fields[2]), int(fields[3])))
        elif fields[0] in ("ready", "release", "ack"):
            runs[-1][fields[0]] += 1
        elif fields[0] == "cycles":
            runs[-1]["cycles"] = int(fields[1])
            runs[-1]["count"] = int(fields[3])
        elif fields[0] == "errors":
            errors = int(fields[1])
    return runs, errors


def expected_updates(kind, step, settings, spectrum):
    updates = {}
    for b in range(BANDS):
        total = sum(complex(*spectrum[m]) for m in range(256) if reference.band_of_bin(m) == b)
        if total == 0:
            continue
        theta = cmath.phase(total) / (2 * math.pi)
        if kind % 2 == 0:
            updates[4 * (kind // 2) + b] = ("phase", (settings["target_phase"][b] - theta * 65536) % 65536)
        else:
            word = settings["band_null"][b]
            null = complex(reference.signed(word, 16), reference.signed(word >> 16, 16))
            moved = null + step * cmath.exp(2j * math.pi * theta)
            updates[16 + b] = ("null", moved)
    return updates


def check(case_dir):
    runs, errors = read_log(case_dir)
    passed = 0
    failed = 0
    worst_tap = 0
    worst_phase = 0
    worst_null = 0
    longest = 0

    def verdict(ok, text):
        nonlocal passed, failed
        if not ok:
            print("FAIL " + text)
        passed += ok
        failed += not ok

    all_cases = cases()
    verdict(len(runs) == len(all_cases), f"runs: {len(runs)} of {len(all_cases)}")
    measurements = 0
    for index, ((type_code, kind, step, settings, spectrum), run) in enumerate(zip(all_cases, runs)):
        longest = max(longest, run.get("cycles", 0))
        verdict(run["ready"] == 1 and run["ack"] == (type_code == 0) and run["release"] == (type_code == 1),
                f"case {index}: taps_ready {run['ready']}, ack {run['ack']}, release {run['release']}")
        if type_code == 1:
            measurements += 1
            verdict(run.get("count") == measurements, f"case {index}: update_count {run.get('count')}")
            want = expected_updates(kind, step, settings, spectrum)
            got = dict(run["upd"])
            verdict(sorted(got) == sorted(want), f"case {index}: updated {sorted(got)}, expected {sorted(want)}")
            for select, (what, value) in want.items():
                if select not in got:
                    continue
                if what == "phase":
                    error = abs((got[select] - value + 32768) % 65536 - 32768)
                    worst_phase = max(worst_phase, error)
                    verdict(error <= PHASE_LIMIT, f"case {index}: phase {select} error {error:.2f}")
                    settings["band_phase"][select // 4][select % 4] = got[select]
                else:
                    re = reference.signed(got[select], 16)
                    im = reference.signed(got[select] >> 16, 16)
                    want_re = max(-32768, min(32767, value.real))
                    want_im = max(-32768, min(32767, value.imag))
                    error = max(abs(re - want_re), abs(im - want_im))
                    worst_null = max(worst_null, error)
                    verdict(error <= NULL_LIMIT, f"case {index}: null {select} error {error:.2f}")
                    settings["band_null"][select - 16] = got[select]
        else:
            verdict(run["upd"] == [], f"case {index}: a commit wrote staged values")

        order = [(f, n) for f in range(5) for n in range(BANDS)]
        verdict([(f, n) for f, n, _ in run["tap"]] == order, f"case {index}: tap write order")
        for f, n, word in run["tap"]:
            if f < 4:
                response = reference.difference_response(settings["pick_weight"][f], settings["band_gain"],
                                                         settings["band_phase"][f], settings["frac_delay"][f])
            else:
                response = reference.sum_response(settings["band_null"])
            want_re, want_im = reference.quantize_tap(reference.exact_taps(response)[n])
            error = max(abs(reference.signed(word, 16) - want_re), abs(reference.signed(word >> 16, 16) - want_im))
            worst_tap = max(worst_tap, error)
            verdict(error <= TAP_LIMIT, f"case {index}: tap {f} {n} error {error}")
    verdict(errors == 0, f"protocol errors in the testbench: {errors}")
    print(f"worst tap error {worst_tap} LSB, worst phase error {worst_phase:.2f} LSB, "
          f"worst null error {worst_null:.2f} LSB, longest run {longest} cycles")
    print(f"{passed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    command, folder = sys.argv[1], pathlib.Path(sys.argv[2])
    if command == "generate":
        generate(folder)
    else:
        sys.exit(0 if check(folder) else 1)
