# Placement picture by unit

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import raster

# Units by first path component of the instance name, in data-flow order
UNITS = [
    ("u_ingest", 0x3b6fd4),
    ("g_lane[0].u_lane", 0x1e8c3a),
    ("g_lane[1].u_lane", 0x5fbf3a),
    ("g_lane[2].u_lane", 0x127052),
    ("g_lane[3].u_lane", 0x47b88a),
    ("u_phase", 0xc9b200),
    ("u_acc", 0xf07d10),
    ("u_norm", 0xd42a2a),
    ("u_out", 0x8a4fd0),
    ("u_egress", 0xe060b8),
    ("u_seq", 0x16b3c8),
    ("u_apb_regs", 0x8c5a3c),
]
CLOCK_TREE = ("clock tree buffers", 0x505050)
OTHER = ("other cells", 0xb8b8b8)
SKIPPED_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}

# Port groups by name, first match wins
PORT_GROUPS = [
    ("rpt_*", "rpt_* report stream in", r"rpt_", 0x0050ff),
    ("wgt_*", "wgt_* weight stream out", r"wgt_", 0xff2000),
    ("apb", "apb_*, pclk, presetn", r"apb_|pclk$|presetn$", 0x8c5a3c),
    ("clk", "clk, rst_n", r"clk$|rst_n$", 0x000000),
    ("scan", "scan_*", r"scan_", 0x00a050),
]
UNKNOWN_PORTS = ("other ports", 0xff00ff)

BACKGROUND = 0xffffff
DIE_FILL = 0xf6f6f6
INK = 0x202020
OVERSAMPLE = 4
MARGIN = 88
TITLE_HEIGHT = 36
TICK = 10


def fail(message):
    # Leave through os._exit, since the OpenROAD interpreter prints a
    # traceback for SystemExit
    print(f"placement-png: FAIL {message}", flush=True)
    os._exit(1)


def hierarchy(name):
    # Split on unescaped slashes only, since generated names keep "\/" and "\["
    parts = re.split(r"(?<!\\)/", name)
    return [part.replace("\\", "") for part in parts]


