#!/usr/bin/env python3
import argparse
import collections
import sys
import time

import klayout.db as db

# BASE LAYERS
# Layer 67 holds li1 and mcon, so every layer is selected by number and
# datatype. Drawing layers and the pin and label datatypes that the cell and
# SRAM libraries carry must be present. The kit's other pin and label
# datatypes of these layers are compared only when a file has them.
BASE_LAYERS = [
    # name, layer, datatype, required
    ("nwell", 64, 20, True),
    ("nwell.pin", 64, 16, True),
    ("nwell.label", 64, 5, True),
    ("dnwell", 64, 18, True),
    ("diff", 65, 20, True),
    ("diff.pin", 65, 16, False),
    ("diff.label", 65, 6, False),
    ("tap", 65, 44, True),
    ("tap.pin", 65, 48, False),
    ("tap.label", 65, 5, True),
    ("poly", 66, 20, True),
    ("poly.pin", 66, 16, False),
    ("poly.label", 66, 5, True),
    ("licon1", 66, 44, True),
    ("licon1.pin", 66, 58, False),
    ("li1", 67, 20, True),
    ("li1.pin", 67, 16, True),
    ("li1.label", 67, 5, True),
    ("nsdm", 93, 44, True),
    ("psdm", 94, 20, True),
    ("hvtp", 78, 44, True),
    ("npc", 95, 20, True),
]
LISTED = 5          # differing labels printed per layer


def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise SystemExit("FAIL  cannot read %s: %s" % (path, error))
    top = layout.cell(top_name)
    if top is None:
        raise SystemExit("FAIL  %s has no cell %s" % (path, top_name))
    return layout, top


def placements(layout, top):
    """How many times each cell is placed under top, arrays counted in full."""
    count = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if not count[index]:
            continue
        for instance in layout.cell(index).each_inst():
            count[instance.cell_index] += count[index] * instance.size()
    return count


def flat_counts(layout, layer, count):
    """Flat numbers of geometric shapes and of texts on one layer."""
    shapes = texts = 0
    if layer is None:
        return 0, 0
    for index, times in count.items():
        cell_shapes = layout.cell(index).shapes(layer)
        cell_texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
        texts += times * cell_texts
        shapes += times * (cell_shapes.size() - cell_texts)
    return shapes, texts


def flat_texts(top, layer):
    found = collections.Counter()
    if layer is None:
        return found
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def xor_region(layouts, tops, layers, tile_um, threads):
    result = db.Region()
    processor = db.TilingProcessor()
    for name, layout, top, layer in zip("ab", layouts, tops, layers):
        if layer is None:
            processor.input(name, db.Region())
        else:
            processor.input(name, top.begin_shapes_rec(layer))
    processor.output("difference", result)
    processor.dbu = layouts[0].dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.queue("_output(difference, a ^ b)")
    processor.execute("base-layer XOR")
    return result.merged()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="GDS of the layout whose base layers must not change")
    parser.add_argument("changed", help="GDS of the metal-only change")
    parser.add_argument("--top", required=True, help="top cell, flattened in both files")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=400.0, metavar="UM", help="tile edge of the XOR")
    args = parser.parse_args()

    # READ BOTH FILES
    begin = start = time.time()
    reference, reference_top = read_layout(args.reference, args.top)
    changed, changed_top = read_layout(args.changed, args.top)
    if abs(reference.dbu - changed.dbu) > 1e-12:
        raise SystemExit("FAIL  database units differ: %g um in %s, %g um in %s" % (
            reference.dbu, args.reference, changed.dbu, args.changed))
    layouts = (reference, changed)
    tops = (reference_top, changed_top)
    counts = [placements(layout, top) for layout, top in zip(layouts, tops)]
    print("read %s and %s in %.0f s, top cell %s, %d and %d cells" % (
        args.reference, args.changed, time.time() - start, args.top, reference.cells(), changed.cells()))

    # XOR BY LAYER AND DATATYPE
    failures = 0
    compared = 0
    absent = []
    for name, number, datatype, required in BASE_LAYERS:
        start = time.time()
        layers = [layout.find_layer(number, datatype) for layout in layouts]
        numbers = [flat_counts(layout, layer, count) for layout, layer, count in zip(layouts, layers, counts)]
        label = "%-12s %2d/%-2d" % (name, number, datatype)
        if not any(shapes or texts for shapes, texts in numbers):
            if required:
                print("FAIL  %s is absent from both files" % label)
                failures += 1
            else:
                absent.append("%s %d/%d" % (name, number, datatype))
            continue

        compared += 1
        difference = xor_region(layouts, tops, layers, args.tile, args.threads)
        texts = [flat_texts(top, layer) for top, layer in zip(tops, layers)]
        only_reference = texts[0] - texts[1]
        only_changed = texts[1] - texts[0]
        sizes = "shapes %d and %d, labels %d and %d" % (
            numbers[0][0], numbers[1][0], numbers[0][1], numbers[1][1])
        if difference.is_empty() and not only_reference and not only_changed:
            print("PASS  %s  %s, XOR empty (%.0f s)" % (label, sizes, time.time() - start))
            continue

        failures += 1
        line = "FAIL  %s  %s" % (label, sizes)
        if not difference.is_empty():
            bounds = difference.bbox().to_dtype(reference.dbu)
            line += ", XOR %d polygons of %.3f um2 in (%.2f, %.2f) to (%.2f, %.2f)" % (
                difference.count(), difference.area() * reference.dbu ** 2,
                bounds.left, bounds.bottom, bounds.right, bounds.top)
        if only_reference or only_changed:
            line += ", %d labels only in the reference, %d only in the change" % (
                sum(only_reference.values()), sum(only_changed.values()))
        print(line)
        for side, found in (("reference", only_reference), ("change", only_changed)):
            for string, x, y in sorted(found)[:LISTED]:
                print("      label %r at (%.3f, %.3f) only in the %s" % (
                    string, x * reference.dbu, y * reference.dbu, side))

    if absent:
        print("info  in neither file, none expected: %s" % ", ".join(absent))
    selected = {(number, datatype) for _, number, datatype, _ in BASE_LAYERS}
    others = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) not in selected:
                others.add((info.layer, info.datatype))
    print("info  not compared: %s" % " ".join("%d/%d" % pair for pair in sorted(others)))

    print("compared %d layers in %.0f s" % (compared, time.time() - begin))
    print("BASE LAYERS %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
