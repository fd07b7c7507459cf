#!/usr/bin/env python3
"""llc_tag changed masks"""

import argparse
import collections
import math
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

CHECK = "masks"
PLATFORM_MAP = Path("KLayout") / "asap7.lyt"
MAXIMUM_TILES = 40000
BOOLEAN_TILE_UM = 25.0
DIFF_FLAGS = (db.LayoutDiff.Verbose | db.LayoutDiff.FlattenArrayInsts | db.LayoutDiff.BoxesAsPolygons
              | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties)
POLYGONS = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
Side = collections.namedtuple("Side", "path layout top layers texts")
started = time.monotonic()


class CannotRun(Exception):
    pass


def report(message):
    print(f"{CHECK}: {message}", flush=True)


def elapsed():
    return f"{time.monotonic() - started:.1f} s"


def layer_label(key, names):
    return names.get(key, f"{key[0]}/{key[1]}")


def find_layer_map(given):
    if given:
        return Path(given)
    candidates = []
    if os.environ.get("PLATFORM_DIR"):
        candidates.append(Path(os.environ["PLATFORM_DIR"]))
    if os.environ.get("FLOW_HOME"):
        candidates.append(Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7")
    candidates.append(Path("/opt/orfs/flow/platforms/asap7"))
    for platform in candidates:
        if (platform / PLATFORM_MAP).is_file():
            return platform / PLATFORM_MAP
    raise CannotRun(f"no {PLATFORM_MAP} under {', '.join(map(str, candidates))}")


# Take the names from the LEF/DEF layer map of the technology file, which is
# the map that the flow writes the GDS with.
def read_layer_names(path):
    try:
        tree = ElementTree.parse(path)
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f"cannot read the layer map {path}: {error}")
    names = {}
    for element in tree.iter("layer-map"):
        for entry in re.findall(r"'([^']*)'", element.text or ""):
            found = re.fullmatch(r"\s*([A-Za-z0-9_.]+)\s*:\s*(\d+)/(\d+)\s*", entry)
            if not found:
                raise CannotRun(f"{path}: unparsed layer map entry '{entry}'")
            names[(int(found.group(2)), int(found.group(3)))] = found.group(1)
    if not names:
        raise CannotRun(f"{path} maps no layer")
    return names


