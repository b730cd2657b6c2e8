#!/usr/bin/env python3
# =============================================================================
# gds_layer_diff.py    Layer-by-layer XOR of two GDS files of one design
# =============================================================================
#
# Run with $PYTHON_EXE (the klayout module).

import argparse
import collections
import glob
import json
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# Metal layers are the routing and via layers from M1 up. V0 is the contact
# from the local interconnect (LISD, LIG) to M1: no via or via rule of the
# technology LEF uses it, so it is drawn only inside the standard cells and
# counts as a base layer, with the middle-of-line layers below it.
METAL_NAME = re.compile(r"^(M[1-9]|V[1-9]|pad)$", re.IGNORECASE)
PURPOSES = ("drawing", "pin", "label", "net", "blockage")
STANDARD_CELLS = "*_ASAP7_*"


def fail(message):
    print("FAIL " + message)
    sys.exit(1)


# =============================================================================
# Layer names of the platform
# =============================================================================

def split_name(text):
    words = text.split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return " ".join(words[:-1]), words[-1].lower()
    return text, ""


def platform_layers(platform):
    technologies = sorted(glob.glob(os.path.join(platform, "KLayout", "*.lyt")))
    if len(technologies) != 1:
        fail("expected one KLayout technology file in %s/KLayout, found %d" % (platform, len(technologies)))
    technology = ElementTree.parse(technologies[0]).getroot()
    properties = os.path.join(os.path.dirname(technologies[0]), technology.findtext("layer-properties_file", ""))
    if not os.path.isfile(properties):
        fail("no layer properties file %s" % properties)
    names = {}

    # Layer properties first, then the technology's LEF/DEF map, then the DRC deck
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", entry.findtext("source", ""))
        label = re.match(r"\s*\d+\s*/\s*\d+\s+(.+)", entry.findtext("name") or "")
        if source and label:
            names.setdefault((int(source.group(1)), int(source.group(2))), split_name(label.group(1).strip()))
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology.findtext(".//lefdef/layer-map", "")):
        base, _, purpose = name.partition(".")
        names.setdefault((int(layer), int(datatype)), (base, purpose.lower()))
    for deck in sorted(glob.glob(os.path.join(platform, "drc", "*.lydrc"))):
        for name, layer, datatype in re.findall(r"^(\w+) = input\((\d+), (\d+)\)", open(deck).read(), re.MULTILINE):
            names.setdefault((int(layer), int(datatype)), (name, ""))
    if not any(METAL_NAME.match(name) for name, _ in names.values()):
        fail("no metal layer named in %s" % properties)
    return names, properties


def layer_class(name):
    return "metal" if name and METAL_NAME.match(name) else "base"


# =============================================================================
# Layouts
# =============================================================================

def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail("no file %s" % path)
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("cannot read %s: %s" % (path, str(error).splitlines()[0]))
    top = layout.cell(top_name)
    if top is None:
        fail("no cell %s in %s" % (top_name, path))
    return layout, top


def present_layers(layout, top):
    present = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox_per_layer(index).empty():
            present[(info.layer, info.datatype)] = index
    return present


# =============================================================================
# Where the two hierarchies differ
# =============================================================================

