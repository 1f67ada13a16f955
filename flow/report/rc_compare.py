#!/usr/bin/env python3
"""Compare endpoint slacks from two parasitics sources."""
import statistics
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            name, value = line.rsplit(None, 1)
            slacks[name] = float(value)
    if not slacks:
        sys.exit(f"rc_compare: FAIL {path} holds no slacks")
    return slacks


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rc_compare.py FLOW_SLACKS EXTRACTED_SLACKS")
    flow = read_slacks(sys.argv[1])
    extracted = read_slacks(sys.argv[2])
    deltas = sorted(flow[pin] - slack for pin, slack in extracted.items()
                    if pin in flow and (slack < 100 or flow[pin] < 100))
    if not deltas:
        sys.exit("rc_compare: FAIL no common endpoint within 100 ps of failing")
    count = len(deltas)
    print(f"rc_compare: {count} endpoints within 100 ps of failing, "
          f"flow minus extracted slack: mean {statistics.mean(deltas):.1f} ps, "
          f"median {deltas[count // 2]:.1f} ps, "
          f"90th percentile {deltas[int(0.9 * (count - 1))]:.1f} ps, worst {deltas[-1]:.1f} ps")


if __name__ == "__main__":
    main()
