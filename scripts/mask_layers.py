#!/usr/bin/env python3

import argparse
import collections
import os
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


METALS = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
          "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
KIT_TABLE = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
MAX_THREADS = 4
SHAPE_FLAGS = db.Shapes.SPolygons | db.Shapes.SBoxes | db.Shapes.SPaths


class InputError(Exception):
    pass


# KIT LAYER TABLE

def read_kit_table(path):
    """Names by (layer, datatype), and the layer numbers of the metal stack."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise InputError(f"cannot read the kit's layer table {path}: {error}")

    names = {}
    bases = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        try:
            layer, datatype = (int(part) for part in source.split("@")[0].split("/"))
        except ValueError:
            continue
        names[(layer, datatype)] = name
        bases.setdefault(name.split(".")[0], set()).add(layer)

    metal_numbers = {}
    for metal in METALS:
        numbers = bases.get(metal, set())
        if len(numbers) != 1:
            raise InputError(f"the kit's layer table gives {metal} {len(numbers)} layer numbers, expected one")
        metal_numbers[numbers.pop()] = metal
    return names, metal_numbers


def describe(key, names, metal_numbers):
    """Name, class and whether the kit's table lists it."""
    layer, datatype = key
    if key in names:
        name = names[key]
        known = True
    elif layer in metal_numbers:
        name = f"{metal_numbers[layer]}.{datatype}"
        known = False
    else:
        name = f"{layer}/{datatype}"
        known = False
    kind = "metal" if layer in metal_numbers else "base"
    return name, kind, known


# LAYOUTS

def read_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"cannot read {path}: {error}")

    top = layout.cell(top_name)
    if top is None:
        raise InputError(f"{path} has no cell {top_name}")

    # A cell that is referenced but never defined reads as an empty ghost
    # cell, whose real shapes are then unknown.
    ghosts = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_ghost_cell()]
    if ghosts:
        raise InputError(f"{path} places {len(ghosts)} undefined cells, such as {', '.join(sorted(ghosts)[:3])}")

    others = [cell.name for cell in layout.top_cells() if cell.name != top_name]
    return layout, top, others


def used_layers(layout, top):
    """The (layer, datatype) pairs under the top cell that hold any shape, and those that hold texts."""
    cells = [layout.cell(index) for index in [top.cell_index()] + list(top.called_cells())]
    used = set()
    with_texts = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if any(not cell.shapes(index).is_empty() for cell in cells):
            used.add(key)
        if any(next(cell.shapes(index).each(db.Shapes.STexts), None) is not None for cell in cells):
            with_texts.add(key)
    return used, with_texts