# LayoutDiff compares the cells of the same name shape by shape and
# instance by instance, without flattening. The flat XOR can be non-empty
# only inside the boxes of what it reports, carried to the top through
# every placement of the cell, so the boolean runs on that area alone.
def difference_mask(layout_a, top_a, layout_b, top_b):
    local = collections.defaultdict(lambda: collections.defaultdict(list))
    texts = collections.defaultdict(lambda: collections.defaultdict(list))
    state = {}

    def begin_cell(cell_a, cell_b):
        state["cell"] = (cell_a or cell_b).name

    def begin_layer(info, index_a, index_b):
        state["layer"] = (info.layer, info.datatype)

    def shape(item, properties):
        local[state["cell"]][state["layer"]].append(item.bbox())

    def text(item, properties):
        texts[state["cell"]][state["layer"]].append(item.bbox().enlarged(1, 1))

    def instance(layout):
        def record(array, properties):
            local[state["cell"]]["every"].append(array.bbox(layout))
        return record

    diff = kdb.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "box", "path", "edge", "edge_pair"):
        setattr(diff, "on_%s_in_a_only" % kind, shape)
        setattr(diff, "on_%s_in_b_only" % kind, shape)
    diff.on_text_in_a_only = text
    diff.on_text_in_b_only = text
    diff.on_instance_in_a_only = instance(layout_a)
    diff.on_instance_in_b_only = instance(layout_b)
    flags = (kdb.LayoutDiff.Verbose | kdb.LayoutDiff.NoLayerNames | kdb.LayoutDiff.NoProperties
             | kdb.LayoutDiff.DontSummarizeMissingLayers)
    diff.compare(top_a, top_b, flags, 0)

    # Each differing cell as it is placed in the top of either layout
    shape_mask = collections.defaultdict(kdb.Region)
    text_mask = collections.defaultdict(kdb.Region)
    for name in sorted(set(local) | set(texts)):
        placements = []
        for layout, top in ((layout_a, top_a), (layout_b, top_b)):
            cell = layout.cell(name)
            if cell is None:
                continue
            if cell.cell_index() == top.cell_index():
                placements.append(kdb.ICplxTrans())
                continue
            walk = kdb.RecursiveInstanceIterator(layout, top)
            walk.targets = [cell.cell_index()]
            while not walk.at_end():
                placements.append(walk.trans() * walk.inst_trans())
                walk.next()
        for target, source in ((shape_mask, local[name]), (text_mask, texts[name])):
            for layer, boxes in source.items():
                for transformation in placements:
                    target[layer].insert([box.transformed(transformation) for box in boxes])
    every = shape_mask.pop("every", kdb.Region())
    return shape_mask, text_mask, every, sorted(set(local) | set(texts))


# =============================================================================
# Flat XOR by tiles
# =============================================================================

def walk_shapes(layout, top, index, mask, cells_only):
    if mask is None:
        walk = top.begin_shapes_rec(index)
    else:
        walk = kdb.RecursiveShapeIterator(layout, top, index, mask, False)
    if cells_only:
        walk.unselect_all_cells()
        walk.select_cells(STANDARD_CELLS)
    return walk


def shape_input(layout, top, index, mask, cells_only):
    if index is None:
        return kdb.Region()
    return walk_shapes(layout, top, index, mask, cells_only)


def xor_layers(layout_a, top_a, layout_b, top_b, jobs, tile_um, threads):
    processor = kdb.TilingProcessor()
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.dbu = layout_a.dbu
    results = {}
    script = []
    for number, (key, index_a, index_b, mask, cells_only) in enumerate(jobs):
        if mask is not None and mask.is_empty():
            results[key] = kdb.Region()
            continue
        processor.input("a%d" % number, shape_input(layout_a, top_a, index_a, mask, cells_only))
        processor.input("b%d" % number, shape_input(layout_b, top_b, index_b, mask, cells_only))
        results[key] = kdb.Region()
        processor.output("x%d" % number, results[key])
        if mask is None:
            script.append("_output(x%d, a%d ^ b%d)" % (number, number, number))
        else:
            processor.input("m%d" % number, mask)
            script.append("_output(x%d, (a%d & m%d) ^ (b%d & m%d))" % ((number,) * 5))
    if script:
        processor.queue(";\n".join(script))
        processor.execute("layer XOR")
    return {key: region.merged() for key, region in results.items()}


def flat_texts(layout, top, index, mask, cells_only):
    if index is None:
        return collections.Counter()
    walk = walk_shapes(layout, top, index, mask, cells_only)
    walk.shape_flags = kdb.Shapes.STexts
    found = collections.Counter()
    while not walk.at_end():
        item = walk.shape().text.transformed(walk.trans())
        found[(item.string, item.x, item.y)] += 1
        walk.next()
    return found


