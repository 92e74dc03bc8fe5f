#!/usr/bin/env python3

import argparse
import sys
import time
from collections import Counter

import klayout.db as db

# Metal1 and every layer above it, all datatypes. A metal-only change may touch these and nothing else.
UPPER_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}
TILE_UM = 125.0
BORDER_UM = 0.01
SHOWN_PLACES = 3


class Failure(Exception):
    pass


class Difference(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.places = []

    def put(self, ix, iy, tile, region, dbu, clip):
        area = region.area()
        if area:
            self.area += area
            if len(self.places) < SHOWN_PLACES:
                self.places.append(region.bbox().to_dtype(dbu))


# LAYOUTS
def load(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{path} has no cell {top_name}")
    return layout, top


# Flat placements of every cell below the top, so that shapes are counted as the XOR sees them.
def placements(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        times = counts.get(index)
        if not times:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + times * instance.cell_inst.size()
    return counts


def census(layout, counts, layer, name):
    shapes = 0
    strings = Counter()
    for index, times in counts.items():
        for shape in layout.cell(index).shapes(layer).each():
            if shape.is_text():
                strings[shape.text_string] += times
            elif shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
                shapes += times
            elif shape.is_path() and shape.path_width > 0:
                shapes += times
            else:
                raise Failure(f"cannot read a shape on {name} in cell {layout.cell(index).name}: {shape}")
    return shapes, strings


def base_layers(layout_a, layout_b):
    infos = {}
    for layout in (layout_a, layout_b):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer < 0 or info.datatype < 0:
                raise Failure(f"cannot read layer {info}: no GDS layer and datatype")
            if info.layer not in UPPER_LAYERS:
                infos[(info.layer, info.datatype)] = db.LayerInfo(info.layer, info.datatype)
    return [infos[key] for key in sorted(infos)]


# XOR
# Shapes are XORed tile by tile over the flattened hierarchy. Each tile's result is clipped to the tile, so
# that a shape across a tile border is counted once, and the tiles read a little beyond their edges, so that a
# text on a border is seen by both.
# Texts carry no area. Each is drawn as a mark of 2 x 2 database units and the marks are XORed per string, so
# that a moved or renamed text shows as a difference.
def xor_layers(top_a, top_b, layers, threads):
    processor = db.TilingProcessor()
    processor.tile_size(TILE_UM, TILE_UM)
    processor.tile_border(BORDER_UM, BORDER_UM)
    processor.threads = threads
    processor.dbu = top_a.layout().dbu
    script = []
    shapes = []
    texts = []
    keep = []  # the text collections must outlive the run
    for number, (layer_a, layer_b, strings) in enumerate(layers):
        receiver = Difference()
        shapes.append(receiver)
        processor.input(f"a{number}", top_a.begin_shapes_rec(layer_a))
        processor.input(f"b{number}", top_b.begin_shapes_rec(layer_b))
        processor.output(f"x{number}", receiver)
        script.append(f"_output(x{number}, _tile & (a{number} ^ b{number}))")
        if not strings:
            texts.append(None)
            continue

        receiver = Difference()
        texts.append(receiver)
        text_a = db.Texts(top_a.begin_shapes_rec(layer_a))
        text_b = db.Texts(top_b.begin_shapes_rec(layer_b))
        keep += [text_a, text_b]
        processor.input(f"ta{number}", text_a)
        processor.input(f"tb{number}", text_b)
        processor.output(f"y{number}", receiver)
        for index, string in enumerate(sorted(strings)):
            processor.var(f"s{number}_{index}", string)
            marks = [f"t{side}{number}.with_text(s{number}_{index}, false).polygons(1)" for side in "ab"]
            script.append(f"_output(y{number}, _tile & ({marks[0]} ^ {marks[1]}))")
    processor.queue(";\n".join(script))
    processor.execute("base-layer XOR")
    return shapes, texts


def compare(path_a, path_b, top_name, threads):
    layout_a, top_a = load(path_a, top_name)
    layout_b, top_b = load(path_b, top_name)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise Failure(f"database units differ: {layout_a.dbu} and {layout_b.dbu} um")
    dbu = layout_a.dbu

    layers = base_layers(layout_a, layout_b)
    if not layers:
        raise Failure("no layer below Metal1 in either file")
    excluded = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype)
                       for layout in (layout_a, layout_b) for index in layout.layer_indexes()} -
                      {(info.layer, info.datatype) for info in layers})

    # A layer missing from one file is compared against an empty one.
    indexes = [(layout_a.layer(info), layout_b.layer(info)) for info in layers]
    counts_a = placements(layout_a, top_a)
    counts_b = placements(layout_b, top_b)
    rows = []
    for info, (layer_a, layer_b) in zip(layers, indexes):
        name = f"{info.layer}/{info.datatype}"
        shapes_a, strings_a = census(layout_a, counts_a, layer_a, name)
        shapes_b, strings_b = census(layout_b, counts_b, layer_b, name)
        rows.append([name, layer_a, layer_b, shapes_a, shapes_b, strings_a, strings_b])

    started = time.monotonic()
    shapes, texts = xor_layers(top_a, top_b, [(row[1], row[2], set(row[5]) | set(row[6])) for row in rows], threads)
    report = []
    for row, shape_difference, text_difference in zip(rows, shapes, texts):
        name, layer_a, layer_b, shapes_a, shapes_b, strings_a, strings_b = row
        report.append((name, "shapes", shapes_a, shapes_b, shape_difference, True))
        if text_difference:
            report.append((name, "texts", sum(strings_a.values()), sum(strings_b.values()), text_difference,
                           strings_a == strings_b))
    return report, excluded, dbu, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description="XORs two GDS files on every layer below Metal1, flattened.")
    parser.add_argument("gds_a", help="reference GDS")
    parser.add_argument("gds_b", help="GDS held to it")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    print(f"BASE LAYERS OF {arguments.gds_b} AGAINST {arguments.gds_a} (top cell {arguments.top})")
    try:
        report, excluded, dbu, seconds = compare(arguments.gds_a, arguments.gds_b, arguments.top, arguments.threads)
    except (Failure, RuntimeError, OSError) as error:
        print(f"FAIL  base-layer XOR could not run: {error}")
        return 1

    print(f"{'layer':<8} {'kind':<7} {'count_a':>10} {'count_b':>10} {'xor_um2':>14}")
    differing = []
    for name, kind, count_a, count_b, difference, same_strings in report:
        area = difference.area * dbu * dbu
        print(f"{name:<8} {kind:<7} {count_a:>10} {count_b:>10} {area:>14.6f}")
        if difference.area or count_a != count_b or not same_strings:
            differing.append(f"{name} {kind}")
            for place in difference.places:
                print(f"         differs within {place}")
            if not same_strings:
                print("         text strings differ")
    print(f"excluded {' '.join(f'{layer}/{datatype}' for layer, datatype in excluded)}")
    print(f"XOR took {seconds:.1f} s")

    if differing:
        print(f"FAIL  base layers differ on {len(differing)} of {len(report)}: {', '.join(differing)}")
        return 1
    layers = len({name for name, *_ in report})
    print(f"PASS  base layers ({layers} layers, {len(report)} shape and text sets) identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
