#!/usr/bin/env python3
import argparse
import collections
import hashlib
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

parser = argparse.ArgumentParser(
    description="Compare two GDS files layer by layer, and fail where a cell layer differs")
parser.add_argument("first", help="the start layout, such as the base")
parser.add_argument("second", help="the changed layout")
parser.add_argument("--layer-properties", help="the kit's .lyp, which names the layers")
parser.add_argument("--via-prefix", default="VIA_", help="name prefix of the via cells that the DEF reader made")
parser.add_argument("--first-metal", default="M1", help="the lowest routing metal, drawn by cells and wires")
parser.add_argument("--top", help="top cell, if a file has several")
args = parser.parse_args()

# LAYER NAMES
# Metals and vias from the first metal up carry the top's wiring. Every other layer is drawn by
# the cells alone (wells, fins, gates, diffusion, local interconnect, V0, threshold implants and
# cell outlines), so any change there is a change of cells.
names = {}
if args.layer_properties:
    for properties in ElementTree.parse(args.layer_properties).getroot().iter("properties"):
        match = re.match(r"(\d+)/(\d+)", properties.findtext("source") or "")
        if match:
            label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "").strip()
            names[(int(match.group(1)), int(match.group(2)))] = label

first_metal_number = int(re.match(r"[A-Za-z]+(\d+)", args.first_metal).group(1))


def layer_kind(key, wired):
    label = names.get(key, "")
    match = re.match(r"([MV])(\d+)\b", label)
    if match:
        level = int(match.group(2))
        if match.group(1) == "M" and level == first_metal_number:
            return "first metal"
        if level >= first_metal_number:
            return "wiring"
        return "cell"
    return "wiring" if wired else "cell"


# READING
def read(path):
    layout = db.Layout()
    layout.read(path)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            sys.exit("gds_layers: no cell %s in %s" % (args.top, path))
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit("gds_layers: %s has %d top cells, name one with --top" % (path, len(tops)))
        top = tops[0]
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
    return layout, top, layers


# CELL CONTENT
# A cell's shapes on one layer, its children's included, as a digest. Placements of each child
# are hashed once, so that a top of a million instances costs one pass over them.
def placement(instance):
    text = str(instance.cplx_trans)
    if instance.is_regular_array():
        text += " %s %s %d %d" % (instance.a, instance.b, instance.na, instance.nb)
    return text


class Contents:
    def __init__(self, layout):
        self.layout = layout
        self.digests = {}
        self.children = {}

    def placements(self, cell):
        if cell.cell_index() not in self.children:
            grouped = collections.defaultdict(list)
            for instance in cell.each_inst():
                grouped[instance.cell_index].append(placement(instance))
            self.children[cell.cell_index()] = {
                child: (hashlib.sha1("\n".join(sorted(texts)).encode()).hexdigest(), sorted(texts))
                for child, texts in grouped.items()}
        return self.children[cell.cell_index()]

    def digest(self, cell_index, layer):
        key = (cell_index, layer)
        if key in self.digests:
            return self.digests[key]
        cell = self.layout.cell(cell_index)
        parts = sorted(shape.to_s() for shape in cell.shapes(layer).each())
        for child, (placed, _) in self.placements(cell).items():
            content = self.digest(child, layer)
            if content is not None:
                parts.append("%s@%s" % (content, placed))
        result = hashlib.sha1("\n".join(sorted(parts)).encode()).hexdigest() if parts else None
        self.digests[key] = result
        return result


def is_via(layout, cell_index):
    return layout.cell(cell_index).name.startswith(args.via_prefix)


# The top's cells or its vias on a layer, as one digest of their contents and placements
def children_digest(layout, top, contents, layer, vias):
    parts = []
    for child, (placed, _) in contents.placements(top).items():
        if is_via(layout, child) != vias:
            continue
        content = contents.digest(child, layer)
        if content is not None:
            parts.append("%s %s@%s" % (layout.cell(child).name, content, placed))
    return hashlib.sha1("\n".join(sorted(parts)).encode()).hexdigest() if parts else None


def own_texts(top, layer):
    return sorted("%s %s" % (shape.text_string, shape.text_trans) for shape in top.shapes(layer).each(db.Shapes.STexts))


