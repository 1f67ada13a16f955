# Layer-by-layer GDS comparison

import argparse
import collections
import csv
import os
import re
import shlex
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree

PURPOSES = ("drawing", "pin", "label", "net", "blockage")


def fail(message):
    print(f"compare-layers: FAIL {message}", flush=True)
    sys.exit(2)


def report(message):
    print(f"compare-layers: {message}", flush=True)


def parse_arguments(argv):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")
    parser = argparse.ArgumentParser(
        prog="compare_layers.py",
        description="Compare two GDS files layer by layer: flatten the top cell and XOR every layer/datatype.",
        epilog="Exit status: 0 when the comparison ran and no --expect-unchanged layer changed, "
               "1 when one of those layers changed, 2 when the comparison could not run.")
    parser.add_argument("base", help="GDS of the base layout")
    parser.add_argument("eco", help="GDS of the ECO layout")
    parser.add_argument("--top", default="pcr_engine", help="top cell, which both files must contain")
    parser.add_argument("--lyp", default=os.path.join(kit, "asap7.lyp"), help="kit layer properties (layer names)")
    parser.add_argument("--lyt", default=os.path.join(kit, "asap7.lyt"),
                        help="kit technology, whose LEF/DEF layer map names the layers the properties leave out")
    parser.add_argument("--name", action="append", default=[], metavar="NAME=LAYER/DATATYPE",
                        help="name a layer that the kit files do not, such as PLACEMENT_BLK=26/0")
    parser.add_argument("--expect-unchanged", default="", metavar="LAYERS",
                        help="comma-separated layers that must not change; M6 covers every datatype of M6, "
                             "M6.pin or 60/251 only that one")
    parser.add_argument("--out", help="write the table to this file, as a reStructuredText list-table (.rst) "
                                      "or CSV (.csv)")
    parser.add_argument("--flat", action="store_true",
                        help="XOR flat regions instead of hierarchical ones (slower, for a cross-check)")
    parser.add_argument("--threads", type=int, default=1, help="threads of the hierarchical boolean engine")
    return parser.parse_args(argv)


def layer_key(text):
    match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*", text)
    return (int(match.group(1)), int(match.group(2))) if match else None


# Name the layers from the kit's layer properties, then from the LEF/DEF map of its technology
def read_layer_names(lyp, lyt, extra):
    names = {}
    for path in (lyp, lyt):
        if not os.path.isfile(path):
            fail(f"layer file {path} is missing")
    try:
        properties = ElementTree.parse(lyp).getroot()
    except (ElementTree.ParseError, OSError) as error:
        fail(f"cannot read layer properties {lyp}: {error}")
    for entry in properties.iter("properties"):
        source = (entry.findtext("source") or "").partition("@")[0]
        words = (entry.findtext("name") or "").split()
        key = layer_key(source)
        if key is None or len(words) < 4 or layer_key(" ".join(words[:3])) != key:
            continue
        label = words[3:]
        if len(label) > 1 and label[-1].lower() in PURPOSES:
            purpose = label.pop().lower()
        else:
            purpose = "drawing"
        name = "_".join(label)
        names.setdefault(key, name if purpose == "drawing" else f"{name}.{purpose}")
    from_lyp = len(names)

    try:
        technology = open(lyt).read()
    except OSError as error:
        fail(f"cannot read technology {lyt}: {error}")
    for mapping in re.findall(r"layer_map\(([^)]*)\)", technology):
        for entry in re.findall(r"'([^']*)'", mapping):
            name, _, numbers = entry.partition(":")
            key = layer_key(numbers)
            if key is None:
                fail(f"cannot read layer map entry '{entry}' in {lyt}")
            base, dot, purpose = name.strip().partition(".")
            names.setdefault(key, base + dot + purpose.lower())
    from_lyt = len(names) - from_lyp

    for entry in extra:
        name, _, numbers = entry.partition("=")
        key = layer_key(numbers)
        if key is None or not name.strip():
            fail(f"--name {entry}: expected NAME=LAYER/DATATYPE")
        names[key] = name.strip()
    report(f"layer names: {from_lyp} from {lyp}, {from_lyt} more from {lyt}, {len(extra)} from --name")
    return names


