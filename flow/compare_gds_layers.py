#!/usr/bin/env python3
import argparse
import concurrent.futures
import multiprocessing
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TEXT_PROPERTY = 1
LAYOUTS = {}


def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"cannot read the layer names: {error}")
    names = {}
    for entry in root.iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        name = (entry.findtext("name") or "").split(" - ")[0].strip()
        if source and name:
            key = (int(source[1]), int(source[2]))
            layer, _, purpose = name.partition(".")
            names.setdefault(key, (layer, purpose))
    if not names:
        sys.exit(f"{path}: no layer names")
    return names


def display_name(names, key):
    layer, purpose = names.get(key, ("", ""))
    if purpose in ("", "drawing"):
        return layer
    return f"{layer}.{purpose}"


def label(names, key):
    numbers = f"{key[0]}/{key[1]}"
    name = display_name(names, key)
    return f"{name} ({numbers})" if name else numbers


def read_layout(path):
    if not os.path.isfile(path):
        sys.exit(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"{path}: cannot read: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells, expected one")
    return layout


def compare_layer(key):
    shapes = {}
    texts = {}
    try:
        # Polygons stay whole, so that the counts are those of the files.
        store = db.DeepShapeStore()
        store.max_vertex_count = 0
        store.max_area_ratio = 0
        for side, layout in LAYOUTS.items():
            info = db.LayerInfo(*key)
            layer = layout.find_layer(info)
            if layer is None:
                layer = layout.insert_layer(info)
            shapes[side] = db.Region(layout.top_cell().begin_shapes_rec(layer), store)
            texts[side] = db.Texts(layout.top_cell().begin_shapes_rec(layer), store)
        xor_area = (shapes["base"] ^ shapes["eco"]).area()

        # Texts become small squares that carry their string, so that a square only cancels
        # one of the same string at the same spot.
        squares = {side: texts[side].polygons(1, TEXT_PROPERTY) for side in texts}
        base_only = squares["base"].not_(squares["eco"], db.Region.SamePropertiesConstraint).count()
        eco_only = squares["eco"].not_(squares["base"], db.Region.SamePropertiesConstraint).count()
        return {
            "shapes": (shapes["base"].count(), shapes["eco"].count()),
            "texts": (texts["base"].count(), texts["eco"].count()),
            "xor_area": xor_area,
            "text_changes": (base_only, eco_only),
        }
    except RuntimeError as error:
        return {"error": str(error)}


def parse_expected(text, names):
    expected = set()
    for item in filter(None, (part.strip() for part in text.split(","))):
        numbers = re.fullmatch(r"(\d+)/(\d+)", item)
        if numbers:
            expected.add((int(numbers[1]), int(numbers[2])))
            continue
        matches = {key for key, (layer, purpose) in names.items()
                   if item in (layer, display_name(names, key), f"{layer}.{purpose}")}
        if not matches:
            sys.exit(f"--expect-only: {item} is no layer of the layer map")
        expected |= matches
    return expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="GDS of the base revision")
    parser.add_argument("eco", help="GDS of the ECO revision")
    parser.add_argument("--expect-only", metavar="LAYERS",
                        help="comma-separated names or L/D pairs; a bare name covers all its purposes")
    parser.add_argument("--layer-map", help="KLayout layer properties with the names, by default those of the kit")
    parser.add_argument("--jobs", type=int, default=4, help="layers compared at once")
    args = parser.parse_args()

    if args.layer_map is None:
        if "PDK_ROOT" not in os.environ:
            sys.exit("PDK_ROOT is not set, and no --layer-map is given")
        args.layer_map = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.tech/klayout/tech/sky130A.lyp")
    names = read_layer_names(args.layer_map)
    expected = parse_expected(args.expect_only, names) if args.expect_only is not None else None
    LAYOUTS["base"] = read_layout(args.base)
    LAYOUTS["eco"] = read_layout(args.eco)
    base_top = LAYOUTS["base"].top_cell().name
    eco_top = LAYOUTS["eco"].top_cell().name
    if base_top != eco_top:
        sys.exit(f"top cells differ: {base_top} in {args.base}, {eco_top} in {args.eco}")
    if LAYOUTS["base"].dbu != LAYOUTS["eco"].dbu:
        sys.exit(f"database units differ: {LAYOUTS['base'].dbu} and {LAYOUTS['eco'].dbu}")
    keys = sorted({(info.layer, info.datatype) for layout in LAYOUTS.values()
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    print(f"top cell {base_top}, {len(keys)} layers")

    # COMPARISON
    # The workers are forked after the read, so that they share both layouts instead of reading
    # them again.
    context = multiprocessing.get_context("fork")
    try:
        with concurrent.futures.ProcessPoolExecutor(args.jobs, mp_context=context) as pool:
            results = dict(zip(keys, pool.map(compare_layer, keys)))
    except concurrent.futures.process.BrokenProcessPool as error:
        sys.exit(f"a comparison worker stopped: {error}")

    # REPORT
    area_unit = LAYOUTS["base"].dbu ** 2
    differ = []
    failed = []
    for key in keys:
        result = results[key]
        numbers = f"{key[0]}/{key[1]}"
        if "error" in result:
            print(f"{numbers:<7} {display_name(names, key):<20} not compared: {result['error']}")
            failed.append(key)
            continue
        changes = []
        if result["xor_area"]:
            changes.append(f"xor {result['xor_area'] * area_unit:.6f} um2")
        if any(result["text_changes"]):
            changes.append("texts only in base {}, only in eco {}".format(*result["text_changes"]))
        if changes:
            differ.append(key)
        counts = "shapes {:>9} {:>9}  texts {:>8} {:>8}".format(*result["shapes"], *result["texts"])
        verdict = "differs  " + ", ".join(changes) if changes else "same"
        print(f"{numbers:<7} {display_name(names, key):<20} {counts}  {verdict}")
    print("differ: " + (", ".join(label(names, key) for key in differ) or "none"))
    print(f"same: {len(keys) - len(differ) - len(failed)} layers")
    if failed:
        sys.exit("not compared: " + ", ".join(label(names, key) for key in failed))

    if expected is None:
        return 0
    unexpected = [key for key in differ if key not in expected]
    for key in unexpected:
        print(f"FAIL {label(names, key)} differs outside the expected layers")
    if unexpected:
        return 1
    print(f"PASS no layer differs outside {args.expect_only}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
