#!/usr/bin/env python3
# Layer-by-layer XOR of two GDS files

import argparse
import collections
import math
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

MAX_THREADS = 4


def say(message):
    print(f"mask_layers: {message}", flush=True)


def fail(message):
    say(f"FAIL {message}")
    sys.exit(1)


try:
    import klayout.db as kdb
except ImportError:
    fail(f"no KLayout module in {sys.executable}, run the script with $PYTHON_EXE")


def read_layer_names(path):
    """Return {(layer, datatype): name} from a KLayout layer properties file."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        source = properties.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if not match:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name") or "").strip()
        names.setdefault((int(match.group(1)), int(match.group(2))), name or "-")
    return names


def find_layer_names(given):
    if given:
        path = Path(given)
    else:
        kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
        found = sorted(kit.rglob("*.lyp")) if kit.is_dir() else []
        if not found:
            say(f"no layer properties file under {kit}, so the layers have no names")
            return {}
        path = found[0]
    try:
        names = read_layer_names(path)
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the layer names in {path}: {error}")
    say(f"{len(names)} layer names from {path}")
    return names


def read_layout(path, top_name):
    path = Path(path)
    if not path.is_file():
        fail(f"no file {path}")
    if not os.access(path, os.R_OK):
        fail(f"cannot read {path}")
    layout = kdb.Layout()
    start = time.time()
    try:
        layout.read(str(path))
    except Exception as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path} has no cell {top_name}")
    say(f"read {path} in {time.time() - start:.0f} s: {layout.cells()} cells, dbu {layout.dbu} um")
    return layout, top


def shape_counts(layout, top, layer):
    """Count the shapes and the texts on a layer as stored in the top cell and the cells below it."""
    shapes = 0
    texts = 0
    for cell_index in [top.cell_index(), *top.called_cells()]:
        cell_shapes = layout.cell(cell_index).shapes(layer)
        shapes += cell_shapes.size()
        if not cell_shapes.is_empty():
            texts += sum(1 for _ in cell_shapes.each(kdb.Shapes.STexts))
    return shapes, texts


def flat_texts(layout, top, layer, dbu):
    """Every text on a layer under the top cell, as (string, x, y) in the common database unit."""
    texts = kdb.Texts(top.begin_shapes_rec(layer), kdb.ICplxTrans(layout.dbu / dbu))
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


class AreaSum(kdb.TileOutputReceiver):
    """Add up the XOR area that each tile delivers, and count the tiles."""

    def __init__(self):
        self.area = 0
        self.tiles = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.area += int(obj)
        self.tiles += 1


def main():
    parser = argparse.ArgumentParser(description="XOR two GDS files layer by layer and report the changed layers")
    parser.add_argument("old", help="GDS file of the release")
    parser.add_argument("new", help="changed GDS file")
    parser.add_argument("--top", required=True, help="top cell in both files")
    parser.add_argument("--out", required=True, help="file for the table")
    parser.add_argument("--threads", type=int, default=MAX_THREADS, help=f"1 to {MAX_THREADS}")
    parser.add_argument("--tile", type=float, default=40.0, help="tile edge in um")
    parser.add_argument("--layer-names", help="KLayout .lyp file with the layer names")
    args = parser.parse_args()
    if not 1 <= args.threads <= MAX_THREADS:
        fail(f"--threads must lie from 1 to {MAX_THREADS}")
    if args.tile <= 0:
        fail("--tile must be positive")
    start = time.time()

    # Read both files
    names = find_layer_names(args.layer_names)
    old_layout, old_top = read_layout(args.old, args.top)
    new_layout, new_top = read_layout(args.new, args.top)

    # Pair the layers of both files
    # A layer that only one file has is compared against an empty layer of the other.
    infos = {}
    for layout in (old_layout, new_layout):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            infos[(info.layer, info.datatype)] = kdb.LayerInfo(info.layer, info.datatype)
    layers = []
    for key in sorted(infos):
        old_index = old_layout.find_layer(infos[key])
        new_index = new_layout.find_layer(infos[key])
        if old_index is None:
            old_index = old_layout.insert_layer(infos[key])
        if new_index is None:
            new_index = new_layout.insert_layer(infos[key])
        layers.append((key, old_index, new_index))
    say(f"{len(layers)} layers in the two files")

    # Lay the tiles over both tops
    dbu = min(old_layout.dbu, new_layout.dbu)
    extent = old_top.dbbox() + new_top.dbbox()
    if extent.empty():
        fail(f"{args.top} is empty in both files")
    columns = max(1, math.ceil(extent.width() / args.tile))
    rows = max(1, math.ceil(extent.height() / args.tile))
    processor = kdb.TilingProcessor()
    processor.dbu = dbu
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    processor.tiles(columns, rows)
    processor.tile_origin(extent.left, extent.bottom)

    # XOR every layer in one pass over the tiles
    # The area of each tile's XOR is taken inside the tile only, because a shape that crosses a
    # tile edge comes in whole in every tile that it touches.
    receivers = []
    for number, (key, old_index, new_index) in enumerate(layers):
        processor.input(f"a{number}", old_layout, old_top.cell_index(), old_index)
        processor.input(f"b{number}", new_layout, new_top.cell_index(), new_index)
        receiver = AreaSum()
        receivers.append(receiver)
        processor.output(f"o{number}", receiver)
        processor.queue(f"_output(o{number}, (a{number} ^ b{number}).area(_tile.bbox), false)")
    say(f"XOR on {columns} x {rows} tiles of {args.tile:g} um with {args.threads} threads")
    xor_start = time.time()
    try:
        processor.execute("mask layer XOR")
    except Exception as error:
        fail(f"the XOR stopped: {str(error).splitlines()[0]}")
    say(f"XOR done in {time.time() - xor_start:.0f} s")

    # Compare the texts of the layers that hold any, and settle each layer
    text_start = time.time()
    rows_out = []
    uncompared = []
    for (key, old_index, new_index), receiver in zip(layers, receivers):
        old_shapes, old_stored_texts = shape_counts(old_layout, old_top, old_index)
        new_shapes, new_stored_texts = shape_counts(new_layout, new_top, new_index)
        texts = "-"
        if old_stored_texts or new_stored_texts:
            old_texts = flat_texts(old_layout, old_top, old_index, dbu)
            new_texts = flat_texts(new_layout, new_top, new_index, dbu)
            texts = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
            del old_texts, new_texts
        area = receiver.area * dbu * dbu
        if receiver.tiles != columns * rows:
            result = "not compared"
            uncompared.append(f"{key[0]}/{key[1]}")
        elif receiver.area > 0 or (texts != "-" and texts > 0):
            result = "changed"
        else:
            result = "same"
        rows_out.append((f"{key[0]}/{key[1]}", names.get(key, "-"), old_shapes, new_shapes, area, texts, result))
    say(f"texts compared in {time.time() - text_start:.0f} s")

    # Write the table
    header = f"{'layer':<8} {'name':<16} {'shapes old':>11} {'shapes new':>11} {'XOR um2':>12} {'text diffs':>10}  result"
    lines = [f"old: {args.old}", f"new: {args.new}", f"top: {args.top}",
             "Shapes are counted as stored, once per cell, and text differences over the flattened layer.", "", header]
    for layer, name, old_shapes, new_shapes, area, texts, result in rows_out:
        lines.append(f"{layer:<8} {name:<16} {old_shapes:>11} {new_shapes:>11} {area:>12.4f} {texts!s:>10}  {result}")
    changed = [f"{row[0]} {row[1]}" for row in rows_out if row[6] == "changed"]
    lines += ["", f"{len(rows_out)} layers, {len(changed)} changed" + (f": {', '.join(changed)}" if changed else "")]
    print("\n".join(lines), flush=True)
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    say(f"wrote {out}")
    say(f"finished in {time.time() - start:.0f} s")
    if uncompared:
        fail(f"{len(uncompared)} layers were not compared on every tile: {', '.join(uncompared)}")


if __name__ == "__main__":
    main()