def flat_texts(layout, top, index):
    texts = collections.Counter()
    shapes = db.RecursiveShapeIterator(layout, top, index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


# XOR

def xor_layers(before, after, keys, tile, threads):
    """Merged XOR of every layer over the flattened top cells, by tiles."""
    layout_before, top_before = before
    layout_after, top_after = after

    processor = db.TilingProcessor()
    processor.dbu = layout_before.dbu
    processor.threads = threads
    frame = top_before.dbbox() + top_after.dbbox()
    processor.frame = frame
    processor.tile_size(tile, tile)

    results = {}
    for number, key in enumerate(keys):
        info = db.LayerInfo(*key)
        for side, (layout, top) in (("a", before), ("b", after)):
            shapes = db.RecursiveShapeIterator(layout, top, layout.layer(info))
            shapes.shape_flags = SHAPE_FLAGS
            processor.input(f"{side}{number}", shapes)
        results[key] = db.Region()
        processor.output(f"o{number}", results[key])
        processor.queue(f"_output(o{number}, a{number} ^ b{number})")

    processor.execute("mask_layers")

    for region in results.values():
        region.merge()
    return results, frame


# REPORT

def table(rows):
    header = ("layer", "gds", "class", "shapes", "area um2", "texts", "result", "note")
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    return lines


def finish(lines, verdict, report):
    lines.append(verdict)
    try:
        os.makedirs(os.path.dirname(os.path.abspath(report)), exist_ok=True)
        with open(report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        print("\n".join(lines))
        print(f"mask_layers: FAIL cannot write {report}: {error.strerror}")
        return 1
    print("\n".join(lines))
    return 0 if verdict.startswith("mask_layers: PASS") else 1


def main():
    parser = argparse.ArgumentParser(description="Lists the GDS layers that differ between two releases of a block.")
    parser.add_argument("--before", required=True, help="GDS of the earlier release")
    parser.add_argument("--after", required=True, help="GDS of the later release")
    parser.add_argument("--report", required=True, help="table and verdict written here")
    parser.add_argument("--top", default="ibfb", help="top cell compared in both files")
    parser.add_argument("--layers", help="the kit's layer table (.lyp), by default from PDK_ROOT")
    parser.add_argument("--tile", type=float, default=200.0, help="tile size in um")
    parser.add_argument("--threads", type=int, default=MAX_THREADS, help=f"at most {MAX_THREADS}")
    args = parser.parse_args()

    start = time.time()
    lines = [f"before: {args.before}", f"after: {args.after}", f"top cell: {args.top}"]

    # INPUTS
    try:
        kit_table = args.layers
        if kit_table is None:
            if not os.environ.get("PDK_ROOT"):
                raise InputError("PDK_ROOT is not set and no --layers was given")
            kit_table = os.path.join(os.environ["PDK_ROOT"], KIT_TABLE)
        names, metal_numbers = read_kit_table(kit_table)
        lines.append(f"layer table: {kit_table}")

        before = read_layout(args.before, args.top)
        after = read_layout(args.after, args.top)
        if before[0].dbu != after[0].dbu:
            raise InputError(f"database units differ ({before[0].dbu} and {after[0].dbu} um)")
    except InputError as error:
        return finish(lines, f"mask_layers: FAIL {error}", args.report)

    for path, (_, _, others) in ((args.before, before), (args.after, after)):
        if others:
            lines.append(f"not compared: top cells {', '.join(sorted(others))} of {path}")

    # COMPARISON
    used_before, texts_in_before = used_layers(before[0], before[1])
    used_after, texts_in_after = used_layers(after[0], after[1])
    keys = sorted(used_before | used_after)
    threads = max(1, min(args.threads, MAX_THREADS))
    differences, frame = xor_layers(before[:2], after[:2], keys, args.tile, threads)
    lines.append(f"frame: {frame} um, tiles of {args.tile:g} um, {threads} threads")
    lines.append("")

    rows = []
    changed = []
    failed = []
    for key in keys:
        name, kind, known = describe(key, names, metal_numbers)
        region = differences[key]
        shapes = region.count()
        area = region.area() * before[0].dbu ** 2
        text_changes = 0
        if key in texts_in_before | texts_in_after:
            texts_before = flat_texts(before[0], before[1], before[0].layer(db.LayerInfo(*key)))
            texts_after = flat_texts(after[0], after[1], after[0].layer(db.LayerInfo(*key)))
            text_changes = sum(((texts_before - texts_after) + (texts_after - texts_before)).values())

        notes = []
        if key not in used_before:
            notes.append("only in after")
        if key not in used_after:
            notes.append("only in before")
        if not known:
            notes.append("not in kit table")

        if shapes:
            result = "differs"
        elif text_changes:
            result = "text only"
        else:
            result = "unchanged"
        if result != "unchanged":
            changed.append(name)
            if kind == "base":
                failed.append(name)

        order = (0, METALS.index(metal_numbers[key[0]])) if kind == "metal" else (1, key[0])
        rows.append((order, key[1], (name, f"{key[0]}/{key[1]}", kind, shapes, f"{area:.3f}", text_changes,
                                     result, ", ".join(notes))))

    rows.sort(key=lambda row: row[:2])
    lines.extend(table([row[2] for row in rows]))
    lines.append("")
    lines.append(f"time: {time.time() - start:.1f} s")

    # VERDICT
    # A text-only change on a base layer fails too, because no instance may
    # be added, removed or renamed in a metal-only release.
    listed = " ".join(changed) if changed else "none"
    if failed:
        verdict = (f"mask_layers: FAIL {len(failed)} base layers differ: {' '.join(failed)} "
                   f"({len(changed)} layers differ in all)")
    else:
        verdict = f"mask_layers: PASS {len(changed)} layers differ: {listed}"
    return finish(lines, verdict, args.report)


if __name__ == "__main__":
    sys.exit(main())