# =============================================================================
# Report
# =============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="GDS of the release")
    parser.add_argument("changed", help="GDS to compare with it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", default=os.environ.get(
        "PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")))
    parser.add_argument("--base-identical", action="store_true",
                        help="fail if a base layer differs or a layer is in one file only")
    parser.add_argument("--json")
    parser.add_argument("--tile-um", type=float, default=50.0)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--flat", action="store_true",
                        help="XOR the whole die, without the hierarchical comparison first")
    args = parser.parse_args()
    start = time.time()
    if args.json and os.path.exists(args.json):
        os.remove(args.json)

    names, properties = platform_layers(args.platform)
    layout_a, top_a = read_layout(args.reference, args.top)
    layout_b, top_b = read_layout(args.changed, args.top)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        fail("database units differ: %g and %g um" % (layout_a.dbu, layout_b.dbu))
    dbu = layout_a.dbu
    read_seconds = time.time() - start

    layers_a = present_layers(layout_a, top_a)
    layers_b = present_layers(layout_b, top_b)
    keys = sorted(set(layers_a) | set(layers_b))
    for path, layers in ((args.reference, layers_a), (args.changed, layers_b)):
        if not layers:
            fail("no shapes under %s in %s" % (args.top, path))
    if args.base_identical and all(layer_class(names.get(key, ("", ""))[0]) == "metal" for key in keys):
        fail("no base layer in either file, so there is nothing to hold identical")

    if args.flat:
        shape_mask, text_mask, every, differing_cells = {}, {}, None, None
    else:
        shape_mask, text_mask, every, differing_cells = difference_mask(layout_a, top_a, layout_b, top_b)
    compare_seconds = time.time() - start - read_seconds

    # A layer in one file only is taken whole
    def mask_of(key, masks):
        if args.flat or key not in layers_a or key not in layers_b:
            return None
        return (masks.get(key, kdb.Region()) + every).merged()

    # M1 once more with the standard cells' own shapes alone
    rows_wanted = sorted([(key, False) for key in keys]
                         + [(key, True) for key in keys if names.get(key) == ("M1", "drawing")])

    jobs = [(row_key, layers_a.get(row_key[0]), layers_b.get(row_key[0]), mask_of(row_key[0], shape_mask),
             row_key[1]) for row_key in rows_wanted]
    xor = xor_layers(layout_a, top_a, layout_b, top_b, jobs, args.tile_um, args.threads)
    text_counts = {}
    for key, cells_only in rows_wanted:
        mask = mask_of(key, text_mask)
        if mask is not None and mask.is_empty():
            text_counts[(key, cells_only)] = 0
            continue
        found_a = flat_texts(layout_a, top_a, layers_a.get(key), mask, cells_only)
        found_b = flat_texts(layout_b, top_b, layers_b.get(key), mask, cells_only)
        text_counts[(key, cells_only)] = sum(((found_a - found_b) + (found_b - found_a)).values())
    xor_seconds = time.time() - start - read_seconds - compare_seconds

    rows = []
    for key, cells_only in rows_wanted:
        name, purpose = names.get(key, ("", ""))
        region = xor[(key, cells_only)]
        box = region.bbox().to_dtype(dbu) if not region.is_empty() else None
        rows.append({
            "layer": key[0], "datatype": key[1], "name": name, "purpose": purpose,
            "shapes": "standard cells" if cells_only else "all",
            "class": layer_class(name),
            "in_reference": key in layers_a, "in_changed": key in layers_b,
            "xor_area_um2": region.area() * dbu * dbu, "xor_polygons": region.count(),
            "text_differences": text_counts[(key, cells_only)],
            "xor_extent_um": [box.left, box.bottom, box.right, box.top] if box else None,
        })
    for row in rows:
        row["differs"] = bool(row["xor_polygons"] or row["text_differences"]
                              or not (row["in_reference"] and row["in_changed"]))

    def name_of(row):
        text = " ".join(part for part in (row["name"], row["purpose"]) if part) or "unnamed"
        return text + (" (cells)" if row["shapes"] != "all" else "")

    def label(row):
        return "%s %d/%d" % (name_of(row), row["layer"], row["datatype"])

    # Table
    print("GDS layer XOR of %s" % args.top)
    print("  reference  %s" % os.path.abspath(args.reference))
    print("  changed    %s" % os.path.abspath(args.changed))
    print("  layer names from %s" % properties)
    print("")
    print("%-9s %-22s %-6s %-10s %14s %9s %6s  %s" % (
        "layer", "name", "class", "in", "xor_um2", "polygons", "texts", "xor extent (um)"))
    for row in rows:
        present = "both" if row["in_reference"] and row["in_changed"] else (
            "reference" if row["in_reference"] else "changed")
        extent = "(%.3f, %.3f) to (%.3f, %.3f)" % tuple(row["xor_extent_um"]) if row["xor_extent_um"] else ""
        print("%-9s %-22s %-6s %-10s %14.6f %9d %6d  %s" % (
            "%d/%d" % (row["layer"], row["datatype"]), name_of(row), row["class"], present,
            row["xor_area_um2"], row["xor_polygons"], row["text_differences"], extent))
    print("")
    print("M1 holds the standard cells' own pins and wiring besides the routing and the rails; "
          "M1 (cells) is that part alone.")
    if differing_cells is not None:
        print("cells that differ by name, shape or instance: %d%s" % (
            len(differing_cells), (" (%s)" % ", ".join(differing_cells[:10])) if differing_cells else ""))
    seconds = time.time() - start
    peak_mb = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024.0
    print("time %.1f s (read %.1f, hierarchy %.1f, XOR %.1f), %d threads, peak memory %.0f MB" % (
        seconds, read_seconds, compare_seconds, xor_seconds, args.threads, peak_mb))

    # Verdict
    base = [row for row in rows if row["class"] == "base"]
    one_file = [row for row in rows if not (row["in_reference"] and row["in_changed"])]
    base_differ = [row for row in base if row["differs"] and row not in one_file]
    metal_differ = [row for row in rows if row["class"] == "metal" and row["differs"]]
    failures = []
    if args.base_identical:
        for row in one_file:
            failures.append("layer %s only in the %s" % (label(row), "reference" if row["in_reference"] else "changed"))
        if base_differ:
            failures.append("base layers differ: " + ", ".join(
                "%s (%.6f um2, %d polygons, %d texts)" % (label(row), row["xor_area_um2"], row["xor_polygons"],
                                                          row["text_differences"]) for row in base_differ))
        verdict = "FAIL" if failures else "PASS"
        summary = "base layers identical (%d), metal layers that differ: %s" % (
            len(base), ", ".join(label(row) for row in metal_differ) or "none")
    else:
        whole = [row for row in rows if row["shapes"] == "all"]
        differ = [row for row in whole if row["differs"]]
        verdict = "DIFFER" if differ else "IDENTICAL"
        summary = "%d of %d layers differ: %s" % (len(differ), len(whole), ", ".join(label(row) for row in differ) or "none")

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"top": args.top, "reference": os.path.abspath(args.reference),
                       "changed": os.path.abspath(args.changed), "layer_properties": properties,
                       "method": "flat" if args.flat else "hierarchy then XOR", "tile_um": args.tile_um,
                       "threads": args.threads, "seconds": round(seconds, 1), "peak_memory_mb": round(peak_mb),
                       "differing_cells": differing_cells, "layers": rows, "verdict": verdict,
                       "failures": failures}, handle, indent=1)
            handle.write("\n")
    if failures:
        for failure in failures:
            print("FAIL " + failure)
        sys.exit(1)
    print("%s %s" % (verdict, summary))


if __name__ == "__main__":
    main()
