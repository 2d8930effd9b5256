#!/usr/bin/env python3
"""Compare clock arrivals under the placement estimate with those of the routed layout."""
import argparse
import statistics
import sys


def read(path):
    arrivals = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"clock_estimate_gap: unparsed line in {path}: {line.rstrip()}")
            arrivals[fields[0]] = float(fields[1])
    if not arrivals:
        sys.exit(f"clock_estimate_gap: no arrivals in {path}")
    return arrivals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--mode", required=True)
    args = parser.parse_args()
    estimate = read(args.estimate)
    routed = read(args.routed)
    common = sorted(set(estimate) & set(routed))
    if len(common) < 0.99 * len(routed):
        sys.exit(f"clock_estimate_gap: only {len(common)} of {len(routed)} routed sinks are in the estimate")
    gap = [routed[pin] - estimate[pin] for pin in common]
    ordered = sorted(gap)

    def share(fraction):
        return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]

    estimate_values = [estimate[pin] for pin in common]
    routed_values = [routed[pin] for pin in common]
    print(f"GAP {args.mode} sinks {len(common)}")
    print(f"GAP {args.mode} estimate insertion {max(estimate_values):.3f} skew {max(estimate_values) - min(estimate_values):.3f} ns")
    print(f"GAP {args.mode} routed   insertion {max(routed_values):.3f} skew {max(routed_values) - min(routed_values):.3f} ns")
    print(f"GAP {args.mode} routed - estimate: min {ordered[0]:.3f} 1% {share(0.01):.3f} median {share(0.5):.3f} "
          f"99% {share(0.99):.3f} max {ordered[-1]:.3f} mean {statistics.mean(gap):.3f} ns, spread {ordered[-1] - ordered[0]:.3f} ns")
    early = sorted(common, key=lambda pin: routed[pin])[:3]
    late = sorted(common, key=lambda pin: routed[pin])[-3:]
    for label, pins in (("earliest", early), ("latest", late)):
        for pin in pins:
            print(f"GAP {args.mode} {label} {pin} estimate {estimate[pin]:.3f} routed {routed[pin]:.3f}")


if __name__ == "__main__":
    main()