def read_block(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    if not os.access(path, os.R_OK):
        fail(f"{path} is not readable")

    # Check the header first, because read_db aborts the process on a bad file
    with open(path, "rb") as handle:
        magic = handle.read(8)
    if magic != b"EHTABDAN":
        fail(f"{path} is not an OpenDB database (header {magic!r})")
    import odb
    print(f"placement-png: reading {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        fail(f"{path} holds no block")
    return block


def drives_clock(instance):
    for terminal in instance.getITerms():
        net = terminal.getNet()
        if terminal.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
            return True
    return False


def classify_cells(block):
    unit_index = {name: index + 1 for index, (name, _) in enumerate(UNITS)}
    clock_class = len(UNITS) + 1
    other_class = len(UNITS) + 2
    cells = []
    macros = []
    counts = numpy.zeros(len(UNITS) + 3, dtype=int)
    unplaced = 0
    for instance in block.getInsts():
        master = instance.getMaster()
        if master.getType() in SKIPPED_TYPES:
            continue
        if not instance.isPlaced():
            unplaced += 1
            continue
        box = instance.getBBox()
        rectangle = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        parts = hierarchy(instance.getName())
        if master.isBlock():
            macros.append((parts, rectangle))
            continue
        if master.getName().startswith(("BUF", "INV", "HB")) and drives_clock(instance):
            kind = clock_class
        elif len(parts) > 1 and parts[0] in unit_index:
            kind = unit_index[parts[0]]
        else:
            kind = other_class
        cells.append(rectangle + (kind,))
        counts[kind] += 1
    if unplaced > 0:
        fail(f"{unplaced} instances are not placed")
    if counts[1:len(UNITS) + 1].sum() == 0:
        fail("no cell belongs to a known unit, so this is not a pcr_engine database")
    return numpy.array(cells, dtype=numpy.int64), macros, counts


def classify_pins(block):
    pins = []
    counts = {}
    for terminal in block.getBTerms():
        if terminal.getSigType() in ("POWER", "GROUND"):
            continue
        name = terminal.getName()
        group = len(PORT_GROUPS)
        for index, (_, _, pattern, _) in enumerate(PORT_GROUPS):
            if re.match(pattern, name):
                group = index
                break
        counts[group] = counts.get(group, 0) + 1
        for pin in terminal.getBPins():
            for box in pin.getBoxes():
                pins.append((group, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not pins:
        fail("the block has no signal pin shapes")
    return pins, counts


def render_cells(cells, die, scale, width, height):
    # Paint unit numbers on a finer grid, then average each block of it
    # Averaging shows sparse rows as pale colour and full rows as solid colour.
    fine = numpy.zeros((height * OVERSAMPLE, width * OVERSAMPLE), dtype=numpy.uint8)
    fine_scale = scale * OVERSAMPLE
    x0 = numpy.floor((cells[:, 0] - die[0]) * fine_scale).astype(int)
    x1 = numpy.maximum(x0 + 1, numpy.round((cells[:, 2] - die[0]) * fine_scale).astype(int))
    y0 = numpy.floor((die[3] - cells[:, 3]) * fine_scale).astype(int)
    y1 = numpy.maximum(y0 + 1, numpy.round((die[3] - cells[:, 1]) * fine_scale).astype(int))
    for left, right, top, bottom, kind in zip(x0, x1, y0, y1, cells[:, 4]):
        fine[top:bottom, left:right] = kind

    palette = numpy.array([raster.rgb(DIE_FILL)] + [raster.rgb(colour) for _, colour in UNITS]
                          + [raster.rgb(CLOCK_TREE[1]), raster.rgb(OTHER[1])], dtype=numpy.float32)
    image = numpy.empty((height, width, 3), dtype=numpy.uint8)
    band = 64
    for row in range(0, height, band):
        rows = min(band, height - row)
        block = palette[fine[row * OVERSAMPLE:(row + rows) * OVERSAMPLE]]
        block = block.reshape(rows, OVERSAMPLE, width, OVERSAMPLE, 3).mean(axis=(1, 3))
        image[row:row + rows] = numpy.round(block).astype(numpy.uint8)
    return image


def macro_label(parts):
    unit = parts[0][2:] if parts[0].startswith("u_") else parts[0]
    indices = ".".join(re.findall(r"\[(\d+)\]", "/".join(parts[1:])))
    return unit, indices


def draw_macros(canvas, macros, to_pixel):
    unit_colours = dict(UNITS)
    for parts, rectangle in macros:
        left, top = to_pixel(rectangle[0], rectangle[3])
        right, bottom = to_pixel(rectangle[2], rectangle[1])
        tint = raster.blend(unit_colours.get(parts[0], OTHER[1]), BACKGROUND, 0.25)
        canvas.fill(left, top, right, bottom, tint)
        canvas.frame(left, top, right, bottom, INK, 2)

        # Use the longest label that fits inside the box
        unit, indices = macro_label(parts)
        for text, scale in ((f"{unit} {indices}", 2), (indices, 2), (indices, 1)):
            if canvas.text_width(text, scale) <= right - left - 4:
                break
        text_height = 7 * scale
        canvas.text((left + right - canvas.text_width(text, scale)) / 2, (top + bottom - text_height) / 2,
                    text, INK, scale)


def draw_pins(canvas, pins, die, to_pixel):
    spans = {}
    for group, x_min, y_min, x_max, y_max in pins:
        colour = PORT_GROUPS[group][3] if group < len(PORT_GROUPS) else UNKNOWN_PORTS[1]
        distances = {"west": x_min - die[0], "east": die[2] - x_max, "south": y_min - die[1], "north": die[3] - y_max}
        edge = min(distances, key=distances.get)
        left, top = to_pixel(x_min, y_max)
        right, bottom = to_pixel(x_max, y_min)
        centre_x = (left + right) / 2
        centre_y = (top + bottom) / 2

        # Draw a tick outside the die edge, two pixels wide
        if edge == "west":
            canvas.fill(left - TICK, centre_y - 1, left, centre_y + 1, colour)
        elif edge == "east":
            canvas.fill(right, centre_y - 1, right + TICK, centre_y + 1, colour)
        elif edge == "south":
            canvas.fill(centre_x - 1, bottom, centre_x + 1, bottom + TICK, colour)
        else:
            canvas.fill(centre_x - 1, top - TICK, centre_x + 1, top, colour)
        span = spans.setdefault((group, edge), [centre_x, centre_y, centre_x, centre_y])
        span[0] = min(span[0], centre_x)
        span[1] = min(span[1], centre_y)
        span[2] = max(span[2], centre_x)
        span[3] = max(span[3], centre_y)

    # Name each group beside its ticks
    edges = {}
    for (group, edge), (x0, y0, x1, y1) in sorted(spans.items()):
        name = PORT_GROUPS[group][0] if group < len(PORT_GROUPS) else "other"
        colour = PORT_GROUPS[group][3] if group < len(PORT_GROUPS) else UNKNOWN_PORTS[1]
        edges.setdefault(group, []).append(edge)
        width = canvas.text_width(name, 2)
        if edge == "west":
            canvas.text(x0 - TICK - 4 - width, (y0 + y1) / 2 - 7, name, colour, 2)
        elif edge == "east":
            canvas.text(x1 + TICK + 4, (y0 + y1) / 2 - 7, name, colour, 2)
        elif edge == "south":
            canvas.text((x0 + x1 - width) / 2, y1 + TICK + 4, name, colour, 2)
        else:
            canvas.text((x0 + x1 - width) / 2, y0 - TICK - 18, name, colour, 2)
    return edges


def short_name(unit):
    lane = re.fullmatch(r"g_lane\[(\d+)\]\.u_lane", unit)
    if lane:
        return f"lane {lane.group(1)}"
    return unit[2:] if unit.startswith("u_") else unit


def draw_unit_names(canvas, cells, die, dbu, to_pixel):
    # Name each unit where its cells are densest
    # A unit can be split around the macros, so its mean position may lie in
    # another unit or on a macro. The fullest 12 um square is used instead.
    step = 12 * dbu
    centre_x = (cells[:, 0] + cells[:, 2]) // 2
    centre_y = (cells[:, 1] + cells[:, 3]) // 2
    die_left, die_top = to_pixel(die[0], die[3])
    die_right, die_bottom = to_pixel(die[2], die[1])
    for index, (name, colour) in enumerate(UNITS):
        chosen = cells[:, 4] == index + 1
        if not chosen.any():
            continue
        keys = (centre_x[chosen] // step) * 100000 + centre_y[chosen] // step
        values, counts = numpy.unique(keys, return_counts=True)
        fullest = values[counts.argmax()]
        inside = keys == fullest
        x, y = to_pixel(centre_x[chosen][inside].mean(), centre_y[chosen][inside].mean())
        text = short_name(name)
        width = canvas.text_width(text, 2)

        # Keep the name inside the die
        x = min(max(x, die_left + width / 2 + 8), die_right - width / 2 - 8)
        y = min(max(y, die_top + 14), die_bottom - 14)
        canvas.fill(x - width / 2 - 4, y - 10, x + width / 2 + 4, y + 10, BACKGROUND)
        canvas.frame(x - width / 2 - 4, y - 10, x + width / 2 + 4, y + 10, colour, 2)
        canvas.text(x - width / 2, y - 7, text, INK, 2)


def draw_entries(canvas, top, entries):
    # Lay swatches out in as many equal columns as the longest entry allows
    widths = [30 + canvas.text_width(text, 2) for text, _ in entries]
    columns = max(1, (canvas.width - 2 * MARGIN) // (max(widths) + 24))
    column = (canvas.width - 2 * MARGIN) // columns
    for index, (text, colour) in enumerate(entries):
        left = MARGIN + (index % columns) * column
        row = top + (index // columns) * 20
        canvas.fill(left, row, left + 22, row + 14, colour)
        canvas.text(left + 30, row, text, INK, 2)
    return top + ((len(entries) + columns - 1) // columns) * 20 + 10


def draw_legend(canvas, top, counts, pin_counts, pin_edges, macro_count, source):
    canvas.text(MARGIN, top, "Standard cells by unit (count)", INK, 2)
    entries = [(f"{name} ({counts[index + 1]})", colour) for index, (name, colour) in enumerate(UNITS)]
    entries.append((f"clock tree ({counts[len(UNITS) + 1]})", CLOCK_TREE[1]))
    entries.append((f"other ({counts[len(UNITS) + 2]})", OTHER[1]))
    y = draw_entries(canvas, top + 24, entries)

    canvas.text(MARGIN, y, "Signal pins by interface (count, edge)", INK, 2)
    entries = []
    for index, (_, label, _, colour) in enumerate(PORT_GROUPS):
        edges = "/".join(sorted(set(pin_edges.get(index, ["none"]))))
        entries.append((f"{label} ({pin_counts.get(index, 0)}, {edges})", colour))
    if len(PORT_GROUPS) in pin_counts:
        edges = "/".join(sorted(set(pin_edges[len(PORT_GROUPS)])))
        entries.append((f"{UNKNOWN_PORTS[0]} ({pin_counts[len(PORT_GROUPS)]}, {edges})", UNKNOWN_PORTS[1]))
    y = draw_entries(canvas, y + 24, entries)

    notes = ["Other cells are the reset synchronizers and the buffers and dummy loads that the flow adds at the "
             "top level.",
             f"The {macro_count} macros are labelled by unit and generate indices (lane.half for the coefficient "
             f"banks). Taps, endcaps, fill and supply pins are not drawn.",
             f"Drawn by flow/report/placement_png.py from {source}."]
    for line in notes:
        canvas.text(MARGIN, y, line, INK, 1)
        y += 14
    return y + 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    block = read_block(args.odb)
    die_box = block.getDieArea()
    die = (die_box.xMin(), die_box.yMin(), die_box.xMax(), die_box.yMax())
    dbu = block.getDbUnitsPerMicron()
    if die[2] <= die[0] or die[3] <= die[1]:
        fail(f"{args.odb} has an empty die area")
    cells, macros, counts = classify_cells(block)
    pins, pin_counts = classify_pins(block)
    print(f"placement-png: {len(cells)} standard cells, {len(macros)} macros, {len(pins)} signal pin shapes")
    for index, (name, _) in enumerate(UNITS):
        print(f"placement-png: {name} {counts[index + 1]} cells")
    print(f"placement-png: {CLOCK_TREE[0]} {counts[len(UNITS) + 1]}, {OTHER[0]} {counts[len(UNITS) + 2]}")

    # Lay out the die with room for the pin ticks and their names
    scale = (args.width - 2 * MARGIN) / (die[2] - die[0])
    die_width = int(round((die[2] - die[0]) * scale))
    die_height = int(round((die[3] - die[1]) * scale))
    origin_x = MARGIN
    origin_y = TITLE_HEIGHT + 28

    def to_pixel(x, y):
        return origin_x + (x - die[0]) * scale, origin_y + (die[3] - y) * scale

    # Draw the cells, then the macros, pins and legend over them
    image = render_cells(cells, die, scale, die_width, die_height)
    canvas = raster.Canvas(args.width, origin_y + die_height + MARGIN + 400, BACKGROUND)
    canvas.pixels[origin_y:origin_y + die_height, origin_x:origin_x + die_width] = image
    canvas.frame(origin_x - 1, origin_y - 1, origin_x + die_width + 1, origin_y + die_height + 1, INK, 1)
    draw_macros(canvas, macros, to_pixel)
    draw_unit_names(canvas, cells, die, dbu, to_pixel)
    pin_edges = draw_pins(canvas, pins, die, to_pixel)
    title = (f"pcr_engine placement ({os.path.basename(args.odb)}), die {(die[2] - die[0]) / dbu:.1f} x "
             f"{(die[3] - die[1]) / dbu:.1f} um, north up")
    canvas.text(MARGIN, 10, title, INK, 2)
    bottom = draw_legend(canvas, origin_y + die_height + 48, counts, pin_counts, pin_edges, len(macros),
                         raster.build_name(args.odb))
    canvas.crop(bottom)

    output_folder = os.path.dirname(os.path.abspath(args.png))
    os.makedirs(output_folder, exist_ok=True)
    canvas.write_png(args.png)
    print(f"placement-png: wrote {args.png} ({canvas.width} x {canvas.height} px, "
          f"{1.0 / (scale * dbu):.3f} um a pixel)")


if __name__ == "__main__":
    main()
