#!/usr/bin/env python3
"""Ranges of the block's core_clk arcs in its Liberty models, one column a corner.

Each arc is read at the first entry of its table (the smallest slew and load),
as compare_liberty.py reads them. The rows are those of the integration
notes' table of timing models: clock to output at the stream ports and at
scan_out, setup at every input, hold at the stream inputs, and setup and hold
at scan_in. The script fails when a file cannot be read or a row finds no arc.

usage: liberty_arcs.py SS.lib TT.lib FF.lib
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from compare_liberty import read_arcs  # noqa: E402

STREAM_OUT = re.compile(r"^(rpt_tready|wgt_\w+)(\[\d+\])?$")
STREAM_IN = re.compile(r"^(rpt_\w+|wgt_tready)(\[\d+\])?$")
SCAN_OUT = re.compile(r"^scan_out\[\d+\]$")
SCAN_IN = re.compile(r"^scan_in\[\d+\]$")

ROWS = (
    ("Clock to output, rpt_, wgt_ ports", "delay", STREAM_OUT),
    ("Clock to output, scan_out", "delay", SCAN_OUT),
    ("Setup, inputs", "setup", re.compile(r".")),
    ("Hold, rpt_ and wgt_ inputs", "hold", STREAM_IN),
    ("Setup at scan_in", "setup", SCAN_IN),
    ("Hold at scan_in", "hold", SCAN_IN),
)


def values(arcs, what, pattern):
    found = []
    for (pin, related, timing_type, sense, table), value in arcs.items():
        if related != "clk" or not pattern.search(pin):
            continue
        if what == "delay" and timing_type == "rising_edge" and table in ("cell_rise", "cell_fall"):
            found.append((value, pin))
        if what == "setup" and timing_type == "setup_rising" and "constraint" in table:
            found.append((value, pin))
        if what == "hold" and timing_type == "hold_rising" and "constraint" in table:
            found.append((value, pin))
    return found


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[-1])
    models = [read_arcs(path) for path in sys.argv[1:]]
    print(f"{'Arc from clk':36s} {'SS':>22s} {'TT':>22s} {'FF':>22s}")
    for label, what, pattern in ROWS:
        cells = []
        lowest = None
        for arcs in models:
            found = values(arcs, what, pattern)
            if not found:
                sys.exit(f"liberty_arcs: no arc for '{label}'")
            low = min(found)
            high = max(found)
            lowest = lowest or low[1]
            cells.append(f"{low[0]:.1f} to {high[0]:.1f}")
        print(f"{label:36s} {cells[0]:>22s} {cells[1]:>22s} {cells[2]:>22s}   lowest at SS: {lowest}")


if __name__ == "__main__":
    main()
