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


def find_via_cells(layout, names):
    """Name the leaf cells whose shapes lie on the drawing layers of one cut from V1 up and its two metals only."""
    found = set()
    for cell in layout.each_cell():
        if cell.child_cells() > 0:
            continue
        labels = set()
        for index in layout.layer_indexes():
            if not cell.shapes(index).is_empty():
                info = layout.get_info(index)
                labels.add(names.get((info.layer, info.datatype)))
        cuts = [label for label in labels if label and re.fullmatch(r"V[1-9]\d* drawing", label)]
        if len(cuts) != 1:
            continue
        level = int(cuts[0].split(" ")[0][1:])
        if labels <= {cuts[0], f"M{level} drawing", f"M{level + 1} drawing"}:
            found.add(cell.name)
    return found


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


SOURCES = ("via cells", "other cells and macros", "top cell")


def source_iterators(layout, top, index, window, vias):
    """Split the placed shapes of one layer by what the top holds them in: a via cell, another cell, or itself."""
    def iterator(min_depth, max_depth, selected, unselected):
        shapes = pya.RecursiveShapeIterator(layout, top, index, window, False)
        shapes.min_depth = min_depth
        if max_depth is not None:
            shapes.max_depth = max_depth
        if selected is not None:
            shapes.unselect_all_cells()
            shapes.select_cells(selected)
        if unselected is not None:
            shapes.unselect_cells(unselected)
        return shapes

    # Count a via inside a placed cell, such as a bank's own routing, with that cell
    return ([lambda: iterator(1, 1, vias, None)],
            [lambda: iterator(1, None, None, vias), lambda: iterator(2, None, vias, None)],
            [lambda: iterator(0, 0, None, None)])


def placed_layer(iterators, window):
    region = pya.Region()
    texts = Counter()
    for make in iterators:
        region += pya.Region(make())
        texts.update((text.string, text.trans.disp.x, text.trans.disp.y) for text in pya.Texts(make()).each())
    return region & window, texts


def both_ways(counter):
    return (counter[0] - counter[1]) + (counter[1] - counter[0])


def placed_change(layouts, tops, indexes, window, vias, attribute):
    """XOR the placed shapes and texts of one layer inside the window and count what differs."""
    # A region drops texts, so labels are compared apart, by string and placed position
    groups = []
    for layout, top, index, cells in zip(layouts, tops, indexes, vias):
        if index is None:
            groups.append([[], [], []] if attribute else [[]])
        elif attribute:
            groups.append(source_iterators(layout, top, index, window, cells))
        else:
            groups.append([[lambda layout=layout, top=top, index=index:
                            pya.RecursiveShapeIterator(layout, top, index, window, False)]])
    placed = [[placed_layer(iterators, window) for iterators in side] for side in groups]
    regions = []
    texts = []
    for side in placed:
        region = pya.Region()
        for part, _ in side:
            region += part
        regions.append(region)
        texts.append(sum((part_texts for _, part_texts in side), Counter()))
    change = regions[0] ^ regions[1]
    changed_texts = both_ways(texts)
    count = change.count() + sum(changed_texts.values())
    if not attribute:
        return count, None

    # Put each changed shape down to the sources whose own XOR it overlaps
    source_changes = [placed[0][source][0] ^ placed[1][source][0] for source in range(len(SOURCES))]
    source_texts = [both_ways([placed[0][source][1], placed[1][source][1]]) for source in range(len(SOURCES))]
    tally = Counter()
    for source, others in ((0, (1, 2)), (1, (0, 2)), (2, (0, 1))):
        alone = change.overlapping(source_changes[source])
        for other in others:
            alone = alone.not_overlapping(source_changes[other])
        tally[source] = alone.count()
    unplaced = change
    for source_change in source_changes:
        unplaced = unplaced.not_overlapping(source_change)
    tally["none"] = unplaced.count()
    for text, times in changed_texts.items():
        holders = [source for source in range(len(SOURCES)) if source_texts[source][text]]
        tally[holders[0] if len(holders) == 1 else ("none" if not holders else "several")] += times
    tally["several"] = count - sum(tally[source] for source in range(len(SOURCES))) - tally["none"]
    return count, tally


def describe(tally):
    parts = [f"{SOURCES[source]} {tally[source]}" for source in range(len(SOURCES))]
    if tally["several"]:
        parts.append(f"more than one source {tally['several']}")
    if tally["none"]:
        parts.append(f"no source found {tally['none']}")
    return ", ".join(parts)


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

    # Tell via cells by their content, and only where both files agree
    via_names = find_via_cells(reference, names) & find_via_cells(new, names)
    vias = [[layout.cell(name).cell_index() for name in sorted(via_names) if layout.has_cell(name)]
            for layout in layouts]
    examples = ", ".join(sorted(via_names)[:2])
    say(KEY, f"via cells: {len(via_names)} of {reference.cells()} cells hold shapes only on the drawing layers of "
             f"one cut from V1 up and the two metals it joins{f' (for example {examples})' if examples else ''}")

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
    base_tallies = {}
    flattened = 0
    largest_window = 0
    for key in sorted(layers):
        window = every_layer + by_layer[key] if key in by_layer else every_layer.dup()
        if window.is_empty():
            continue
        window.merge()
        flattened += 1
        largest_window = max(largest_window, window.area())
        if key not in names:
            kind = "unknown layer"
        else:
            kind = "metal" if key[0] in upper else "base"
        count, tally = placed_change(layouts, tops, layers[key], window, vias, kind == "base")
        if count == 0:
            continue
        if kind != "unknown layer":
            (changed_upper if kind == "metal" else changed_base).append(key)
        line = f"{key[0]}/{key[1]} {names.get(key, 'unnamed')} ({kind}): {plural(count, 'changed shape')}"
        if tally is not None:
            base_tallies[key] = (count, tally)
            line += f" ({describe(tally)})"
        say(KEY, line)

    square_um = reference.dbu ** 2
    say(KEY, f"counted: cell trees compared by name, then shapes flattened as placed and XORed only inside "
             f"windows around the differences, in one thread ({plural(flattened, 'layer')}, windows of at most "
             f"{largest_window * square_um:.2f} um2 on a layer, die {reference_top.bbox().area() * square_um:.1f} "
             f"um2); a count is of merged XOR polygons plus changed texts")
    say(KEY, "sources of base-layer shapes: each changed shape goes to the via cells placed in the top, the other "
             "cells and macros placed in the top with everything inside them, or the top cell's own shapes, by "
             "which of these three XORed apart it overlaps")
    say(KEY, f"changed: {plural(len(changed_base), 'base layer')}, {plural(len(changed_upper), 'metal layer')}; "
             f"{plural(len(unknown), 'unknown layer')} ({time.monotonic() - started:.0f} s)")

    # Sum up whether a base layer changed anywhere but in a via cell
    outside = {key: count - tally[0] for key, (count, tally) in base_tallies.items() if count > tally[0]}
    if not changed_base:
        say(KEY, "base layers changed: none")
    elif not outside:
        say(KEY, "base layers changed only inside via cells: " + ", ".join(
            f"{names[key]} ({plural(count, 'shape')})" for key, (count, _) in sorted(base_tallies.items())))
    else:
        say(KEY, "base layers changed by other cells, macros or the top cell's own shapes: " + ", ".join(
            f"{names[key]} ({others} of {plural(base_tallies[key][0], 'shape')})"
            for key, others in sorted(outside.items())))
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
