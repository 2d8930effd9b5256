#!/usr/bin/env python3
import math
import pathlib
import random
import sys

GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(20))
VECTOR_LIMIT = 0.05     # BAND_PHASE LSB, 2^-16 turn
ROTATE_LIMIT = 0.25     # tap LSB, 256 CORDIC units


def cases():
    generator = random.Random(11)
    result = []
    for _ in range(400):
        angle = generator.uniform(-math.pi, math.pi)
        magnitude = generator.uniform(2 ** 21, 2 ** 22)
        x = int(magnitude * math.cos(angle))
        y = int(magnitude * math.sin(angle))
        result.append((1, x, y, 0))
    for x, y in [(2 ** 22 - 1, 0), (0, 2 ** 22 - 1), (-(2 ** 22), 0), (0, -(2 ** 22)), (-(2 ** 21), 1), (-(2 ** 21), -1)]:
        result.append((1, x, y, 0))
    for _ in range(400):
        x = generator.randrange(-5_100_000, 5_100_000)
        y = generator.randrange(-2_600_000, 2_600_000) if generator.random() < 0.5 else 0
        result.append((0, x, y, generator.randrange(1 << 32)))
    for z in [0, 1 << 30, 1 << 31, 3 << 30, (1 << 30) - 1, (1 << 30) + 1, (3 << 30) - 1, (1 << 32) - 1]:
        result.append((0, 5_100_000, 0, z))
    return result


def generate(case_dir):
    case_dir.mkdir(parents=True, exist_ok=True)
    with open(case_dir / "inputs.txt", "w") as out:
        for mode, x, y, z in cases():
            out.write(f"{mode} {x} {y} {z}\n")


def check(case_dir):
    results = [tuple(int(v) for v in line.split()) for line in (case_dir / "outputs.txt").read_text().splitlines()]
    worst_angle = 0
    worst_rotation = 0
    latency = set()
    for (mode, x, y, z), (x_out, y_out, z_out, cycles) in zip(cases(), results):
        latency.add(cycles)
        if mode == 1:
            exact = math.atan2(y, x) / (2 * math.pi) * 2 ** 32
            error = (z_out - exact + 2 ** 31) % 2 ** 32 - 2 ** 31
            worst_angle = max(worst_angle, abs(error))
        else:
            angle = z / 2 ** 32 * 2 * math.pi
            want_x = GAIN * (x * math.cos(angle) - y * math.sin(angle))
            want_y = GAIN * (x * math.sin(angle) + y * math.cos(angle))
            worst_rotation = max(worst_rotation, abs(x_out - want_x) / 256, abs(y_out - want_y) / 256)
    passed = 0
    failed = 0
    checks = [
        (len(results) == len(cases()), f"results: {len(results)} of {len(cases())}"),
        (worst_angle / 2 ** 16 <= VECTOR_LIMIT,
         f"vectoring worst angle error {worst_angle:.0f} x 2^-32 turn ({worst_angle / 2 ** 16:.4f} phase LSB)"),
        (worst_rotation <= ROTATE_LIMIT, f"rotation worst error {worst_rotation:.4f} tap LSB"),
        (latency == {42}, f"cycles from start to done: {sorted(latency)}"),
    ]
    for ok, text in checks:
        print(("PASS " if ok else "FAIL ") + text)
        passed += ok
        failed += not ok
    print(f"{passed} passed, {failed} failed")
    return failed == 0


if __name__ == "__main__":
    command, folder = sys.argv[1], pathlib.Path(sys.argv[2])
    if command == "generate":
        generate(folder)
    else:
        sys.exit(0 if check(folder) else 1)
