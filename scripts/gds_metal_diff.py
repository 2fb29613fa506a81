#!/usr/bin/env python3
# Metal-only change between two GDS files

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_common import CheckError, main, need_file, say

try:
    import klayout.db as pya
except ImportError:
    pya = None

KEY = "gds_metal_diff"

# Layer names that may change: every via from V1 up and every metal from M2 up
UPPER_NAME = re.compile(r"(M([2-9]|1\d)|V([1-9]|1\d))$")


def read_layer_names(path):
    """Name each layer/datatype of the KLayout layer properties and sort the layer numbers into base and upper."""
    try:
        root = ElementTree.parse(need_file(path, "KLayout layer properties")).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"{path} is not readable XML: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = entry.findtext("source") or ""
        match = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if match is None:
            raise CheckError(f"{path}: layer source {source!r} is not layer/datatype")
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        names[(int(match.group(1)), int(match.group(2)))] = label

    # Sort layer numbers by the first word of their names
    upper = {number for (number, _), label in names.items() if UPPER_NAME.match(label.split(" ")[0])}
    base = {number for (number, _), label in names.items() if label and not UPPER_NAME.match(label.split(" ")[0])}
    if not upper:
        raise CheckError(f"{path} names no metal or via layer above M1")
    if upper & base:
        raise CheckError(f"{path} names layers {sorted(upper & base)} both as upper metal and as base")

    # Name an unnamed entry after another datatype of its layer number
    for (number, datatype), label in names.items():
        if not label:
            others = [text for (other, _), text in names.items() if other == number and text]
            names[(number, datatype)] = others[0] if others else "unnamed"
    return names, upper


def read_gds(path, what):
    layout = pya.Layout()
    try:
        layout.read(str(need_file(path, what)))
    except RuntimeError as error:
        raise CheckError(f"{what} {path} cannot be read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{what} {path} has {len(tops)} top cells instead of one")
    say(KEY, f"{what}: {path}: top {tops[0].name}, {layout.cells()} cells, {len(layout.layer_indexes())} layers")
    return layout, tops[0]


def instance_keys(cell):
    """Count the cell's instances by child name, transformation and array."""
    layout = cell.layout()
    names = {}
    keys = Counter()
    for instance in cell.each_inst():
        array = instance.cell_inst
        index = array.cell_index
        if index not in names:
            names[index] = layout.cell(index).name
        trans = array.cplx_trans
        keys[(names[index], trans.angle, trans.is_mirror(), trans.mag, trans.disp.x, trans.disp.y,
              array.a.x, array.a.y, array.b.x, array.b.y, array.na, array.nb)] += 1
    return keys


def own_texts(cell, index):
    if index is None:
        return Counter()
    return Counter((shape.text_string, shape.text_trans.disp.x, shape.text_trans.disp.y)
                   for shape in cell.shapes(index).each(pya.Shapes.STexts))


def placements(key):
    """Each placement of an instance key as a complex transformation."""
    _, angle, mirror, mag, x, y, ax, ay, bx, by, na, nb = key
    trans = pya.ICplxTrans(mag, angle, mirror, x, y)
    if na == 0 and nb == 0:
        return [trans]
    return [pya.ICplxTrans(1, 0, False, i * ax + j * bx, i * ay + j * by) * trans
            for i in range(max(na, 1)) for j in range(max(nb, 1))]


class TreeCompare:
    """Find, in each cell's own coordinates, the windows outside which the two versions of the cell are equal."""

    def __init__(self, layouts, layers):
        self.layouts = layouts
        self.layers = layers
        self.windows = {}
        self.equal = 0

    def cell(self, name):
        if name in self.windows:
            return self.windows[name]
        cells = [layout.cell(name) for layout in self.layouts]
        every_layer = pya.Region()
        by_layer = {}

        # Compare the cell's own shapes and texts layer by layer
        for key, indexes in self.layers.items():
            regions = [pya.Region() if index is None else pya.Region(cell.shapes(index))
                       for cell, index in zip(cells, indexes)]
            change = (regions[0] ^ regions[1]).extents()
            texts = [own_texts(cell, index) for cell, index in zip(cells, indexes)]
            for text, x, y in (texts[0] - texts[1]) + (texts[1] - texts[0]):
                change.insert(pya.Box(x - 1, y - 1, x + 1, y + 1))
            if not change.is_empty():
                by_layer[key] = change
        own_changed = list(by_layer)

        # Open a window over the whole child, on every layer, where a placement is in one version only
        keys = [instance_keys(cell) for cell in cells]
        alone = [keys[0] - keys[1], keys[1] - keys[0]]
        for side in range(2):
            for key in alone[side]:
                box = self.layouts[side].cell(key[0]).bbox()
                for trans in placements(key):
                    every_layer.insert(box.transformed(trans))

        # Carry up the windows of a child placed alike in both versions but changed inside
        changed_children = set()
        for key in keys[0] & keys[1]:
            child_every, child_by_layer = self.cell(key[0])
            if child_every.is_empty() and not child_by_layer:
                continue
            changed_children.add(key[0])
            for trans in placements(key):
                every_layer.insert(child_every.transformed(trans))
                for layer, region in child_by_layer.items():
                    by_layer.setdefault(layer, pya.Region()).insert(region.transformed(trans))

        if every_layer.is_empty() and not by_layer:
            self.equal += 1
        else:
            say(KEY, f"cell {name} differs: placements only in the reference {sum(alone[0].values())}, "
                     f"only in the new {sum(alone[1].values())}, changed children {len(changed_children)}, "
                     f"layers with own changes {len(own_changed)}")
        self.windows[name] = (every_layer, by_layer)
        return self.windows[name]


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def placed_change(layouts, tops, indexes, window):
    """XOR the placed shapes and texts of one layer inside the window and count what differs."""
    # A region drops texts, so labels are compared apart, by string and placed position
    regions = []
    texts = []
    for layout, top, index in zip(layouts, tops, indexes):
        if index is None:
            regions.append(pya.Region())
            texts.append(Counter())
            continue
        regions.append(pya.Region(pya.RecursiveShapeIterator(layout, top, index, window, False)) & window)
        found = pya.Texts(pya.RecursiveShapeIterator(layout, top, index, window, False))
        texts.append(Counter((text.string, text.trans.disp.x, text.trans.disp.y) for text in found.each()))
    changed_texts = sum(((texts[0] - texts[1]) + (texts[1] - texts[0])).values())
    return (regions[0] ^ regions[1]).count() + changed_texts


