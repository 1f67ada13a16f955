"""Summarise clock tree dumps of tree_trial.tcl: sink arrivals and worst slew.

Usage: tree_stats.py DUMP...   (one line a dump; fails on an empty or unparsed dump)
The tree builder's dummy loads (clkload*) are left out of the sinks.
"""
import statistics
import sys


def summary(path):
    arrivals = []
    slews = []
    with open(path) as dump:
        for number, line in enumerate(dump, 1):
            fields = line.split()
            if fields and fields[0] == "SINK" and len(fields) == 4:
                if not fields[1].startswith("clkload"):
                    arrivals.append(float(fields[2]))
            elif fields and fields[0] == "NET" and len(fields) == 13:
                slews.append(float(fields[11]))
            else:
                raise SystemExit(f"tree_stats: {path}:{number}: unparsed line")
    if not arrivals or not slews:
        raise SystemExit(f"tree_stats: {path}: no sinks or no nets")
    arrivals.sort()
    cut = len(arrivals) // 100
    return (f"{path}: sinks {len(arrivals)}, min {arrivals[0]:.1f}, p1 {arrivals[cut]:.1f}, "
            f"mean {statistics.mean(arrivals):.1f}, p99 {arrivals[-1 - cut]:.1f}, max {arrivals[-1]:.1f}, "
            f"skew {arrivals[-1] - arrivals[0]:.1f}, worst slew {max(slews):.1f} ps, nets {len(slews)}")


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    for dump_path in sys.argv[1:]:
        print(summary(dump_path))
