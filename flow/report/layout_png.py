# Layout picture

import argparse
import fnmatch
import os
import re
import subprocess
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import raster

# Drawing order, bottom first: (name, layer, datatype, colour, stipple, line width)
# Straps cover most of the die, so they are drawn with sparse 3 x 3 stipples.
# The picture is drawn at three times its size and scaled down, which turns
# a stipple into a tint that lets the cells and wires below show through.
CELLS = 1000
MACROS = 1001
DIE = 1002
SCRATCH = 1099
STRAP = 1
STIPPLES = {"solid": None, "hollow": None, "third": [0b001, 0b010, 0b100], "ninth": [0b001, 0b000, 0b000]}
STYLES = [
    ("standard cells", CELLS, 0, 0x44506a, "solid", 0),
    ("macros", MACROS, 0, 0x8a8f9c, "solid", 0),
    ("M2", "M2", 0, 0x2f6fd0, "solid", 0),
    ("M3", "M3", 0, 0x2ca05a, "solid", 0),
    ("M4", "M4", 0, 0x1fb8c8, "solid", 0),
    ("M5", "M5", 0, 0x8a6fe0, "solid", 0),
    ("M6", "M6", 0, 0xd060c0, "solid", 0),
    ("M7", "M7", 0, 0xe0e0e0, "solid", 0),
    ("M5 straps", "M5", STRAP, 0xff3030, "ninth", 0),
    ("M6 straps", "M6", STRAP, 0xffa030, "third", 0),
    ("M7 straps", "M7", STRAP, 0xffe040, "ninth", 0),
    ("macro edges", MACROS, 0, 0xf4f4f4, "hollow", 4),
    ("die outline", DIE, 0, 0x9ad0ff, "hollow", 6),
]
BACKGROUND = 0x0b0d12
CAPTION_INK = 0xd8d8d8
CAPTION_HEIGHT = 32
METALS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    print(f"layout-png: FAIL {message}")
    sys.exit(1)


def layer_numbers(lyt):
    text = open(lyt).read()
    numbers = {}
    for entry in re.findall(r"'([^']*)'", " ".join(re.findall(r"layer_map\(([^)]*)\)", text))):
        name, _, number = entry.partition(":")
        layer, _, datatype = number.strip().partition("/")
        if datatype.strip() == "0":
            numbers[name.strip()] = int(layer)
    for name in METALS + ["DIEAREA"]:
        if name not in numbers:
            fail(f"{name} is not in the layer map of {lyt}")
    return numbers


