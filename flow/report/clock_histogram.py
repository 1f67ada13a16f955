# Clock arrival histogram

import argparse
import math
import os
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import raster

BIN = 5.0
WIDTH = 1200
HEIGHT = 660
PLOT_LEFT = 110
PLOT_RIGHT = 40
PLOT_TOP = 90
PLOT_BOTTOM = 110
BACKGROUND = 0xffffff
INK = 0x202020
GRID = 0xe4e4e4
BAR = 0x3b6fd4
MEAN = 0xd42a2a
STEPS = [1, 2, 5, 10, 20, 25, 50, 100, 200, 250, 500, 1000, 2000, 2500, 5000, 10000]


def fail(message):
    print(f"clock-histogram: FAIL {message}")
    sys.exit(1)


def read_arrivals(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path} ({error})")
    arrivals = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split()
        try:
            if len(fields) != 2:
                raise ValueError
            arrival = float(fields[1])
        except ValueError:
            fail(f"{path} line {number} is not 'pin arrival_ps': {line[:80]!r}")
        if not math.isfinite(arrival):
            fail(f"{path} line {number} has no finite arrival: {line[:80]!r}")
        arrivals.append(arrival)
    if not arrivals:
        fail(f"{path} holds no arrivals")
    return numpy.array(arrivals)


def tick_step(span, most):
    for step in STEPS:
        if span / step <= most:
            return step
    return STEPS[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("arrivals")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    parser.add_argument("--source", action="append", default=[])
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrivals)
    minimum = arrivals.min()
    maximum = arrivals.max()
    mean = arrivals.mean()
    spread = maximum - minimum
    print(f"clock-histogram: {len(arrivals)} sinks from {args.arrivals}")
    print(f"clock-histogram: min {minimum:.1f} ps, mean {mean:.1f} ps, max {maximum:.1f} ps, spread {spread:.1f} ps")

    # Count sinks in bins on multiples of the bin width
    first = math.floor(minimum / BIN) * BIN
    bins = max(1, int(math.floor((maximum - first) / BIN)) + 1)
    counts = numpy.bincount(((arrivals - first) // BIN).astype(int), minlength=bins)
    peak = int(counts.max())
    print(f"clock-histogram: {bins} bins of {BIN:g} ps from {first:g} ps, fullest bin {peak} sinks")

    canvas = raster.Canvas(WIDTH, HEIGHT, BACKGROUND)
    plot_width = WIDTH - PLOT_LEFT - PLOT_RIGHT
    plot_height = HEIGHT - PLOT_TOP - PLOT_BOTTOM
    bottom = PLOT_TOP + plot_height

    # Pad the axis by one bin each side
    axis_start = first - BIN
    axis_end = first + (bins + 1) * BIN
    x_scale = plot_width / (axis_end - axis_start)
    y_step = tick_step(peak, 8)
    y_top = y_step * math.ceil(peak / y_step)
    y_scale = plot_height / y_top

    def x_pixel(value):
        return PLOT_LEFT + (value - axis_start) * x_scale

    # Draw the grid and tick labels
    for value in range(0, y_top + 1, y_step):
        y = bottom - value * y_scale
        canvas.fill(PLOT_LEFT, y, PLOT_LEFT + plot_width, y + 1, GRID)
        label = str(value)
        canvas.text(PLOT_LEFT - 10 - canvas.text_width(label, 2), y - 7, label, INK, 2)
    x_step = tick_step(axis_end - axis_start, 12)
    value = math.ceil(axis_start / x_step) * x_step
    while value <= axis_end:
        x = x_pixel(value)
        canvas.fill(x, PLOT_TOP, x + 1, bottom, GRID)
        canvas.fill(x, bottom, x + 1, bottom + 6, INK)
        label = f"{value:g}"
        canvas.text(x - canvas.text_width(label, 2) / 2, bottom + 10, label, INK, 2)
        value += x_step

    # Draw the bars, keeping every bin that holds a sink at least 2 px high
    for index, count in enumerate(counts):
        if count == 0:
            continue
        left = x_pixel(first + index * BIN)
        height = max(2.0, count * y_scale)
        canvas.fill(left + 1, bottom - height, left + BIN * x_scale - 1, bottom, BAR)

    # Mark the mean and frame the plot
    x = x_pixel(mean)
    for y in range(PLOT_TOP, bottom, 12):
        canvas.fill(x - 1, y, x + 1, min(y + 7, bottom), MEAN)
    canvas.frame(PLOT_LEFT, PLOT_TOP, PLOT_LEFT + plot_width + 1, bottom + 1, INK)

    # Write the titles and figures
    title = args.title or f"Clock arrival, {os.path.basename(args.arrivals)}"
    canvas.text(PLOT_LEFT, 16, title, INK, 2)
    figures = (f"{len(arrivals)} sinks: min {minimum:.1f}, mean {mean:.1f}, max {maximum:.1f}, "
               f"spread {spread:.1f} ps")
    canvas.text(PLOT_LEFT, 42, figures, INK, 2)
    axis_title = f"arrival (ps), {BIN:g} ps bins"
    canvas.text(PLOT_LEFT + (plot_width - canvas.text_width(axis_title, 2)) / 2, bottom + 36, axis_title, INK, 2)
    canvas.text(PLOT_LEFT - 100, PLOT_TOP - 30, "sinks", INK, 2)
    legend_x = PLOT_LEFT + plot_width - 150
    for y in range(PLOT_TOP + 12, PLOT_TOP + 26, 6):
        canvas.fill(legend_x, y, legend_x + 2, y + 4, MEAN)
    canvas.text(legend_x + 10, PLOT_TOP + 12, "mean", MEAN, 2)
    sources = " and ".join(raster.build_name(path) for path in args.source or [args.arrivals])
    notes = ["Every bin that holds a sink is drawn at least 2 px high.",
             f"Drawn by flow/report/clock_histogram.py from {sources}."]
    for row, line in enumerate(notes):
        canvas.text(PLOT_LEFT, HEIGHT - 34 + 14 * row, line, INK, 1)

    os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
    canvas.write_png(args.png)
    print(f"clock-histogram: wrote {args.png} ({WIDTH} x {HEIGHT} px)")


if __name__ == "__main__":
    main()