class Area(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.area += value


# Area of the XOR of the tops' own shapes, in tiles on four threads
def xor_area(first_layer, second_layer):
    processor = db.TilingProcessor()
    for name, layout, top, layer in (("a", first_layout, first_top, first_layer),
                                     ("b", second_layout, second_top, second_layer)):
        if layer is None:
            processor.input(name, db.Region())
            continue
        iterator = db.RecursiveShapeIterator(layout, top, layer)
        iterator.max_depth = 0
        iterator.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
        processor.input(name, iterator)
    processor.dbu = first_layout.dbu
    processor.tile_size(50, 50)
    processor.threads = 4
    receiver = Area()
    processor.output("area", receiver)
    # A layout smaller than one tile is processed whole, without a tile box
    processor.queue("_output(area, _tile ? ((a ^ b) & _tile).area : (a ^ b).area)")
    processor.execute("gds_layers xor")
    return receiver.area


first_layout, first_top, first_layers = read(args.first)
second_layout, second_top, second_layers = read(args.second)
first_contents = Contents(first_layout)
second_contents = Contents(second_layout)
scale = first_layout.dbu

# PLACEMENTS
# Cells placed in one top and not the other, by cell name
first_placed = collections.Counter()
second_placed = collections.Counter()
for layout, top, contents, counter in ((first_layout, first_top, first_contents, first_placed),
                                       (second_layout, second_top, second_contents, second_placed)):
    for child, (_, texts) in contents.placements(top).items():
        if not is_via(layout, child):
            name = layout.cell(child).name
            counter.update("%s %s" % (name, text) for text in texts)
only_first = sum((first_placed - second_placed).values())
only_second = sum((second_placed - first_placed).values())

# LAYERS
print("%-8s %-22s %-12s %-9s %s" % ("layer", "name", "kind", "cells", "wiring"))
failed = []
differing = 0
for key in sorted(set(first_layers) | set(second_layers)):
    first_layer = first_layers.get(key)
    second_layer = second_layers.get(key)
    digests = {}
    for side, layout, top, contents, layer in (("first", first_layout, first_top, first_contents, first_layer),
                                               ("second", second_layout, second_top, second_contents, second_layer)):
        if layer is None:
            digests[side] = (None, None, [], False)
            continue
        digests[side] = (children_digest(layout, top, contents, layer, False),
                         children_digest(layout, top, contents, layer, True),
                         own_texts(top, layer), not top.shapes(layer).is_empty())
    first_cells, first_vias, first_texts, first_own = digests["first"]
    second_cells, second_vias, second_texts, second_own = digests["second"]
    wired = first_own or second_own or first_vias is not None or second_vias is not None

    if first_cells is None and second_cells is None:
        cells = "-"
    else:
        cells = "same" if first_cells == second_cells else "differs"
    if not wired:
        wires = "-"
    else:
        area = xor_area(first_layer, second_layer) if first_own or second_own else 0
        changes = []
        if area > 0:
            changes.append("%.3f um2" % (area * scale * scale))
        if first_vias != second_vias:
            changes.append("vias")
        if first_texts != second_texts:
            changes.append("texts")
        wires = "differs, " + ", ".join(changes) if changes else "same"

    kind = layer_kind(key, wired)
    if cells == "differs" or wires not in ("same", "-"):
        differing += 1
    # On the first metal only the cells' part counts, since the top's rails and pin wires share it
    if (kind == "cell" and (cells == "differs" or wires not in ("same", "-"))) or \
            (kind == "first metal" and cells == "differs"):
        failed.append("%d/%d %s" % (key[0], key[1], names.get(key, "")))
    print("%-8s %-22s %-12s %-9s %s" % ("%d/%d" % key, names.get(key, "")[:22], kind, cells, wires))

print("gds_layers: %d of %d layers differ; %d cell placements only in %s, %d only in %s"
      % (differing, len(set(first_layers) | set(second_layers)), only_first, args.first, only_second, args.second))
if failed:
    print("gds_layers: FAIL, cell layers differ: %s" % ", ".join(name.strip() for name in failed))
    sys.exit(1)
print("gds_layers: PASS, no cell layer differs")