def write_def(odb, def_path):
    if os.path.exists(def_path):
        os.remove(def_path)
    tcl = (f"if {{[catch {{read_db {{{odb}}}; write_def {{{def_path}}}}} message]}} "
           f"{{puts stderr $message; exit 1}}\nexit 0\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "2"], input=tcl, text=True,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(def_path) or os.path.getmtime(def_path) < os.path.getmtime(odb):
        print(result.stdout)
        fail(f"openroad did not write {def_path} from {odb}")
    print(f"layout-png: wrote {def_path} ({os.path.getsize(def_path) / 1e6:.1f} MB)")


def read_def(db, def_path, lefs, numbers):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.paths_relative_to_cwd = True

    # Keep wires, straps and outlines apart
    # Everything else goes to a scratch layer that is deleted after reading,
    # because an unmapped layer draws a warning and an auto-numbered one can
    # land on a metal's number.
    lines = [f"OUTLINE : {numbers['DIEAREA']}/0", f"PLACEMENT_BLK : {SCRATCH}/0"]
    for name in sorted(name for name in numbers if re.fullmatch(r"[MV]\d", name)):
        for suffix in ("", ".SPECIAL", ".VIA", ".PIN", ".LABEL", ".BLK"):
            if name in METALS and suffix in ("", ".SPECIAL"):
                lines.append(f"{name}{suffix} : {numbers[name]}/{STRAP if suffix else 0}")
            else:
                lines.append(f"{name}{suffix} : {SCRATCH}/0")
    config.layer_map = db.LayerMap.from_string("\n".join(lines))
    config.create_other_layers = False
    config.routing_suffix = ""
    config.special_routing_suffix = ".SPECIAL"
    config.via_geometry_suffix = ".VIA"
    config.pins_suffix = ".PIN"
    config.labels_suffix = ".LABEL"
    config.blockages_suffix = ".BLK"
    config.via_cellname_prefix = "VIA_"
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    for option in ("produce_lef_pins", "produce_lef_labels", "produce_obstructions", "produce_regions",
                   "produce_fills"):
        setattr(config, option, False)

    # Draw macros from their LEF, since the kit has no layout for them
    config.macro_resolution_mode = 1

    layout = db.Layout()
    layout.read(def_path, options)
    scratch = layout.find_layer(SCRATCH, 0)
    if scratch is not None:
        layout.delete_layer(scratch)
    return layout


def split_gds_straps(db, layout, top, numbers):
    # Split straps from wires by width, since a GDS carries no net types
    # M5 and M6 straps are at least 0.288 um wide and their wires far
    # narrower. Every free M7 track carries a strap, so all of M7 is drawn
    # as straps. M2 is left out because its rails look exactly like wires.
    print("layout-png: GDS input, so M5 and M6 straps are told from wires by width "
          "(over 0.2 um), all of M7 is drawn as straps, and M2 is not drawn")
    for name in ("M5", "M6", "M7"):
        wires = layout.layer(numbers[name], 0)
        straps = layout.layer(numbers[name], STRAP)
        region = db.Region(top.begin_shapes_rec(wires)).merged()
        if name == "M7":
            strap_region = region
        else:
            half = int(round(0.1 / layout.dbu))
            strap_region = region.sized(-half).sized(half) & region
        layout.clear_layer(wires)
        top.shapes(straps).insert(strap_region)
        top.shapes(wires).insert(region - strap_region)
    layout.clear_layer(layout.layer(numbers["M2"], 0))


def macro_sizes(lefs, macro_pattern):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1] if fnmatch.fnmatch(words[1], macro_pattern) else None
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def mark_cells(db, layout, top, numbers, macro_pattern, sizes):
    # Draw instance boxes on scratch layers, so both inputs look alike
    # Filler cells are left out, since after the fill step they would cover
    # every row and hide the placement density.
    cells = top.shapes(layout.layer(CELLS, 0))
    macros = top.shapes(layout.layer(MACROS, 0))
    macro_count = 0
    cell_count = 0
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("VIA") or name.startswith("FILLER"):
            continue
        box = instance.bbox()
        if fnmatch.fnmatch(name, macro_pattern):
            # Take the size from the LEF where the GDS holds an empty macro
            if box.empty() and name in sizes:
                width, height = sizes[name]
                box = db.DBox(0, 0, width, height).transformed(instance.dcplx_trans).to_itype(layout.dbu)
            if box.empty():
                fail(f"macro {name} has no geometry and no LEF size, so its outline cannot be drawn")
            macros.insert(box)
            macro_count += 1
        elif not box.empty():
            cells.insert(box)
            cell_count += 1
    if macro_count == 0:
        fail(f"no instance of a cell matching {macro_pattern}")

    # Take the die from the top cell's own outline shapes
    die = db.Box()
    for shape in top.shapes(layout.layer(numbers["DIEAREA"], 0)).each():
        die += shape.bbox()
    if die.empty():
        die = top.bbox()
        print("layout-png: no die outline shape found; the top cell's extent is drawn instead")
    top.shapes(layout.layer(DIE, 0)).insert(die)
    print(f"layout-png: {macro_count} macros, {cell_count} other cells, die "
          f"{die.width() * layout.dbu:.3f} x {die.height() * layout.dbu:.3f} um")
    return die


