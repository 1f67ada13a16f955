# Removed layer and reserved track check

import argparse
import os
import re
import sys

REMOVED = ("M8", "M9", "V7", "V8")
TRACK_OFFSET_UM = 0.016
TRACK_PITCH_UM = 0.064
WIRE_WIDTH_UM = 0.032


def fail(message):
    print(f"check-layers: FAIL {message}")
    sys.exit(1)


def layer_map(path):
    text = open(path).read()
    layers = {}
    for entry in re.findall(r"'([^']*)'", " ".join(re.findall(r"layer_map\(([^)]*)\)", text))):
        name, _, numbers = entry.partition(":")
        layer, _, datatype = numbers.strip().partition("/")
        layers[name.strip()] = (int(layer), int(datatype))
    return layers


class LefReader:
    def __init__(self, path):
        self.path = path
        text = re.sub(r"#[^\n]*", "", open(path).read())
        self.tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
        self.position = 0

    def fail(self, message):
        fail(f"LEF {self.path}: {message}")

    def peek(self, offset=0):
        if self.position + offset >= len(self.tokens):
            self.fail("ends inside a section")
        return self.tokens[self.position + offset]

    def statement(self):
        end = self.position
        while end < len(self.tokens) and self.tokens[end] != ";":
            end += 1
        if end == len(self.tokens):
            self.fail(f"'{' '.join(self.tokens[self.position:self.position + 4])}' has no ';'")
        words = self.tokens[self.position:end]
        self.position = end + 1
        if not words:
            self.fail("empty statement")
        return words

    def skip_block(self, name):
        while not (self.peek() == "END" and self.peek(1) == name):
            self.position += 1
        self.position += 2

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            self.fail(f"'{word}' is not a number")

    # Read a PORT or OBS to its END, keeping the M7 rectangles
    def geometry(self):
        boxes = []
        layer = None
        while self.peek() != "END":
            words = self.statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[3:] if words[1] == "MASK" else words[1:]
                if layer == "M7":
                    if len(values) != 4:
                        self.fail(f"cannot read '{' '.join(words)}' on M7")
                    x0, y0, x1, y1 = (self.number(value) for value in values)
                    boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words[0] in ("POLYGON", "PATH"):
                if layer == "M7":
                    self.fail(f"a {words[0]} on M7, which the check does not read")
            elif words[0] == "VIA":
                self.fail("a VIA in a port or obstruction, which the check does not read")
            elif words[0] not in ("WIDTH", "CLASS"):
                self.fail(f"unknown statement '{' '.join(words)}' in a port or obstruction")
        self.position += 1
        return boxes

    def pin(self, macro):
        name = self.peek(1)
        self.position += 2
        while self.peek() != "END":
            if self.peek() == "PORT":
                self.position += 1
                macro["pins"] += [(name, box) for box in self.geometry()]
            else:
                self.statement()
        if self.peek(1) != name:
            self.fail(f"END {self.peek(1)} inside pin {name}")
        self.position += 2

    def macro(self):
        macro = {"name": self.peek(1), "size": None, "origin": (0.0, 0.0), "obs": [], "pins": []}
        self.position += 2
        while not (self.peek() == "END" and self.peek(1) == macro["name"]):
            word = self.peek()
            if word == "PIN":
                self.pin(macro)
            elif word == "OBS":
                self.position += 1
                macro["obs"] += self.geometry()
            elif word in ("END", "DENSITY"):
                self.fail(f"'{word} {self.peek(1)}' inside macro {macro['name']}")
            else:
                words = self.statement()
                if words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                    macro["size"] = (self.number(words[1]), self.number(words[3]))
                elif words[0] == "ORIGIN" and len(words) == 3:
                    macro["origin"] = (self.number(words[1]), self.number(words[2]))
        self.position += 2
        return macro

    def read(self):
        macros = []
        while self.position < len(self.tokens):
            word = self.peek()
            if word == "END" and self.peek(1) == "LIBRARY":
                break
            if word in ("UNITS", "PROPERTYDEFINITIONS"):
                self.skip_block(word)
            elif word == "SITE":
                self.skip_block(self.peek(1))
            elif word == "MACRO":
                macros.append(self.macro())
            elif word in ("LAYER", "VIA", "VIARULE", "NONDEFAULTRULE", "END"):
                self.fail(f"'{word} {self.peek(1)}' where a macro was expected")
            else:
                self.statement()
        return macros