def check(options):
    started = time.monotonic()
    if pya is None:
        raise CheckError("KLayout's Python module (klayout.db) is not installed")
    flow_home = os.environ.get("FLOW_HOME")
    if options.lyp is None and not flow_home:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 layer properties cannot be found")
    lyp = Path(options.lyp or Path(flow_home) / "platforms/asap7/KLayout/asap7.lyp")
    names, upper = read_layer_names(lyp)
    say(KEY, f"layer properties: {lyp}: {len(names)} layers, may change: {sorted(upper)}")

    # Read both files, which must share their top cell and database unit
    reference, reference_top = read_gds(options.reference, "reference")
    new, new_top = read_gds(options.new, "new")
    if reference_top.name != new_top.name:
        raise CheckError(f"top cells differ: {reference_top.name} in the reference, {new_top.name} in the new GDS")
    if abs(reference.dbu - new.dbu) > 1e-12:
        raise CheckError(f"database units differ: {reference.dbu} and {new.dbu} um")
    layouts = (reference, new)
    tops = (reference_top, new_top)

    # Match layers by layer/datatype and hold every one to the layer properties
    layers = {}
    for side, layout in enumerate(layouts):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
    unknown = sorted(key for key in layers if key not in names)
    for number, datatype in unknown:
        say(KEY, f"{number}/{datatype}: not in the layer properties")

    # Compare the cell trees by name
    tree = TreeCompare(layouts, layers)
    every_layer, by_layer = tree.cell(reference_top.name)
    every_layer.merge()
    say(KEY, f"cell tree: {tree.equal} of {len(tree.windows)} cells compared by name are equal "
             f"({time.monotonic() - started:.0f} s)")

    # Count the placed change of each layer inside its windows
    changed_base = []
    changed_upper = []
    flattened = 0
    largest_window = 0
    for key in sorted(layers):
        window = every_layer + by_layer[key] if key in by_layer else every_layer.dup()
        if window.is_empty():
            continue
        window.merge()
        flattened += 1
        largest_window = max(largest_window, window.area())
        count = placed_change(layouts, tops, layers[key], window)
        if count == 0:
            continue
        if key not in names:
            kind = "unknown layer"
        else:
            kind = "metal" if key[0] in upper else "base"
            (changed_upper if kind == "metal" else changed_base).append(key)
        say(KEY, f"{key[0]}/{key[1]} {names.get(key, 'unnamed')} ({kind}): {plural(count, 'changed shape')}")

    square_um = reference.dbu ** 2
    say(KEY, f"counted: cell trees compared by name, then shapes flattened as placed and XORed only inside "
             f"windows around the differences, in one thread ({plural(flattened, 'layer')}, windows of at most "
             f"{largest_window * square_um:.2f} um2 on a layer, die {reference_top.bbox().area() * square_um:.1f} "
             f"um2); a count is of merged XOR polygons plus changed texts")
    say(KEY, f"changed: {plural(len(changed_base), 'base layer')}, {plural(len(changed_upper), 'metal layer')}; "
             f"{plural(len(unknown), 'unknown layer')} ({time.monotonic() - started:.0f} s)")
    return not changed_base and not unknown


def guarded(options):
    try:
        return check(options)
    except CheckError:
        raise
    except Exception as error:
        raise CheckError(f"{type(error).__name__}: {error}")


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Prove that a new GDS differs from its reference only on the "
                                                 "metal and via layers from V1 up")
    parser.add_argument("reference", help="reference GDS")
    parser.add_argument("new", help="new GDS of the same top cell")
    parser.add_argument("--lyp", help="KLayout layer properties (default: the ASAP7 platform's)")
    main(KEY, lambda: guarded(parser.parse_args()))
