#!/usr/bin/env python3
"""Layer comparison of a GDS with its base."""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree

import klayout.db as db

TOOL = "compare_gds_layers"
KIT_TECH = "sky130A/libs.tech/klayout/tech"
ECO_LAYERS = {"mcon", "met1", "via", "met2", "via2", "met3", "via3", "met4"}
ECO_PURPOSES = {"drawing", "pin", "label"}
INTERCONNECT_LAYERS = ECO_LAYERS | {"li1", "via4", "met5"}
PURPOSE_ORDER = ("drawing", "pin", "label", "obstruction")
LISTED_INSTANCES = 20


class Failure(Exception):
    pass


def progress(text):
    print(f"{TOOL}: {text}", flush=True)


def read_layer_map(path):
    """Layer name and purpose of each GDS layer/datatype in a LEF/DEF layer map."""
    found = collections.defaultdict(set)
    try:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                    raise Failure(f"{path}:{number}: cannot read: {line.strip()}")

                # DIEAREA is the DEF outline, not a layer of the kit
                if words[0] == "DIEAREA":
                    continue

                kinds = words[1].split(",")
                if words[0] == "NAME":
                    name = kinds[0].split("/")[0]
                    purpose = "label"
                elif {"NET", "SPNET", "VIA"} & set(kinds):
                    name, purpose = words[0], "drawing"
                elif {"PIN", "LEFPIN"} & set(kinds):
                    name, purpose = words[0], "pin"
                elif "LEFOBS" in kinds:
                    name, purpose = words[0], "obstruction"
                else:
                    raise Failure(f"{path}:{number}: unknown purpose {words[1]}")
                found[(int(words[2]), int(words[3]))].add((name, purpose))
    except OSError as error:
        raise Failure(f"cannot read the layer map: {error}")

    # Take the main purpose where one layer/datatype serves several
    names = {}
    for key, entries in found.items():
        layer_names = {name for name, _ in entries}
        if len(layer_names) != 1:
            raise Failure(f"{path} gives {key[0]}/{key[1]} two names: {', '.join(sorted(layer_names))}")
        purposes = {purpose for _, purpose in entries}
        purpose = next(item for item in PURPOSE_ORDER if item in purposes)
        names[key] = (layer_names.pop(), purpose)
    return names


def read_layer_properties(path):
    """Layer name and purpose of each GDS layer/datatype in a KLayout layer properties file."""
    names = {}
    try:
        root = xml.etree.ElementTree.parse(path).getroot()
    except (OSError, xml.etree.ElementTree.ParseError) as error:
        raise Failure(f"cannot read the layer properties: {error}")
    for entry in root.iter("properties"):
        source = entry.findtext("source") or ""
        title = entry.findtext("name") or ""
        match = re.fullmatch(r"(\d+)/(\d+)@1", source.strip())
        if not match:
            continue
        label = re.sub(r"\s+-\s+\d+/\d+$", "", title.strip())
        name, _, purpose = label.partition(".")
        if name:
            names[(int(match.group(1)), int(match.group(2)))] = (name, purpose)
    if not names:
        raise Failure(f"{path} names no layer")
    return names