def read_layout(label, path, top_name):
    import klayout.db as db

    if not os.path.isfile(path):
        fail(f"{label} GDS {path} is missing")
    if not os.access(path, os.R_OK):
        fail(f"{label} GDS {path} is not readable")
    report(f"reading {label} {path} ({os.path.getsize(path) / 1e6:.1f} MB)")
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {label} GDS {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        tops = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        fail(f"{label} GDS {path} has no cell {top_name} (top cells: {tops})")
    report(f"{label}: {layout.cells()} cells, dbu {layout.dbu} um, {len(layout.layer_indexes())} layers, "
           f"read in {time.time() - start:.1f} s")
    return layout, top


# Count how often each cell is placed in the flattened top cell
def placements(layout, top):
    counts = collections.Counter({top.cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        if counts[cell_index] == 0:
            continue
        for instance in layout.cell(cell_index).each_inst():
            counts[instance.cell_index] += counts[cell_index] * instance.size()
    return counts


def flat_shape_count(layout, counts, layer):
    return sum(layout.cell(cell_index).shapes(layer).size() * count for cell_index, count in counts.items())


def flat_labels(layout, counts, top, layer):
    import klayout.db as db

    if not any(next(layout.cell(cell_index).shapes(layer).each(db.Shapes.STexts), None) for cell_index in counts):
        return collections.Counter()
    return collections.Counter((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(layer)).each())


def compare_layer(base, eco, key, settings):
    import klayout.db as db

    base_layout, base_top, base_counts = base
    eco_layout, eco_top, eco_counts = eco
    base_layer = base_layout.layer(*key)
    eco_layer = eco_layout.layer(*key)

    # XOR the merged geometry
    if settings.flat:
        base_region = db.Region(base_top.begin_shapes_rec(base_layer))
        eco_region = db.Region(eco_top.begin_shapes_rec(eco_layer))
    else:
        store = settings.store
        base_region = db.Region(base_top.begin_shapes_rec(base_layer), store)
        eco_region = db.Region(eco_top.begin_shapes_rec(eco_layer), store)
    difference = base_region ^ eco_region
    area = difference.area() * base_layout.dbu ** 2
    empty = difference.is_empty()

    # Compare the labels, which carry no area
    base_labels = flat_labels(base_layout, base_counts, base_top, base_layer)
    eco_labels = flat_labels(eco_layout, eco_counts, eco_top, eco_layer)
    label_changes = sum(((base_labels - eco_labels) + (eco_labels - base_labels)).values())

    return {
        "base": flat_shape_count(base_layout, base_counts, base_layer),
        "eco": flat_shape_count(eco_layout, eco_counts, eco_layer),
        "area": area,
        "labels": label_changes,
        "changed": not empty or label_changes > 0,
    }


def protected_layers(text, names, keys):
    wanted = set()
    by_name = {name.lower(): key for key, name in names.items()}
    for item in filter(None, (word.strip() for word in text.split(","))):
        key = layer_key(item)
        if key is not None:
            if key not in names:
                fail(f"--expect-unchanged {item}: the layer map does not name {item}")
            wanted.add(key)
            continue
        matched = {key for name, key in by_name.items() if name == item.lower() or name.startswith(item.lower() + ".")}
        if not matched:
            fail(f"--expect-unchanged {item}: no layer of that name in the layer map")
        wanted |= matched
    return sorted(wanted), sorted(key for key in wanted if key not in keys)


def write_table(path, rows):
    header = ["Layer", "GDS", "Base shapes", "ECO shapes", "XOR area (um2)", "Label changes", "Changed"]
    lines = [[row["name"], f"{row['key'][0]}/{row['key'][1]}", str(row["base"]), str(row["eco"]),
              f"{row['area']:.6f}", str(row["labels"]), "yes" if row["changed"] else "no"] for row in rows]
    try:
        with open(path, "w", newline="") as handle:
            if path.endswith(".csv"):
                writer = csv.writer(handle)
                writer.writerow(header)
                writer.writerows(lines)
            else:
                handle.write(".. list-table::\n   :header-rows: 1\n\n")
                for line in [header] + lines:
                    handle.write("   * - " + "\n     - ".join(line) + "\n")
    except OSError as error:
        fail(f"cannot write {path}: {error}")
    report(f"wrote {path}")


def main(argv):
    settings = parse_arguments(argv)
    if settings.out and not settings.out.endswith((".rst", ".csv")):
        fail(f"--out {settings.out}: the name must end in .rst or .csv")
    if settings.threads < 1:
        fail("--threads must be at least 1")
    try:
        import klayout.db as db
    except ImportError:
        fail(f"{sys.executable} has no klayout module; run it with $PYTHON_EXE or klayout -b -r")
    start = time.time()

    names = read_layer_names(settings.lyp, settings.lyt, settings.name)
    base_layout, base_top = read_layout("base", settings.base, settings.top)
    eco_layout, eco_top = read_layout("eco", settings.eco, settings.top)
    if abs(base_layout.dbu - eco_layout.dbu) > 1e-12:
        fail(f"the database units differ: base {base_layout.dbu} um, eco {eco_layout.dbu} um")

    # Take every layer/datatype of either file, all of them named
    keys = set()
    for layout in (base_layout, eco_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer < 0 or info.datatype < 0:
                fail(f"layer '{info}' has no GDS number")
            keys.add((info.layer, info.datatype))
    unnamed = sorted(key for key in keys if key not in names)
    if unnamed:
        fail("no name for layer " + ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed) +
             f" in {settings.lyp} or {settings.lyt}; give one with --name NAME=LAYER/DATATYPE")
    keys = sorted(keys)
    protected, protected_absent = protected_layers(settings.expect_unchanged, names, keys)
    report(f"{len(keys)} layers to compare, {'flat' if settings.flat else 'hierarchical'} XOR, "
           f"{settings.threads} thread{'s' if settings.threads > 1 else ''}")

    # Keep one store, so that each layout's hierarchy is built once
    settings.store = None
    if not settings.flat:
        settings.store = db.DeepShapeStore()
        settings.store.threads = settings.threads

    base = (base_layout, base_top, placements(base_layout, base_top))
    eco = (eco_layout, eco_top, placements(eco_layout, eco_top))
    rows = []
    for key in keys:
        layer_start = time.time()
        row = compare_layer(base, eco, key, settings)
        row.update(key=key, name=names[key])
        rows.append(row)
        report(f"{row['name']} ({key[0]}/{key[1]}): base {row['base']}, eco {row['eco']} shapes, "
               f"XOR {row['area']:.6f} um2, {row['labels']} label changes, "
               f"{'changed' if row['changed'] else 'unchanged'} ({time.time() - layer_start:.1f} s)")

    # Print the table
    width = max(len(row["name"]) for row in rows)
    print(f"\n{'Layer':<{width}}  {'GDS':>7}  {'Base shapes':>11}  {'ECO shapes':>11}  "
          f"{'XOR area (um2)':>15}  {'Labels':>6}  Changed")
    for row in rows:
        print(f"{row['name']:<{width}}  {row['key'][0]:>3}/{row['key'][1]:<3}  {row['base']:>11}  {row['eco']:>11}  "
              f"{row['area']:>15.6f}  {row['labels']:>6}  {'yes' if row['changed'] else 'no'}")
    print()
    if settings.out:
        write_table(settings.out, rows)

    changed = [row for row in rows if row["changed"]]
    report(f"{len(changed)} of {len(rows)} layers changed"
           + (": " + ", ".join(row["name"] for row in changed) if changed else "")
           + f", {time.time() - start:.1f} s in all")
    if protected:
        if protected_absent:
            report("in neither file: " + ", ".join(names[key] for key in protected_absent))
        broken = [row for row in rows if row["key"] in protected and row["changed"]]
        checked = ", ".join(names[key] for key in protected if key not in protected_absent)
        if broken:
            report("FAIL changed layers that must stay unchanged: " + ", ".join(row["name"] for row in broken))
            return 1
        report(f"pass, unchanged: {checked}")
    return 0


# Run from a shell, or from klayout -b -r with -rd arguments="..."
if __name__ == "__main__":
    command = shlex.split(globals()["arguments"]) if "arguments" in globals() else sys.argv[1:]
    try:
        status = main(command)
    except Exception as error:
        traceback.print_exc()
        fail(f"stopped by {type(error).__name__}: {error}")
    sys.exit(status)
