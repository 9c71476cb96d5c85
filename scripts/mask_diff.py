# Layer by layer XOR of two GDS files of the same top cell
import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

# Arguments
parser = argparse.ArgumentParser()
parser.add_argument("base", type=Path)
parser.add_argument("revised", type=Path)
parser.add_argument("--top", default="ebtrack")
parser.add_argument("--allow", nargs="*", default=None,
                    help="layers that may differ: Metal1 covers all Metal1 purposes, Metal1.drawing only 8/0")
parser.add_argument("--report", type=Path)
parser.add_argument("--layer-map", type=Path,
                    default=Path(os.environ.get("PDK_ROOT") or "/opt/pdk")
                    / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
arguments = parser.parse_args()

# Report lines
lines = []


def say(line):
    print(line, flush=True)
    lines.append(line)


def write_report():
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text("\n".join(lines) + "\n")


class Failure(Exception):
    pass


# Layer names
# The kit's .map names only the routing layers, so names come from the layer properties file.
def layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = (entry.findtext("name") or "").strip()
        source = (entry.findtext("source") or "").split("@")[0].strip()
        layer, _, datatype = source.partition("/")
        if name and layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise Failure(f"no layer names in {path}")
    return names


def numbered(name):
    layer, _, datatype = name.partition("/")
    return layer.isdigit() and datatype.isdigit()


# Inputs
def load(path):
    if not path.is_file():
        raise Failure(f"no file {path}")
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(arguments.top)
    if top is None:
        raise Failure(f"no cell {arguments.top} in {path}")
    return layout, top


# Flat counts
def flat_counts(layout, top):
    multiplicity = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if multiplicity[index]:
            for instance in layout.cell(index).each_inst():
                multiplicity[instance.cell_index] += multiplicity[index] * instance.size()
    shapes = Counter()
    labels = Counter()
    for index, count in multiplicity.items():
        cell = layout.cell(index)
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            key = (info.layer, info.datatype)
            container = cell.shapes(layer_index)
            texts = sum(1 for _ in container.each(db.Shapes.STexts))
            shapes[key] += (container.size() - texts) * count
            labels[key] += texts * count
    return shapes, labels


# Label structure
# Per layer and cell, its own labels and the placements of children with labels on that layer below them.
# Equal structures mean equal flat labels, which saves walking millions of them one by one.
def label_structure(layout, top):
    reachable = set(top.called_cells()) | {top.cell_index()}
    below = {}
    structure = {}
    for index in layout.each_cell_bottom_up():
        if index not in reachable:
            continue
        cell = layout.cell(index)
        keys = set()
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            key = (info.layer, info.datatype)
            own = Counter((shape.text.string, shape.text.x, shape.text.y)
                          for shape in cell.shapes(layer_index).each(db.Shapes.STexts))
            if own:
                structure.setdefault(key, {})[cell.name] = [own, Counter()]
                keys.add(key)
        for instance in cell.each_inst():
            child_keys = below[instance.cell_index]
            if not child_keys:
                continue
            array = ()
            if instance.is_regular_array():
                array = (str(instance.a), str(instance.b), instance.na, instance.nb)
            placement = (layout.cell(instance.cell_index).name, str(instance.cplx_trans), array)
            for key in child_keys:
                structure.setdefault(key, {}).setdefault(cell.name, [Counter(), Counter()])[1][placement] += 1
            keys |= child_keys
        below[index] = keys
    return structure


# Flat labels
def flat_labels(layout, top, layer_index):
    found = Counter()
    if layer_index is None:
        return found
    walk = top.begin_shapes_rec(layer_index)
    walk.shape_flags = db.Shapes.STexts
    while not walk.at_end():
        text = walk.shape().text.transformed(walk.trans())
        found[(text.string, text.x, text.y)] += 1
        walk.next()
    return found


# Tile areas
class AreaSum(db.TileOutputReceiver):
    def __init__(self):
        self.total = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.total += value


def main():
    names = layer_names(arguments.layer_map)

    # Allowed names
    if arguments.allow:
        known = set(names.values()) | {name.split(".")[0] for name in names.values()}
        unknown = [name for name in arguments.allow if name not in known and not numbered(name)]
        if unknown:
            raise Failure(f"not in {arguments.layer_map}: {' '.join(unknown)}")

    # Layouts
    base, base_top = load(arguments.base)
    revised, revised_top = load(arguments.revised)
    if abs(base.dbu - revised.dbu) > 1e-9:
        raise Failure(f"database units differ: {base.dbu} and {revised.dbu}")
    dbu = base.dbu

    # Layers and counts
    def indexes(layout):
        return {(layout.get_info(i).layer, layout.get_info(i).datatype): i for i in layout.layer_indexes()}

    base_layers = indexes(base)
    revised_layers = indexes(revised)
    keys = sorted(set(base_layers) | set(revised_layers))
    base_shapes, base_labels = flat_counts(base, base_top)
    revised_shapes, revised_labels = flat_counts(revised, revised_top)
    base_structure = label_structure(base, base_top)
    revised_structure = label_structure(revised, revised_top)

    # Tiled XOR
    # Flat booleans per tile on several threads; the deep (hierarchical) XOR took three times as long here.
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = arguments.threads
    processor.tile_size(arguments.tile, arguments.tile)
    empty = db.Region()
    sums = {}
    for number, key in enumerate(keys):
        for prefix, layers, top in (("a", base_layers, base_top), ("b", revised_layers, revised_top)):
            if key in layers:
                processor.input(f"{prefix}{number}", top.begin_shapes_rec(layers[key]))
            else:
                processor.input(f"{prefix}{number}", empty)
        sums[key] = AreaSum()
        processor.output(f"o{number}", sums[key])
        # A layout smaller than one tile is processed untiled, and then _tile is nil.
        processor.queue(f"var x = a{number} ^ b{number}; "
                        f"_output(o{number}, _tile ? x.area(_tile.bbox) : x.area)")
    processor.execute("mask_diff")

    # Per layer
    differing = []
    width = max(len(names.get(key, f"{key[0]}/{key[1]}")) for key in keys)
    for key in keys:
        name = names.get(key, f"{key[0]}/{key[1]}")
        area = sums[key].total * dbu * dbu
        labels = ""
        labels_differ = False
        if base_labels[key] or revised_labels[key]:
            labels_differ = base_labels[key] != revised_labels[key]
            if not labels_differ and base_structure.get(key) != revised_structure.get(key):
                labels_differ = (flat_labels(base, base_top, base_layers.get(key))
                                 != flat_labels(revised, revised_top, revised_layers.get(key)))
            labels = f"  labels {base_labels[key]} {revised_labels[key]}{' differ' if labels_differ else ''}"
        # Shapes split or stacked differently draw the same mask, so only the XOR and the labels decide.
        same = area == 0 and not labels_differ
        if not same:
            differing.append(name)
        layer = f"{key[0]}/{key[1]}"
        say(f"{'SAME' if same else 'DIFF'} {name:<{width}} {layer:<7} shapes {base_shapes[key]} "
            f"{revised_shapes[key]}{labels}  xor {area:.9g} um2")
    return differing


# Run
started = time.monotonic()
try:
    differing = main()
except Exception as error:
    say(f"FAIL mask_diff: {error}")
    write_report()
    sys.exit(1)

say(f"mask_diff: {len(differing)} layers differ: {', '.join(differing) if differing else 'none'}")
say(f"mask_diff: {arguments.base} against {arguments.revised} in {time.monotonic() - started:.0f} s "
    f"on {arguments.threads} threads")
# Allowed set
status = 0
if arguments.allow is not None:
    outside = [name for name in differing
               if name not in arguments.allow and name.split(".")[0] not in arguments.allow]
    if outside:
        say(f"FAIL mask_diff: layers outside the allowed set differ: {', '.join(outside)}")
        status = 1
    else:
        say(f"PASS mask_diff: every differing layer is allowed ({len(differing)} differ)")
write_report()
sys.exit(status)