def read_layout(path, top_name):
    if not Path(path).is_file():
        raise CannotRun(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CannotRun(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise CannotRun(f"{path} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    if top.bbox().empty():
        raise CannotRun(f"{path}: cell {top.name} holds no shape")

    # note the layers used under the top cell, and those with texts
    layers = {}
    texts = set()
    cells = [top] + [layout.cell(index) for index in top.called_cells()]
    for index in layout.layer_indexes():
        if top.bbox(index).empty():
            continue
        info = layout.get_info(index)
        layers[(info.layer, info.datatype)] = index
        for cell in cells:
            if next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is not None:
                texts.add((info.layer, info.datatype))
                break
    report(f"read {path}: top cell {top.name}, {len(layers)} layers, {layout.cells()} cells, {elapsed()}")
    return Side(path, layout, top, layers, texts)


# Compare the two hierarchies by structure and return, for each layer, boxes
# in top cell coordinates that hold every shape of that layer found in one
# file only. Outside these boxes the flattened layer is the same in both.
def difference_boxes(first, second):
    boxes = collections.defaultdict(list)
    instances = []
    changed = {id(first): set(), id(second): set()}
    current = {"cells": (None, None), "layer": None}

    # Keep names only, because the cell objects of an event do not outlive it.
    def begin_cell(cell_a, cell_b):
        current["cells"] = tuple(cell.name if cell is not None else None for cell in (cell_a, cell_b))

    def begin_layer(info, index_a, index_b):
        current["layer"] = (info.layer, info.datatype)

    def owner(side):
        name = current["cells"][0 if side is first else 1]
        if name is None or name == side.top.name:
            return True
        changed[id(side)].add(name)
        return False

    def instance(side):
        def record(array, properties):
            if owner(side):
                instances.append((side, array.dup()))
        return record

    def shape(side):
        def record(item, properties):
            if owner(side):
                boxes[current["layer"]].append(item.bbox())
        return record

    diff = db.LayoutDiff()
    diff.on_begin_cell += begin_cell
    diff.on_begin_layer += begin_layer
    diff.on_instance_in_a_only += instance(first)
    diff.on_instance_in_b_only += instance(second)
    for kind in ("polygon", "path", "box", "edge", "edge_pair", "text"):
        getattr(diff, f"on_{kind}_in_a_only").add(shape(first))
        getattr(diff, f"on_{kind}_in_b_only").add(shape(second))
    diff.on_cell_in_a_only += lambda cell: changed[id(first)].add(cell.name)
    diff.on_cell_in_b_only += lambda cell: changed[id(second)].add(cell.name)
    diff.compare(first.top, second.top, DIFF_FLAGS, 0)
    shapes = sum(len(found) for found in boxes.values())

    # layers drawn in each cell
    drawn = {}

    def cell_layers(side, cell_index):
        if (id(side), cell_index) not in drawn:
            cell = side.layout.cell(cell_index)
            drawn[(id(side), cell_index)] = [(key, index) for key, index in side.layers.items()
                                             if not cell.bbox(index).empty()]
        return drawn[(id(side), cell_index)]

    # instances in one file only, layer by layer
    for side, array in instances:
        for key, index in cell_layers(side, array.cell_index):
            boxes[key].append(array.bbox(side.layout, index))

    # every placement of a cell whose contents differ
    placements = 0
    for side in (first, second):
        if not changed[id(side)]:
            continue
        iterator = db.RecursiveInstanceIterator(side.layout, side.top)
        iterator.targets = [side.layout.cell(name).cell_index() for name in sorted(changed[id(side)])]
        while not iterator.at_end():
            cell = iterator.inst_cell()
            transformation = iterator.trans() * iterator.inst_trans()
            for key, index in cell_layers(side, cell.cell_index()):
                boxes[key].append(cell.bbox(index).transformed(transformation))
            placements += 1
            iterator.next()

    cells = changed[id(first)] | changed[id(second)]
    report(f"structure: {shapes} shapes and {len(instances)} instances of the top cell in one file only, "
           f"{len(cells)} cells differing or in one file only, "
           f"{placements} placements of them, {elapsed()}")
    return boxes


# Cover the boxes with a grid of square tiles and return the touched tiles as
# few rectangles, so that every flattening is a box query. A query by a
# complex region tests each shape under its bounding box, which on a routed
# block is most of the die.
def query_boxes(boxes, frame, size):
    touched = set()
    for box in boxes:
        if box.empty():
            continue

        # one DBU of margin keeps texts, whose boxes are points
        box = box.enlarged(1, 1)
        for column in range((box.left - frame.left) // size, (box.right - frame.left) // size + 1):
            for row in range((box.bottom - frame.bottom) // size, (box.top - frame.bottom) // size + 1):
                touched.add((column, row))
    tiles = db.Region()
    for column, row in touched:
        tiles.insert(db.Box(frame.left + column * size, frame.bottom + row * size,
                            frame.left + (column + 1) * size, frame.bottom + (row + 1) * size))
    tiles.merge()
    rectangles = tiles.decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids)
    return [polygon.bbox() for polygon in rectangles.each()], tiles.area()


# Flatten one layer, polygons and texts, in the given rectangles or whole. A
# shape crossing rectangles is taken more than once, which a boolean does not
# see, and a text only in the rectangle that holds its point, left and bottom
# edges included.
def flat_layer(side, key, rectangles, transformation):
    index = side.layers[key]
    region = db.Region()
    texts = collections.Counter()
    for rectangle in rectangles if rectangles is not None else [None]:
        if rectangle is None:
            shapes = side.top.begin_shapes_rec(index)
        else:
            shapes = db.RecursiveShapeIterator(side.layout, side.top, index, rectangle, True)
        shapes.shape_flags = POLYGONS
        region.insert(shapes, transformation)
        if key not in side.texts:
            continue
        if rectangle is None:
            labels = side.top.begin_shapes_rec(index)
        else:
            labels = db.RecursiveShapeIterator(side.layout, side.top, index, rectangle, False)
        labels.shape_flags = db.Shapes.STexts
        while not labels.at_end():
            text = labels.shape().text.transformed(labels.trans())
            if rectangle is None or (rectangle.left <= text.x < rectangle.right
                                     and rectangle.bottom <= text.y < rectangle.top):
                text = text.transformed(transformation)
                texts[(text.string, text.x, text.y)] += 1
            labels.next()
    return region, texts


# Subtract both ways in tiles on several threads, then merge the pieces that
# the tile borders cut, so that each polygon is counted once.
def differences(region_a, region_b, dbu, threads):
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(BOOLEAN_TILE_UM, BOOLEAN_TILE_UM)
    processor.input("a", region_a)
    processor.input("b", region_b)
    only_a = db.Region()
    only_b = db.Region()
    processor.output("only_a", only_a)
    processor.output("only_b", only_b)
    processor.queue("_output(only_a, a - b); _output(only_b, b - a)")
    processor.execute("masks")
    return only_a.merged().count(), only_b.merged().count()


def compare(first_path, second_path, top_name, names, threads):
    first = read_layout(first_path, top_name)
    second = read_layout(second_path, top_name)
    dbu = first.layout.dbu

    # Layouts of different units are compared whole, with the second scaled
    # to the units of the first.
    identity = db.ICplxTrans()
    scale = identity
    if abs(dbu - second.layout.dbu) > 1e-9 * dbu:
        report(f"units differ ({dbu:g} um and {second.layout.dbu:g} um), comparing whole layers")
        scale = db.ICplxTrans(second.layout.dbu / dbu, 0, False, 0, 0)
        boxes = None
    else:
        boxes = difference_boxes(first, second)
        frame = first.top.bbox() + second.top.bbox()
        size = max(round(1.0 / dbu), int(math.sqrt(frame.area() / MAXIMUM_TILES)) + 1)

    changed = []
    for key in sorted(set(first.layers) | set(second.layers)):
        label = layer_label(key, names)
        title = f"{key[0]}/{key[1]}" + (f" {names[key]}" if key in names else "")
        if key not in first.layers or key not in second.layers:
            side, where = (first, "first") if key in first.layers else (second, "second")
            region, texts = flat_layer(side, key, None, identity)
            report(f"layer {title}: in the {where} file only, {region.count()} polygons and "
                   f"{sum(texts.values())} texts")
            changed.append((key, label))
            continue

        # flatten both around the differences
        rectangles = None
        extent = ""
        if boxes is not None:
            if not boxes.get(key):
                report(f"layer {title}: same")
                continue
            rectangles, area = query_boxes(boxes[key], frame, size)
            extent = f" in {100.0 * area / frame.area():.1f}% of the layout"
        region_a, texts_a = flat_layer(first, key, rectangles, identity)
        region_b, texts_b = flat_layer(second, key, rectangles, scale)

        only_a, only_b = differences(region_a, region_b, dbu, threads)
        texts_only_a = sum((texts_a - texts_b).values())
        texts_only_b = sum((texts_b - texts_a).values())
        if only_a == 0 and only_b == 0 and texts_only_a == 0 and texts_only_b == 0:
            report(f"layer {title}: same{extent}, {elapsed()}")
            continue
        line = f"layer {title}: {only_a} polygons only in the first, {only_b} only in the second"
        if texts_only_a or texts_only_b:
            line += f", {texts_only_a} and {texts_only_b} texts"
        report(f"{line}{extent}, {elapsed()}")
        changed.append((key, label))
    return changed


def expected_layers(text, names):
    if text.strip().lower() == "none":
        return set()
    by_name = {name: key for key, name in names.items()}
    expected = set()
    for word in text.split():
        found = re.fullmatch(r"(\d+)/(\d+)", word)
        if found:
            expected.add((int(found.group(1)), int(found.group(2))))
        elif word in by_name:
            expected.add(by_name[word])
        else:
            raise CannotRun(f"expected layer {word} is neither layer/datatype nor a name in the layer map")
    return expected


def main():
    parser = argparse.ArgumentParser(description="List the layers whose flattened shapes differ between two layouts.")
    parser.add_argument("first", help="layout before the change, in any format that KLayout reads")
    parser.add_argument("second", help="layout after the change")
    parser.add_argument("--expect", help='layers that must be exactly the changed ones, by name or layer/datatype, '
                                         'or "none"')
    parser.add_argument("--top", help="top cell, by default the only top cell of each layout")
    parser.add_argument("--layer-map", help=f"KLayout technology file, by default the platform's {PLATFORM_MAP}")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    try:
        map_path = find_layer_map(arguments.layer_map)
        names = read_layer_names(map_path)
        report(f"layer names from {map_path}, {len(names)} layers")
        expected = None if arguments.expect is None else expected_layers(arguments.expect, names)
        changed = compare(arguments.first, arguments.second, arguments.top, names, arguments.threads)
    except CannotRun as error:
        report(str(error))
        report("FAIL (cannot run)")
        return 2
    except Exception as error:
        report(f"{type(error).__name__}: {error}")
        report("FAIL (cannot run)")
        return 2

    memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
    report(f"compared in {elapsed()}, peak memory {memory:.2f} GB")
    report("changed " + (" ".join(label for key, label in changed) if changed else "none"))
    if expected is None:
        report("PASS")
        return 0
    found = {key for key, label in changed}
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    if missing:
        report("expected but unchanged " + " ".join(layer_label(key, names) for key in missing))
    if extra:
        report("changed but not expected " + " ".join(layer_label(key, names) for key in extra))
    if missing or extra:
        report("FAIL")
        return 1
    report("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
