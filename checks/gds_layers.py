#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files of the block."""

import argparse
import os
import re
import sys

import klayout.db as db

# Masks from Metal1 up. Every other layer of the kit is a base layer.
METAL_LAYERS = {
    "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
    "TopVia1", "TopMetal1", "TopVia2", "TopMetal2", "MIM", "Vmim", "Passiv",
}
EXPECTED_BASE = ["Activ", "GatPoly", "Cont", "NWell", "pSD"]


def kit_names(path):
    """Kit layer name of each layer and datatype, from the layer properties."""
    with open(path) as source:
        text = source.read()
    names = {}
    for properties in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]+)</name>", properties)
        source = re.search(r"<source>(\d+)/(\d+)(?:@\d+)?</source>", properties)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    if not names:
        raise RuntimeError(f"no layer names in {path}")
    return names


def read(path, top_name):
    if not os.path.isfile(path):
        raise RuntimeError(f"{path}: no such file")
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name)
    if top is None:
        raise RuntimeError(f"{path}: no cell {top_name}")
    return layout, top


def used_layers(layout, top):
    used = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox_per_layer(index).empty():
            used.add((info.layer, info.datatype))
    return used


# Texts are compared in the top cell alone, which holds the DEF's pin
# labels. The cells' own labels come with their layout, which the XOR covers.
def top_texts(layout, top, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return set()
    texts = set()
    for shape in top.shapes(index).each(db.Shapes.STexts):
        text = shape.text
        texts.add((text.string, text.x, text.y))
    return texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS as taped out")
    parser.add_argument("new", help="GDS of the change")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--held", default="", help="comma-separated kit layers that must not differ")
    parser.add_argument("--tile", type=float, default=250.0, help="tile side in microns")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layer-properties", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"))
    arguments = parser.parse_args()

    names = kit_names(arguments.layer_properties)
    held = {name for name in arguments.held.split(",") if name}
    unknown = sorted(held - {name.split(".")[0] for name in names.values()})
    if unknown:
        raise RuntimeError(f"held layers not in the kit: {', '.join(unknown)}")

    base_layout, base_top = read(arguments.base, arguments.top)
    new_layout, new_top = read(arguments.new, arguments.top)
    if abs(base_layout.dbu - new_layout.dbu) > 1e-12:
        raise RuntimeError(f"database units differ: {base_layout.dbu} and {new_layout.dbu}")
    dbu = base_layout.dbu

    base_used = used_layers(base_layout, base_top)
    new_used = used_layers(new_layout, new_top)
    layers = sorted(base_used | new_used)
    unnamed = [layer for layer in layers if layer not in names]
    if unnamed:
        raise RuntimeError("layers without a kit name: " + ", ".join(f"{l}/{d}" for l, d in unnamed))
    for expected in EXPECTED_BASE:
        for label, used in (("base", base_used), ("new", new_used)):
            if not any(names[layer].split(".")[0] == expected for layer in used):
                raise RuntimeError(f"{label} GDS has no shapes on {expected}")

    # Shapes only in the base GDS and only in the new one, tile by tile
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.tile_size(arguments.tile, arguments.tile)
    processor.threads = arguments.threads
    removed = []
    added = []
    script = []
    for number, (layer, datatype) in enumerate(layers):
        processor.input(f"a{number}", base_layout, base_top.cell_index(), base_layout.layer(layer, datatype))
        processor.input(f"b{number}", new_layout, new_top.cell_index(), new_layout.layer(layer, datatype))
        removed.append(db.Region())
        added.append(db.Region())
        processor.output(f"r{number}", removed[-1])
        processor.output(f"n{number}", added[-1])
        script.append(f"_output(r{number}, a{number} - b{number}); _output(n{number}, b{number} - a{number});")
    processor.queue("".join(script))
    processor.execute("layer comparison")

    failures = []
    differing = 0
    print(f"{'layer':>7}  {'kit name':<20} {'class':<6} {'removed':>8} {'um2':>12} {'added':>8} {'um2':>12} {'texts':>6}")
    for number, layer in enumerate(layers):
        name = names[layer]
        kind = name.split(".")[0]
        gone = removed[number].merged()
        new = added[number].merged()
        texts = len(top_texts(base_layout, base_top, layer) ^ top_texts(new_layout, new_top, layer))
        if gone.is_empty() and new.is_empty() and not texts:
            continue
        differing += 1
        if kind in held:
            role = "held"
        elif kind in METAL_LAYERS:
            role = "metal"
        else:
            role = "base"
        print(f"{layer[0]:>3}/{layer[1]:<3}  {name:<20} {role:<6} {gone.count():>8} {gone.area() * dbu * dbu:>12.3f}"
              f" {new.count():>8} {new.area() * dbu * dbu:>12.3f} {texts:>6}")
        if role != "metal":
            failures.append(f"{name} ({layer[0]}/{layer[1]}), a {role} layer")
    print(f"layers compared: {len(layers)}, differing: {differing}")
    for failure in failures:
        print(f"FAIL  {failure}, differs")
    if failures:
        sys.exit(1)
    print("ok    no base or held layer differs")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL  {error}")
        sys.exit(1)