def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise Failure(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Failure(f"cannot read {path}: {str(error).splitlines()[0]}")
    top = layout.cell(top_name)
    if top is None:
        raise Failure(f"{path} has no cell {top_name}")
    if top.bbox().empty():
        raise Failure(f"{path}: the top cell {top_name} is empty")
    return layout, top


def used_layers(layout, top):
    used = {}
    for index in layout.layer_indexes():
        if not top.bbox(index).empty():
            info = layout.get_info(index)
            used[(info.layer, info.datatype)] = index
    return used


def text_layers(layout):
    """Layer indexes on which some cell holds a label."""
    found = set()
    for index in layout.layer_indexes():
        for cell in layout.each_cell():
            if any(True for _ in cell.shapes(index).each(db.Shapes.STexts)):
                found.add(index)
                break
    return found


def placed_cells(layout, used, names):
    """Cells that hold a layer other than the interconnect's: every standard cell and macro."""
    base_layers = [index for key, index in used.items() if names[key][0] not in INTERCONNECT_LAYERS]
    placed = set()
    for cell in layout.each_cell():
        if any(not cell.bbox(index).empty() for index in base_layers):
            placed.add(cell.name)
    return placed


def instance_keys(top, placed):
    keys = collections.Counter()
    vias = 0
    for instance in top.each_inst():
        name = instance.cell.name
        if name not in placed:
            vias += 1
            continue
        where = str(instance.dcplx_trans)
        if instance.is_regular_array():
            where += f" array {instance.da} {instance.db} {instance.na}x{instance.nb}"
        keys[(name, where)] += 1
    return keys, vias


def counted(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def um_box(box, dbu):
    if box.empty():
        return "-"
    return (f"({box.left * dbu:.3f},{box.bottom * dbu:.3f})-"
            f"({box.right * dbu:.3f},{box.top * dbu:.3f})")


def compare(args):
    kit = os.path.join(os.environ.get("PDK_ROOT", ""), KIT_TECH)
    map_path = args.layer_map or os.path.join(kit, "sky130A.map")
    properties_path = args.layer_properties or os.path.join(kit, "sky130A.lyp")
    map_names = read_layer_map(map_path)
    property_names = read_layer_properties(properties_path)
    progress(f"{len(map_names)} layers named by {map_path}, {len(property_names)} by {properties_path}")

    # Read both layouts
    layouts = []
    for role, path in (("base", args.base), ("ECO", args.eco)):
        start = time.time()
        layout, top = read_layout(path, args.top)
        progress(f"read the {role} {path} in {time.time() - start:.1f} s: "
                 f"{layout.cells()} cells, {top.child_instances():,} instances under {args.top}")
        layouts.append((layout, top))
    (base, base_top), (eco, eco_top) = layouts
    if base.dbu != eco.dbu:
        raise Failure(f"the database units differ: {base.dbu} um in the base, {eco.dbu} um in the ECO")
    dbu = base.dbu

    # Name every layer that either top cell holds
    base_used = used_layers(base, base_top)
    eco_used = used_layers(eco, eco_top)
    names = {}
    unnamed = []
    for key in sorted(set(base_used) | set(eco_used)):
        if key in map_names:
            names[key] = map_names[key] + ("layer map",)
        elif key in property_names:
            names[key] = property_names[key] + ("layer properties",)
        else:
            unnamed.append(f"{key[0]}/{key[1]}")
    if unnamed:
        raise Failure(f"no name in the kit for layer {', '.join(unnamed)}")
    progress(f"{len(names)} layers to compare")

    # Compare each layer flattened: shapes by XOR, labels by string and place
    store = db.DeepShapeStore()
    store.threads = args.threads
    base_texts = text_layers(base)
    eco_texts = text_layers(eco)
    rows = []
    for key in sorted(names):
        name, purpose, named_by = names[key]
        title = f"{name}.{purpose}" if purpose else name
        layer_start = time.time()
        shapes = []
        labels = []
        for top, used, texts in ((base_top, base_used, base_texts), (eco_top, eco_used, eco_texts)):
            if key in used:
                shapes.append(db.Region(top.begin_shapes_rec(used[key]), store))
            else:
                shapes.append(db.Region())

            # Turn each label into a small box that carries its string
            if key in used and used[key] in texts:
                labels.append(db.Texts(top.begin_shapes_rec(used[key]), store).polygons(1, "text"))
            else:
                labels.append(db.Region())
        difference = shapes[0] ^ shapes[1]
        area = difference.area() * dbu * dbu
        only_base = labels[0].not_(labels[1], db.Region.SamePropertiesConstraint)
        only_eco = labels[1].not_(labels[0], db.Region.SamePropertiesConstraint)
        label_count = only_base.count() + only_eco.count()
        extent = difference.bbox() + only_base.bbox() + only_eco.bbox()
        differs = not difference.is_empty() or label_count > 0
        allowed = name in ECO_LAYERS and purpose in ECO_PURPOSES
        rows.append({
            "layer": f"{key[0]}/{key[1]}", "name": title, "named_by": named_by,
            "rule": "may change" if allowed else "frozen", "result": "differs" if differs else "same",
            "area": area, "labels": label_count, "extent": um_box(extent, dbu), "fault": differs and not allowed,
        })
        if differs:
            progress(f"{key[0]}/{key[1]} {title} differs by {area:.3f} um2 and {label_count} labels, "
                     f"{'may change' if allowed else 'FROZEN'} ({time.time() - layer_start:.1f} s)")
        else:
            progress(f"{key[0]}/{key[1]} {title} same ({time.time() - layer_start:.1f} s)")
    progress(f"compared {len(rows)} layers")

    # Compare the placed instances under the top cell
    placed = placed_cells(base, base_used, names) | placed_cells(eco, eco_used, names)
    base_keys, base_vias = instance_keys(base_top, placed)
    eco_keys, eco_vias = instance_keys(eco_top, placed)
    moved = [("only in base", key) for key in sorted((base_keys - eco_keys).elements())]
    moved += [("only in ECO", key) for key in sorted((eco_keys - base_keys).elements())]
    progress(f"{sum(base_keys.values()):,} placed instances in the base, {sum(eco_keys.values()):,} in the ECO, "
             f"{len(moved)} differ")
    for side, (name, where) in moved[:LISTED_INSTANCES]:
        progress(f"instance {side}: {name} {where}")
    return rows, moved, (sum(base_keys.values()), sum(eco_keys.values()), base_vias, eco_vias)


def write_masks(path, args, rows, moved, counts, verdict):
    widths = {"layer": 7, "name": 22, "named_by": 17, "rule": 11, "result": 8}
    lines = ["# Mask list written by scripts/compare_gds_layers.py",
             f"# base {args.base}",
             f"# ECO  {args.eco}",
             f"# top  {args.top}",
             "",
             f"{'layer':<7} {'name':<22} {'named by':<17} {'rule':<11} {'result':<8} "
             f"{'XOR um2':>12} {'labels':>7}  difference extent (um)"]
    for row in rows:
        lines.append(" ".join(f"{row[column]:<{width}}" for column, width in widths.items())
                     + f" {row['area']:>12.3f} {row['labels']:>7}  {row['extent']}")
    lines += ["",
              f"Placed instances under the top: {counts[0]:,} in the base and {counts[1]:,} in the ECO, "
              f"{len(moved)} differ.",
              f"Via instances, judged by their layers alone: {counts[2]:,} in the base and {counts[3]:,} in the ECO."]
    for side, (name, where) in moved:
        lines.append(f"instance {side}: {name} {where}")
    lines += ["", verdict]
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(
        description="Compare two GDS files flattened under one top cell, layer by layer and datatype by "
                    "datatype, and the placed cell instances under the top. Passes only when every layer "
                    "that differs is mcon, met1 to met4 or a via between them (drawing, pin or label), and "
                    "every placed instance is in the same place.")
    parser.add_argument("base", metavar="BASE.gds")
    parser.add_argument("eco", metavar="ECO.gds")
    parser.add_argument("--top", required=True, help="top cell in both files")
    parser.add_argument("--masks", required=True, metavar="OUT", help="mask list to write")
    parser.add_argument("--threads", type=int, default=4, help="threads of the layer operations (default 4)")
    parser.add_argument("--layer-map", help="LEF/DEF layer map (default the kit's sky130A.map)")
    parser.add_argument("--layer-properties",
                        help="layer properties that name the layers the map leaves out (default the kit's sky130A.lyp)")
    args = parser.parse_args()
    if args.threads < 1:
        parser.error("--threads must be positive")

    # Leave no mask list of an earlier run behind
    if os.path.exists(args.masks):
        os.remove(args.masks)

    start = time.time()
    try:
        rows, moved, counts = compare(args)
    except Failure as error:
        print(f"{TOOL}: FAIL {error}", flush=True)
        sys.exit(1)

    # Judge and write the mask list
    changed = [row["name"] for row in rows if row["result"] == "differs"]
    frozen = [row["name"] for row in rows if row["fault"]]
    seconds = time.time() - start
    if frozen or moved:
        verdict = (f"FAIL {counted(len(frozen), 'frozen layer')} changed ({', '.join(frozen) or 'none'}) and "
                   f"{counted(len(moved), 'placed instance')} differ")
    else:
        verdict = (f"PASS {counted(len(changed), 'layer')} changed ({', '.join(changed) or 'none'}), all of them "
                   f"mcon to met4, and every placed instance matches")
    write_masks(args.masks, args, rows, moved, counts, f"{TOOL}: {verdict}")
    progress(f"wrote {args.masks} in {seconds:.0f} s")
    print(f"{TOOL}: {verdict}", flush=True)
    sys.exit(1 if frozen or moved else 0)


if __name__ == "__main__":
    main()
