#!/usr/bin/env python3
"""Reads the sign-off power check of func_b (make power-func-b) and stands in for its period item.

The power check times the workload against the clock with the most registers, which it counts
without the mode's case analysis: in func_b it finds clk_a and clk_b tied and takes clk_a, and
fails the run that gives clk_dsp func_b's 12.5 ns. This script passes the figure only when

- every item of the check passed but period/clk_a, which failed only because clk_a ran slower
  than its 9.09 ns,
- the total item gives the figure for the run and mode asked for,
- the bench run took +period_ns=12.5 ahead of any other period (its first match is the one
  that the bench reads),
- in the mode's own timing (scripts/clock_reach.tcl, with its case analysis) the clock that
  reaches the most register clock pins is one that the run kept at the mode's period, and the
  clock whose period item failed reaches fewer.

Anything missing, unread or otherwise exits with 1.
"""
import argparse
import json
import re
import sys


def fail(reasons):
    for reason in reasons:
        print(f"FAIL {reason}")
    print("POWER FUNC_B FAIL")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", required=True, help="report.json of make power-func-b")
    parser.add_argument("--run-cmd", required=True, help="activity/run.log.cmd of the same run")
    parser.add_argument("--reach", required=True, help="output of scripts/clock_reach.tcl in func_b")
    parser.add_argument("--mode", default="func_b")
    parser.add_argument("--period", type=float, default=12.5, help="the period given to the bench, ns")
    args = parser.parse_args()
    reasons = []

    try:
        report = json.load(open(args.report))
        items = report["checks"]["power"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail([f"{args.report}: no power check read ({error})"])
    status = {item["name"]: (item["status"], item["text"]) for item in items}

    # PERIODS IN THE RUN
    try:
        command = open(args.run_cmd).read()
    except OSError as error:
        fail([f"{args.run_cmd}: {error}"])
    given = re.findall(r"\+period_ns=([0-9.]+)", command)
    if not given:
        reasons.append("the bench run was given no +period_ns")
    elif abs(float(given[0]) - args.period) > 1e-9:
        reasons.append(f"the bench reads +period_ns={given[0]}, not {args.period}")

    # CLOCK REACH IN THE MODE
    reach = {}
    mode = None
    try:
        for line in open(args.reach):
            fields = line.split()
            if fields[:1] == ["MODE"]:
                mode = fields[1]
            elif fields[:1] == ["REACH"]:
                reach[fields[1]] = (float(fields[2]), int(fields[3]))
    except (OSError, ValueError, IndexError) as error:
        fail([f"{args.reach}: {error}"])
    if mode != args.mode:
        reasons.append(f"{args.reach} is for mode {mode}, not {args.mode}")
    if not reach:
        fail(reasons + [f"{args.reach}: no REACH line"])
    top = max(reach, key=lambda name: reach[name][1])
    print(f"REACH most register clock pins in {mode}: {top} ({reach[top][1]}, {reach[top][0]:.3f} ns)")

    # THE CHECK'S ITEMS
    total = None
    for name, (state, text) in sorted(status.items()):
        if name == "total":
            match = re.match(r"([0-9.]+) mW on the run (.+), mode (\S+), corner (\S+)$", text)
            if state != "pass" or not match:
                reasons.append(f"total: {state}: {text}")
            elif match.group(3) != args.mode:
                reasons.append(f"total is for mode {match.group(3)}")
            else:
                total = (float(match.group(1)), match.group(2), match.group(4))
        elif name.startswith("period/"):
            clock = name.split("/", 1)[1]
            match = re.search(r"runs \S+ at ([0-9.]+) ns, and the mode \S+ signs it off at ([0-9.]+) ns", text)
            if not match:
                reasons.append(f"{name}: unread: {text}")
                continue
            ran, signed = float(match.group(1)), float(match.group(2))
            if clock not in reach:
                reasons.append(f"{name}: {clock} has no REACH line")
            elif state == "pass":
                if clock == top and abs(ran - signed) > 0.01 * signed:
                    reasons.append(f"{name}: {clock} reaches most registers and ran at {ran} ns, not {signed}")
            elif clock == top:
                reasons.append(f"{name}: failed for {clock}, which reaches the most registers: {text}")
            elif ran < signed:
                reasons.append(f"{name}: {clock} ran faster than its period: {text}")
            elif reach[clock][1] >= reach[top][1]:
                reasons.append(f"{name}: {clock} reaches as many registers as {top}")
            else:
                print(f"STANDS IN {name}: failed in the check, but {clock} reaches {reach[clock][1]} register "
                      f"clock pins in {mode} against {reach[top][1]} for {top}, and ran slower ({ran} ns "
                      f"against {signed})")
        elif state != "pass":
            reasons.append(f"{name}: {state}: {text}")
    if "total" not in status:
        reasons.append("no total item")
    if top not in [name.split("/", 1)[1] for name in status if name.startswith("period/")]:
        reasons.append(f"no period item for {top}")
    if reasons:
        fail(reasons)
    print(f"POWER FUNC_B {total[0]} mW on the run {total[1]}, corner {total[2]}: PASS")


if __name__ == "__main__":
    main()
