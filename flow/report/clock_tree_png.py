# Clock tree picture

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import raster

BACKGROUND = 0xffffff
DIE_FILL = 0xf4f4f4
CORE_FILL = 0xfbfbfb
CORE_EDGE = 0xb0b0b0
MACRO_FILL = 0xcfcfcf
MACRO_EDGE = 0x8c8c8c
REGISTER_LINE = 0xdedede
PAD_FILL = 0xffffff
MEMORY_PIN = 0x000000
INK = 0x202020
MARGIN = 60
TITLE_HEIGHT = 40

# Turbo colour map at ten points, root level first
LEVEL_MAP = [0x30123b, 0x4662d7, 0x36aaf9, 0x1ae4b6, 0x72fe5e, 0xc8ef34, 0xfaba39, 0xf66b19, 0xca2a04,
             0x7a0403]

GATE_PREFIX = "ICG"
PAD_PREFIX = "clkpad_"


def fail(message):
    # Leave through os._exit, since the OpenROAD interpreter prints a
    # traceback for SystemExit
    print(f"clock-tree-png: FAIL {message}", flush=True)
    os._exit(1)


def read_block(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")

    # Check the header first, because read_db aborts the process on a bad file
    with open(path, "rb") as handle:
        magic = handle.read(8)
    if magic != b"EHTABDAN":
        fail(f"{path} is not an OpenDB database (header {magic!r})")
    import odb
    print(f"clock-tree-png: reading {path}", flush=True)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip is not None else None
    if block is None:
        fail(f"{path} holds no block")
    return block


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def level_colour(level, levels):
    # Interpolate the map, so the first and last levels take its ends
    position = 0.0 if levels <= 1 else (level - 1) / (levels - 1) * (len(LEVEL_MAP) - 1)
    index = min(int(position), len(LEVEL_MAP) - 2)
    share = position - index
    low = raster.rgb(LEVEL_MAP[index])
    high = raster.rgb(LEVEL_MAP[index + 1])
    return tuple(int(round(a + share * (b - a))) for a, b in zip(low, high))


def walk_tree(block, port_name):
    port = block.findBTerm(port_name)
    if port is None:
        fail(f"the block has no port {port_name}")
    net = port.getNet()
    if net is None:
        fail(f"port {port_name} drives no net")
    boxes = [box for pin in port.getBPins() for box in pin.getBoxes()]
    if not boxes:
        fail(f"port {port_name} has no pin shape")
    root = centre(boxes[0])

    # Walk the nets breadth first from the port, one level a step
    # A cell whose output drives a net passes the clock on. Any other load
    # that is neither a register nor a memory is a dummy load of the tree
    # builder.
    cells = []
    edges = []
    register_edges = []
    memory_pins = []
    dummy_loads = 0
    registers = 0
    seen = set()
    frontier = [(net, root, 0)]
    while frontier:
        following = []
        for net, source, level in frontier:
            for terminal in net.getITerms():
                if terminal.getIoType() != "INPUT":
                    continue
                instance = terminal.getInst()
                master = instance.getMaster()
                if master.isBlock():
                    pin = centre(terminal.getBBox())
                    memory_pins.append(pin)
                    edges.append((source, pin, level))
                    continue
                outputs = [other.getNet() for other in instance.getITerms()
                           if other.getIoType() == "OUTPUT" and other.getNet() is not None]
                is_gate = master.getName().startswith(GATE_PREFIX)
                location = centre(instance.getBBox())
                clocked = master.isSequential() or terminal.getMTerm().getSigType() == "CLOCK"
                if clocked and not is_gate:
                    registers += 1
                    register_edges.append((source, location))
                    continue
                if not outputs:
                    dummy_loads += 1
                    continue
                if instance.getId() in seen:
                    fail(f"{instance.getName()} is reached twice from {port_name}")
                seen.add(instance.getId())
                if is_gate:
                    kind = "gate"
                elif instance.getName().startswith(PAD_PREFIX):
                    kind = "pad"
                else:
                    kind = "buffer"
                cells.append((kind, level + 1, location))
                edges.append((source, location, level))
                for output in outputs:
                    following.append((output, location, level + 1))
        frontier = following
    return root, cells, edges, register_edges, memory_pins, dummy_loads, registers


def draw_floorplan(canvas, block, to_pixel):
    die = block.getDieArea()
    core = block.getCoreArea()
    left, top = to_pixel(die.xMin(), die.yMax())
    right, bottom = to_pixel(die.xMax(), die.yMin())
    canvas.fill(left, top, right, bottom, DIE_FILL)
    core_left, core_top = to_pixel(core.xMin(), core.yMax())
    core_right, core_bottom = to_pixel(core.xMax(), core.yMin())
    canvas.fill(core_left, core_top, core_right, core_bottom, CORE_FILL)
    canvas.frame(core_left, core_top, core_right + 1, core_bottom + 1, CORE_EDGE, 1)
    canvas.frame(left - 1, top - 1, right + 1, bottom + 1, INK, 1)

    macros = 0
    for instance in block.getInsts():
        if not instance.getMaster().isBlock():
            continue
        box = instance.getBBox()
        macro_left, macro_top = to_pixel(box.xMin(), box.yMax())
        macro_right, macro_bottom = to_pixel(box.xMax(), box.yMin())
        canvas.fill(macro_left, macro_top, macro_right, macro_bottom, MACRO_FILL)
        canvas.frame(macro_left, macro_top, macro_right, macro_bottom, MACRO_EDGE, 1)
        macros += 1
    return macros


def draw_entries(canvas, top, entries):
    # Lay the entries out in as many equal columns as the longest allows
    widths = [34 + canvas.text_width(text, 2) for text, _ in entries]
    columns = max(1, (canvas.width - 2 * MARGIN) // (max(widths) + 24))
    column = (canvas.width - 2 * MARGIN) // columns
    for index, (text, draw) in enumerate(entries):
        left = MARGIN + (index % columns) * column
        row = top + (index // columns) * 22
        draw(left + 11, row + 7)
        canvas.text(left + 34, row, text, INK, 2)
    return top + ((len(entries) + columns - 1) // columns) * 22 + 12


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--port", default="clk")
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    block = read_block(args.odb)
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    if die.xMax() <= die.xMin() or die.yMax() <= die.yMin():
        fail(f"{args.odb} has an empty die area")
    root, cells, edges, register_edges, memory_pins, dummy_loads, registers = walk_tree(block, args.port)

    # Count the tree and refuse a database without one
    buffers = sum(1 for kind, _, _ in cells if kind == "buffer")
    gates = sum(1 for kind, _, _ in cells if kind == "gate")
    pads = sum(1 for kind, _, _ in cells if kind == "pad")
    levels = max((level for _, level, _ in cells), default=0)
    print(f"clock-tree-png: {buffers} buffers, {gates} gates, {pads} pads, {levels} levels, {registers} registers, "
          f"{len(memory_pins)} memories, {dummy_loads} dummy loads on {args.port}")
    if buffers == 0:
        fail(f"{args.odb} has no clock buffer on {args.port}, so it holds no clock tree")
    per_level = [0] * (levels + 1)
    for _, level, _ in cells:
        per_level[level] += 1
    for level in range(1, levels + 1):
        print(f"clock-tree-png: level {level}: {per_level[level]} cells")

    # Lay out the die below the title
    scale = (args.width - 2 * MARGIN) / (die.xMax() - die.xMin())
    die_height = int(round((die.yMax() - die.yMin()) * scale))
    origin_y = TITLE_HEIGHT + 12

    def to_pixel(x, y):
        return MARGIN + (x - die.xMin()) * scale, origin_y + (die.yMax() - y) * scale

    canvas = raster.Canvas(args.width, origin_y + die_height + 600, BACKGROUND)
    macros = draw_floorplan(canvas, block, to_pixel)

    # Draw register loads faint, then the tree's nets, trunk widest
    for source, load in register_edges:
        canvas.line(*to_pixel(*source), *to_pixel(*load), REGISTER_LINE)
    for source, load, level in sorted(edges, key=lambda edge: -edge[2]):
        colour = INK if level == 0 else level_colour(level, levels)
        width = 3 if level <= 2 else 2 if level <= levels // 2 else 1
        canvas.line(*to_pixel(*source), *to_pixel(*load), colour, width)

    # Draw the cells over the nets, gates last so that none is hidden
    for x, y in memory_pins:
        canvas.marker(*to_pixel(x, y), 6, MEMORY_PIN, "ring")
    for kind, level, location in cells:
        if kind == "pad":
            canvas.marker(*to_pixel(*location), 2, PAD_FILL, "square", INK)
    for kind, level, location in cells:
        if kind == "buffer":
            canvas.marker(*to_pixel(*location), 3, level_colour(level, levels), "disc", INK)
    for kind, level, location in cells:
        if kind == "gate":
            canvas.marker(*to_pixel(*location), 6, level_colour(level, levels), "triangle", INK)
    port_x, port_y = to_pixel(*root)
    canvas.marker(port_x, port_y, 6, INK, "diamond")
    canvas.text(port_x + 12, port_y + 4, args.port, INK, 2)

    title = (f"pcr_engine clock tree from port {args.port}, die {(die.xMax() - die.xMin()) / dbu:.1f} x "
             f"{(die.yMax() - die.yMin()) / dbu:.1f} um, north up")
    canvas.text(MARGIN, 14, title, INK, 2)

    # Write the legend and caption
    y = origin_y + die_height + 36
    canvas.text(MARGIN, y, "Level from the port, buffers and gates passed (cells at that level)", INK, 2)
    entries = []
    for level in range(1, levels + 1):
        colour = level_colour(level, levels)
        entries.append((f"level {level} ({per_level[level]})",
                        lambda x, y, colour=colour: canvas.fill(x - 10, y - 7, x + 12, y + 7, colour)))
    y = draw_entries(canvas, y + 26, entries)
    canvas.text(MARGIN, y, "Markers (buffers and gates are filled by level)", INK, 2)
    entries = [
        (f"clock buffer ({buffers})", lambda x, y: canvas.marker(x, y, 3, BACKGROUND, "disc", INK)),
        (f"clock gate, ICG ({gates})", lambda x, y: canvas.marker(x, y, 6, BACKGROUND, "triangle", INK)),
        (f"pad buffer, {PAD_PREFIX}* ({pads})", lambda x, y: canvas.marker(x, y, 2, PAD_FILL, "square", INK)),
        (f"memory clock pin ({len(memory_pins)})", lambda x, y: canvas.marker(x, y, 6, MEMORY_PIN, "ring")),
        (f"port {args.port}", lambda x, y: canvas.marker(x, y, 6, INK, "diamond")),
        (f"register load ({registers})", lambda x, y: canvas.line(x - 10, y, x + 12, y, REGISTER_LINE, 2)),
    ]
    y = draw_entries(canvas, y + 26, entries)
    notes = [f"Drawn by flow/report/clock_tree_png.py from {raster.build_name(args.odb)}: {buffers} buffers, "
             f"{gates} gates, {pads} pads, {levels} levels, {registers} registers, {len(memory_pins)} memories.",
             "Each line joins a clock net's driver to one of its loads, centre to centre, not along the route. "
             "A line takes the colour of the level that drives it.",
             f"The {dummy_loads} dummy loads of the tree builder are not drawn. The {macros} macros are grey."]
    for line in notes:
        canvas.text(MARGIN, y, line, INK, 1)
        y += 14
    canvas.crop(y + 10)

    os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
    canvas.write_png(args.png)
    print(f"clock-tree-png: wrote {args.png} ({canvas.width} x {canvas.height} px, "
          f"{1.0 / (scale * dbu):.3f} um a pixel)")


if __name__ == "__main__":
    main()