# Check the abstract against the M7 tracks and the GDS
def check_lef(path, layout, die, m7):
    import klayout.db as db

    dbu = layout.dbu
    print(f"check-layers: reading LEF {path}")
    macros = LefReader(path).read()
    if len(macros) != 1:
        fail(f"LEF {path}: {len(macros)} macros, expected one")
    macro = macros[0]
    if macro["size"] is None:
        fail(f"LEF {path}: macro {macro['name']} has no SIZE")
    if macro["origin"] != (0.0, 0.0):
        fail(f"LEF {path}: macro {macro['name']} has ORIGIN {macro['origin']}; the check reads only ORIGIN 0 0")
    width, height = macro["size"]
    print(f"check-layers: LEF macro {macro['name']}, {width:.3f} x {height:.3f} um, "
          f"{len(macro['obs'])} M7 obstruction and {len(macro['pins'])} M7 pin rectangles "
          f"({len(set(name for name, _ in macro['pins']))} pins)")
    if abs(width - die.width() * dbu) > dbu or abs(height - die.height() * dbu) > dbu:
        fail(f"LEF {path}: the macro is {width:.3f} x {height:.3f} um, the GDS die "
             f"{die.width() * dbu:.3f} x {die.height() * dbu:.3f} um")

    # Place the abstract on the die of the GDS
    def place(box):
        return db.Box(die.left + round(box[0] / dbu), die.bottom + round(box[1] / dbu),
                      die.left + round(box[2] / dbu), die.bottom + round(box[3] / dbu))

    blocked = db.Region()
    for box in macro["obs"] + [box for _, box in macro["pins"]]:
        blocked.insert(place(box))
    blocked.merge()

    # Draw a minimum-width wire on every track, reserved and other
    reserved = db.Region()
    others = db.Region()
    reserved.merged_semantics = False
    others.merged_semantics = False
    offset = round(TRACK_OFFSET_UM / dbu)
    pitch = round(TRACK_PITCH_UM / dbu)
    half_width = round(WIRE_WIDTH_UM / 2 / dbu)
    track = 0
    while die.left + offset + track * pitch + half_width <= die.right:
        x = die.left + offset + track * pitch
        wire = db.Box(x - half_width, die.bottom, x + half_width, die.top)
        (reserved if track % 3 == 0 else others).insert(wire)
        track += 1

    obstructed = reserved.overlapping(blocked)
    uncovered = others - blocked
    uncovered.merged_semantics = False
    open_tracks = others.overlapping(uncovered)
    outside = m7.merged() - blocked
    print(f"check-layers: LEF: {reserved.count()} reserved M7 tracks, {obstructed.count()} under an M7 obstruction or pin")
    print(f"check-layers: LEF: {others.count()} other M7 tracks, {open_tracks.count()} not covered over the full height")
    print(f"check-layers: LEF: {outside.count()} M7 shapes of the GDS outside the abstract's M7 obstructions and pins")
    for label, region in (("reserved track under", obstructed), ("track open at", uncovered), ("GDS shape outside", outside)):
        for shape, _ in zip(region.each(), range(10)):
            box = shape.bbox()
            print(f"check-layers:   {label} {(box.left - die.left) * dbu:.3f} {(box.bottom - die.bottom) * dbu:.3f} "
                  f"{(box.right - die.left) * dbu:.3f} {(box.top - die.bottom) * dbu:.3f} um")
    return obstructed.count(), open_tracks.count(), outside.count()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--lef")
    parser.add_argument("--lyt", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms", "asap7", "KLayout", "asap7.lyt"))
    args = parser.parse_args()

    try:
        import klayout.db as db
    except ImportError:
        fail(f"{sys.executable} has no klayout module; set PYTHON_EXE")
    for path in (args.gds, args.lyt) + ((args.lef,) if args.lef else ()):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # Look up the layer numbers in the kit's layer map
    layers = layer_map(args.lyt)
    for name in REMOVED + ("M7", "DIEAREA"):
        if name not in layers:
            fail(f"{name} is not in the layer map of {args.lyt}")
    print("check-layers: layers " + ", ".join(f"{name} {layers[name][0]}" for name in REMOVED + ("M7",)) +
          f", die outline {layers['DIEAREA'][0]}/{layers['DIEAREA'][1]}")

    print(f"check-layers: reading {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{len(tops)} top cells in {args.gds}")
    top = tops[0]
    dbu = layout.dbu

    # Count shapes and labels on the removed layers, in every datatype
    removed_numbers = {layers[name][0]: name for name in REMOVED}
    removed_counts = {name: [0, 0] for name in REMOVED}
    m7_indexes = []
    die_index = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in removed_numbers:
            counts = removed_counts[removed_numbers[info.layer]]
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                counts[1 if shapes.shape().is_text() else 0] += 1
                shapes.next()
        if info.layer == layers["M7"][0]:
            m7_indexes.append(index)
        if (info.layer, info.datatype) == layers["DIEAREA"]:
            die_index = index
    for name in REMOVED:
        print(f"check-layers: {name}: {removed_counts[name][0]} shapes, {removed_counts[name][1]} labels")

    # Take the die from its outline
    if die_index is None:
        fail(f"no die outline on layer {layers['DIEAREA'][0]}/{layers['DIEAREA'][1]}")
    die = db.Region(top.begin_shapes_rec(die_index)).bbox()
    if die.empty():
        fail("the die outline is empty")
    print(f"check-layers: die {die.left * dbu:.3f} {die.bottom * dbu:.3f} {die.right * dbu:.3f} {die.top * dbu:.3f} um")

    # Draw a minimum-width wire on every reserved track
    reserved = db.Region()
    track = 0
    offset = round(TRACK_OFFSET_UM / dbu)
    pitch = round(TRACK_PITCH_UM / dbu)
    half_width = round(WIRE_WIDTH_UM / 2 / dbu)
    while die.left + offset + track * pitch + half_width <= die.right:
        x = die.left + offset + track * pitch
        reserved.insert(db.Box(x - half_width, die.bottom, x + half_width, die.top))
        track += 3
    print(f"check-layers: {reserved.count()} reserved M7 tracks, x = 0.016 + 0.064 i um with i mod 3 = 0")

    # Find block shapes on M7 that overlap a reserved track
    m7 = db.Region()
    m7.merged_semantics = False
    for index in m7_indexes:
        m7.insert(top.begin_shapes_rec(index))
    reserved.merged_semantics = False
    offenders = m7.overlapping(reserved)
    print(f"check-layers: M7: {m7.count()} shapes, {offenders.count()} on a reserved track")
    for shape, _ in zip(offenders.each(), range(10)):
        box = shape.bbox()
        print(f"check-layers:   M7 shape {box.left * dbu:.3f} {box.bottom * dbu:.3f} "
              f"{box.right * dbu:.3f} {box.top * dbu:.3f} um")

    lef_faults = check_lef(args.lef, layout, die, m7) if args.lef else (0, 0, 0)

    removed_total = sum(sum(counts) for counts in removed_counts.values())
    if removed_total or offenders.count() or any(lef_faults):
        message = f"{removed_total} shapes or labels on removed layers, {offenders.count()} M7 shapes on reserved tracks"
        if args.lef:
            message += (f", LEF: {lef_faults[0]} reserved tracks obstructed, {lef_faults[1]} other tracks open, "
                        f"{lef_faults[2]} GDS M7 shapes outside the abstract")
        fail(message)
    print("check-layers: pass, nothing on M8, M9, V7 or V8 and no block shape on a reserved M7 track")
    if args.lef:
        print("check-layers: pass, the LEF abstract leaves every reserved M7 track open and obstructs the rest of M7")


if __name__ == "__main__":
    main()