def render(db, lay, layout, die, numbers, png, width, caption):
    view = lay.LayoutView()
    view.set_config("background-color", f"#{BACKGROUND:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("drawing-workers", "2")
    view.show_layout(layout, False)
    view.max_hier()

    # Add the layers, bottom first
    stipples = {"solid": 0, "hollow": 1}
    for name, rows in STIPPLES.items():
        if rows is not None:
            stipples[name] = view.add_stipple(name, rows, 3)
    view.clear_layers()
    key = []
    for name, layer, datatype, colour, stipple, line in STYLES:
        number = numbers[layer] if isinstance(layer, str) else layer
        index = layout.find_layer(number, datatype)
        if index is None or layout.top_cells()[0].begin_shapes_rec(index).at_end():
            continue
        properties = lay.LayerProperties()
        properties.source = f"{number}/{datatype}@1"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = stipples[stipple]
        properties.width = line
        view.insert_layer(view.end_layers(), properties)
        key.append(f"{name} #{colour:06x}")
    print("layout-png: colours, bottom first: " + ", ".join(key))

    # Frame the die with a small margin and keep its aspect ratio
    margin = int(0.02 * max(die.width(), die.height()))
    frame = die.enlarged(margin, margin)
    height = int(round(width * frame.height() / frame.width()))
    view.zoom_box(frame.to_dtype(layout.dbu))
    pixels = view.get_pixels_with_options(width, height, 0, 3, 1.0, frame.to_dtype(layout.dbu))

    # Count the drawn pixels inside the die
    scale = width / frame.width()
    x0 = int((die.left - frame.left) * scale) + 4
    x1 = int((die.right - frame.left) * scale) - 4
    y0 = int((frame.top - die.top) * scale) + 4
    y1 = int((frame.top - die.bottom) * scale) - 4
    drawn = total = 0
    for y in range(y0, y1, 2):
        for x in range(x0, x1, 2):
            total += 1
            if pixels.pixel(x, y) & 0xffffff != BACKGROUND:
                drawn += 1
    share = drawn / max(total, 1)
    print(f"layout-png: {100.0 * share:.1f}% of the die's pixels are drawn")
    if share < 0.05:
        fail(f"the picture is empty ({100.0 * share:.1f}% of the die drawn, 5% needed); {png} not written")

    # Copy the picture onto a canvas with room for the caption below it
    canvas = raster.Canvas(width, height + CAPTION_HEIGHT, BACKGROUND)
    values = numpy.array([[pixels.pixel(x, y) for x in range(width)] for y in range(height)], dtype=numpy.uint32)
    for channel, shift in enumerate((16, 8, 0)):
        canvas.pixels[:height, :, channel] = (values >> shift) & 0xff
    canvas.text(int(0.02 * width), height + 6, caption, CAPTION_INK, 2)

    os.makedirs(os.path.dirname(os.path.abspath(png)), exist_ok=True)
    canvas.write_png(png)
    print(f"layout-png: wrote {png} ({canvas.width} x {canvas.height} px, "
          f"{frame.width() * layout.dbu / width:.3f} um a pixel)")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb")
    source.add_argument("--gds")
    parser.add_argument("--png", required=True)
    parser.add_argument("--work", default="build/report")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--macros", default="fakeram*")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    try:
        import klayout.db as db
        import klayout.lay as lay
    except ImportError:
        fail(f"{sys.executable} has no klayout module; set PYTHON_EXE")
    for path in [args.odb or args.gds, args.lyt] + args.lef:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if args.odb and not args.lef:
        fail("a DEF needs the LEF files; give --lef")
    numbers = layer_numbers(args.lyt)

    # Read the layout
    if args.odb:
        os.makedirs(args.work, exist_ok=True)
        variant = os.path.basename(os.path.dirname(os.path.abspath(args.odb)))
        stem = os.path.splitext(os.path.basename(args.odb))[0]
        def_path = os.path.join(args.work, f"{variant}_{stem}.def")
        print(f"layout-png: reading {args.odb}")
        write_def(args.odb, def_path)
        print(f"layout-png: reading {def_path} with {len(args.lef)} LEF files")
        layout = read_def(db, def_path, args.lef, numbers)
    else:
        print(f"layout-png: reading {args.gds}")
        layout = db.Layout()
        layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"the layout has {len(tops)} top cells, not one")
    top = tops[0]
    if args.gds:
        split_gds_straps(db, layout, top, numbers)

    # Report the shapes on each metal
    for name in METALS:
        counts = []
        for datatype in (0, STRAP):
            index = layout.find_layer(numbers[name], datatype)
            counts.append(0 if index is None else top.shapes(index).size())
        print(f"layout-png: {name} {counts[0]} wire shapes, {counts[1]} strap shapes")

    die = mark_cells(db, layout, top, numbers, args.macros, macro_sizes(args.lef, args.macros))
    caption = f"pcr_engine layout from {raster.build_name(args.odb or args.gds)}"
    render(db, lay, layout, die, numbers, args.png, args.width, caption)


if __name__ == "__main__":
    main()
