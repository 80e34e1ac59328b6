#!/usr/bin/env python3
"""Utilization and cell density of a placed layout."""

import argparse
import collections
import glob
import hashlib
import json
import math
import os
import sys

HALO_UM = 10.0
MIN_FREE = 0.25
TAP_MASTERS = ("sky130_fd_sc_hd__tapvpwrvgnd_1",)
END_CAP_PREFIX = "PHY_EDGE_ROW_"
TOP_LEVEL = "(top level)"
SWAPPED = {"E", "W", "FE", "FW"}


class Failure(Exception):
    pass


def progress(tool, text):
    print(f"{tool}: {text}", file=sys.stderr, flush=True)


def default_lefs():
    """Standard-cell LEF of the platform and the kit's SRAM LEFs."""
    missing = [name for name in ("FLOW_HOME", "PDK_ROOT") if not os.environ.get(name)]
    if missing:
        raise Failure(f"{' and '.join(missing)} not set, so the LEFs cannot be found (or pass --lef)")
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/lef")
    cells = [os.path.join(platform, "sky130_fd_sc_hd.tlef"), os.path.join(platform, "sky130_fd_sc_hd_merged.lef")]
    srams = sorted(glob.glob(os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros/lef/*.lef")))
    if not srams:
        raise Failure(f"no SRAM LEF under {os.environ['PDK_ROOT']}/sky130A/libs.ref/sky130_sram_macros/lef")
    return cells + srams


def read_lefs(paths):
    """Class and size in um of every macro and site in the LEF files."""
    masters = {}
    sites = {}
    for path in paths:
        try:
            with open(path) as lef:
                lines = lef.read().splitlines()
        except OSError as error:
            raise Failure(f"{path}: {error}")
        name = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                name = words[1]
                (masters if words[0] == "MACRO" else sites)[name] = {"class": None, "size": None}
                table = masters if words[0] == "MACRO" else sites
            elif name and words[0] == "END" and len(words) >= 2 and words[1] == name:
                if table[name]["size"] is None or table[name]["class"] is None:
                    raise Failure(f"{path}:{number}: {name} has no CLASS or SIZE")
                name = None
            elif name and words[0] == "CLASS" and table[name]["class"] is None:
                table[name]["class"] = " ".join(word for word in words[1:] if word != ";")
            elif name and words[0] == "SIZE" and table[name]["size"] is None:
                try:
                    table[name]["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Failure(f"{path}:{number}: cannot read SIZE: {line.strip()}")
        if name:
            raise Failure(f"{path}: {name} has no END")
    return masters, sites


def unescape(name):
    return name.replace("\\", "")


def unit_of(name):
    """Top-level instance that a flattened name belongs to."""
    plain = unescape(name)
    for divider in (".", "/"):
        if divider in plain:
            return plain.split(divider, 1)[0]
    return TOP_LEVEL


def read_def(path, want_nets=False):
    """Die, rows, regions, components, groups and optionally net connections of a DEF."""
    layout = {"path": path, "units": None, "die": None, "rows": [], "regions": {},
              "components": {}, "groups": {}, "nets": {} if want_nets else None,
              "sections": set()}
    section = None
    statement = []
    net = None
    net_open = False
    sha = hashlib.sha256()
    try:
        source = open(path, "rb")
    except OSError as error:
        raise Failure(f"{path}: {error}")
    with source:
        for number, raw in enumerate(source, 1):
            sha.update(raw)
            line = raw.decode("utf-8", "replace")
            words = line.split()
            if not words:
                continue

            # Track the section
            if words[0] == "END" and len(words) >= 2 and words[1] == section:
                if statement or net_open:
                    raise Failure(f"{path}:{number}: unfinished statement in {section}")
                section = None
                continue
            if section is None:
                if words[0] in ("REGIONS", "COMPONENTS", "GROUPS", "NETS", "SPECIALNETS", "PINS",
                                "BLOCKAGES", "VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
                                "FILLS", "SLOTS", "STYLES"):
                    section = words[0]
                    layout["sections"].add(section)
                elif words[0] == "UNITS":
                    if len(words) < 4 or not words[3].isdigit() or int(words[3]) == 0:
                        raise Failure(f"{path}:{number}: cannot read UNITS: {line.strip()}")
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        raise Failure(f"{path}:{number}: only rectangular die areas are read")
                    layout["die"] = tuple(numbers)
                elif words[0] == "ROW":
                    layout["rows"].append(row_box(words, path, number))
                elif words[0] == "END" and len(words) >= 2 and words[1] == "DESIGN":
                    layout["sections"].add("END DESIGN")
                continue

            # Read each net's connections up to its first property
            if section == "NETS":
                if not want_nets:
                    continue
                if words[0] == "-" and not net_open:
                    net = unescape(words[1])
                    layout["nets"][net] = []
                    words = words[2:]
                    net_open = True
                    connecting = True
                elif not net_open:
                    raise Failure(f"{path}:{number}: cannot read net line: {line.strip()}")
                if connecting:
                    index = 0
                    while index < len(words):
                        if words[index] in ("+", ";"):
                            connecting = False
                            break
                        if words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                            if words[index + 1] != "PIN":
                                layout["nets"][net].append(words[index + 1])
                            index += 4
                        else:
                            raise Failure(f"{path}:{number}: cannot read connection of net {net}: {line.strip()}")
                if line.rstrip().endswith(";"):
                    net_open = False
                continue
            if section not in ("REGIONS", "COMPONENTS", "GROUPS"):
                continue

            # Read the other sections by statement
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise Failure(f"{path}:{number}: cannot read {section} statement: {' '.join(statement)[:120]}")
            if section == "REGIONS":
                read_region(layout, statement, path, number)
            elif section == "COMPONENTS":
                read_component(layout, statement, path, number)
            else:
                read_group(layout, statement, path, number)
            statement = []

    if section is not None or "END DESIGN" not in layout["sections"]:
        raise Failure(f"{path}: ends inside {section or 'the design'} (truncated?)")
    for key, what in (("units", "UNITS"), ("die", "DIEAREA")):
        if layout[key] is None:
            raise Failure(f"{path}: no {what} statement")
    if not layout["rows"]:
        raise Failure(f"{path}: no ROW statements, so the core is unknown")
    if "COMPONENTS" not in layout["sections"]:
        raise Failure(f"{path}: no COMPONENTS section")
    if want_nets and "NETS" not in layout["sections"]:
        raise Failure(f"{path}: no NETS section")
    layout["sha256"] = sha.hexdigest()
    return layout


def row_box(words, path, number):
    """Box of one ROW statement."""
    try:
        site, x, y = words[2], int(words[3]), int(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = (int(words[11]), int(words[12])) if words[10] == "STEP" else (0, 0)
    except (IndexError, ValueError):
        raise Failure(f"{path}:{number}: cannot read ROW: {' '.join(words)}")
    return {"site": site, "x": x, "y": y, "count_x": count_x, "count_y": count_y, "step_x": step_x, "step_y": step_y}


def read_region(layout, statement, path, number):
    name = statement[1]
    boxes = []
    index = 2
    while index + 7 < len(statement) and statement[index] == "(":
        try:
            x0, y0 = int(statement[index + 1]), int(statement[index + 2])
            x1, y1 = int(statement[index + 5]), int(statement[index + 6])
        except ValueError:
            raise Failure(f"{path}:{number}: cannot read region {name}")
        boxes.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        index += 8
    if not boxes:
        raise Failure(f"{path}:{number}: region {name} has no box")
    region_type = None
    if "TYPE" in statement:
        region_type = statement[statement.index("TYPE") + 1]
    layout["regions"][name] = {"boxes": boxes, "type": region_type}


def read_component(layout, statement, path, number):
    name, master = statement[1], statement[2]
    status, location, orient, region = None, None, None, None
    index = 3
    while index < len(statement):
        word = statement[index]
        if word == "+" and index + 1 < len(statement):
            keyword = statement[index + 1]
            if keyword in ("PLACED", "FIXED", "COVER"):
                try:
                    location = (int(statement[index + 3]), int(statement[index + 4]))
                    orient = statement[index + 6]
                except (IndexError, ValueError):
                    raise Failure(f"{path}:{number}: cannot read placement of {name}")
                status = keyword
                index += 7
                continue
            if keyword == "UNPLACED":
                status = keyword
            if keyword == "REGION" and index + 2 < len(statement):
                region = statement[index + 2]
        index += 1
    layout["components"][name] = {"master": master, "status": status, "location": location,
                                  "orient": orient, "region": region}


def read_group(layout, statement, path, number):
    name = statement[1]
    members = []
    region = None
    index = 2
    while index < len(statement) and statement[index] not in ("+", ";"):
        if "*" in statement[index]:
            raise Failure(f"{path}:{number}: group {name} uses a pattern ({statement[index]}), which is not read")
        members.append(statement[index])
        index += 1
    if "REGION" in statement:
        region = statement[statement.index("REGION") + 1]
    layout["groups"][name] = {"members": members, "region": region}


def core_box(layout, sites):
    """Core as the bounding box of the rows, as the placer takes it."""
    units = layout["units"]
    boxes = []
    for row in layout["rows"]:
        if row["site"] not in sites:
            raise Failure(f"{layout['path']}: no LEF site {row['site']} (add the technology LEF with --lef)")
        width, height = sites[row["site"]]["size"]
        boxes.append((row["x"], row["y"],
                      row["x"] + (row["count_x"] - 1) * row["step_x"] + round(width * units),
                      row["y"] + (row["count_y"] - 1) * row["step_y"] + round(height * units)))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def instance_boxes(layout, masters):
    """Placed box in DEF units of every component, or None where unplaced."""
    units = layout["units"]
    missing = sorted({component["master"] for component in layout["components"].values()} - set(masters))
    if missing:
        raise Failure(f"{layout['path']}: no LEF macro for {len(missing)} masters, first {missing[0]} (add it with --lef)")
    boxes = {}
    for name, component in layout["components"].items():
        if component["location"] is None:
            boxes[name] = None
            continue
        width, height = masters[component["master"]]["size"]
        if component["orient"] in SWAPPED:
            width, height = height, width
        x, y = component["location"]
        boxes[name] = (x, y, x + round(width * units), y + round(height * units))
    return boxes


def kind_of(name, master, masters):
    """Role of a component in the area sums."""
    info = masters[master]
    if info["class"].startswith("BLOCK"):
        return "macro"
    if info["class"] == "CORE SPACER" or "__fill_" in master:
        return "filler"
    # Keep the end caps, which are decap cells at the row ends, as the floorplan check counts them.
    if "__decap_" in master:
        return "end cap" if name.startswith(END_CAP_PREFIX) else "filler"
    if info["class"] == "CORE WELLTAP" or master in TAP_MASTERS:
        return "tap"
    return "cell"


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def union_area(boxes, window):
    """Area of the union of boxes inside a window, by coordinate compression."""
    clipped = [(max(b[0], window[0]), max(b[1], window[1]), min(b[2], window[2]), min(b[3], window[3]))
               for b in boxes]
    clipped = [b for b in clipped if b[0] < b[2] and b[1] < b[3]]
    if not clipped:
        return 0
    xs = sorted({value for b in clipped for value in (b[0], b[2])})
    ys = sorted({value for b in clipped for value in (b[1], b[3])})
    area = 0
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            cell = (xs[i], ys[j], xs[i + 1], ys[j + 1])
            if any(overlap(cell, b) for b in clipped):
                area += (xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j])
    return area


def measure(layout, masters, sites, fence_name, bin_um, top):
    """Every figure of the layout in um and um2."""
    units = layout["units"]
    um2 = float(units * units)
    boxes = instance_boxes(layout, masters)
    die = layout["die"]
    core = core_box(layout, sites)

    # Sum the area by role
    area = collections.Counter()
    count = collections.Counter()
    excluded = collections.Counter()
    kinds = {}
    unplaced = 0
    for name, component in layout["components"].items():
        master = component["master"]
        kind = kind_of(name, master, masters)
        kinds[name] = kind
        if kind == "filler":
            excluded[master] += 1
            continue
        width, height = masters[master]["size"]
        area[kind] += width * height
        count[kind] += 1
        if boxes[name] is None and kind != "macro":
            unplaced += 1
    if count["macro"] and any(boxes[name] is None for name, kind in kinds.items() if kind == "macro"):
        raise Failure(f"{layout['path']}: a macro is unplaced")
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / um2
    used = area["cell"] + area["tap"] + area["end cap"] + area["macro"]
    figures = {
        "def": os.path.abspath(layout["path"]),
        "sha256": layout["sha256"],
        "units_per_um": units,
        "die_um": [value / units for value in die],
        "die_area_um2": (die[2] - die[0]) * (die[3] - die[1]) / um2,
        "core_um": [value / units for value in core],
        "core_area_um2": core_area,
        "cells": count["cell"],
        "cell_area_um2": area["cell"],
        "taps": count["tap"],
        "tap_area_um2": area["tap"],
        "end_caps": count["end cap"],
        "end_cap_area_um2": area["end cap"],
        "macros": count["macro"],
        "macro_area_um2": area["macro"],
        "unplaced_cells": unplaced,
        "excluded_masters": dict(sorted(excluded.items())),
        "utilization_pct": 100 * used / core_area,
        "utilization_without_end_caps_pct": 100 * (used - area["end cap"]) / core_area,
        "fence": None,
        "bins": None,
    }

    # Take the density in the fence
    if fence_name:
        if fence_name not in layout["regions"]:
            present = ", ".join(sorted(layout["regions"])) or "none"
            where = "" if "REGIONS" in layout["sections"] else " (the DEF has no REGIONS section)"
            raise Failure(f"{layout['path']}: no region {fence_name}{where}; regions present: {present}")
        region = layout["regions"][fence_name]
        region_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in region["boxes"])
        members = set()
        for group in layout["groups"].values():
            if group["region"] == fence_name:
                members.update(group["members"])
        members.update(name for name, component in layout["components"].items() if component["region"] == fence_name)
        inside = 0
        waiting = 0
        waiting_count = 0
        for name, kind in kinds.items():
            if kind in ("filler", "macro"):
                continue

            # Count unplaced members of the fence by area, so that a floorplan shows the density that
            # placement starts from.
            if boxes[name] is None:
                if name in members:
                    width, height = masters[layout["components"][name]["master"]]["size"]
                    waiting += width * height * um2
                    waiting_count += 1
                continue
            inside += sum(overlap(boxes[name], b) for b in region["boxes"])
        figures["fence"] = {
            "name": fence_name,
            "boxes_um": [[value / units for value in b] for b in region["boxes"]],
            "area_um2": region_area / um2,
            "cell_area_um2": (inside + waiting) / um2,
            "unplaced_members": waiting_count,
            "density_pct": 100 * (inside + waiting) / region_area,
        }

    # Take the density by bin
    if bin_um:
        if unplaced:
            raise Failure(f"{layout['path']}: {unplaced} standard cells are unplaced, so bin densities "
                          f"cannot be taken (use --no-bins on a floorplan)")
        step = round(bin_um * units)
        halo = round(HALO_UM * units)
        keepouts = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo)
                    for name, b in boxes.items() if kinds[name] == "macro"]
        columns = math.ceil((core[2] - core[0]) / step)
        rows = math.ceil((core[3] - core[1]) / step)
        cell_area = collections.defaultdict(float)
        unit_area = collections.defaultdict(collections.Counter)
        for name, kind in kinds.items():
            if kind in ("filler", "macro"):
                continue
            box = boxes[name]
            first_column = max(0, (box[0] - core[0]) // step)
            last_column = min(columns - 1, (box[2] - 1 - core[0]) // step)
            first_row = max(0, (box[1] - core[1]) // step)
            last_row = min(rows - 1, (box[3] - 1 - core[1]) // step)
            for column in range(first_column, last_column + 1):
                for row in range(first_row, last_row + 1):
                    window = bin_box(core, step, column, row)
                    share = overlap(box, window)
                    if share:
                        cell_area[column, row] += share
                        if kind == "cell":
                            unit_area[column, row][unit_of(name)] += share
        ranked = []
        skipped = 0
        for column in range(columns):
            for row in range(rows):
                window = bin_box(core, step, column, row)
                free = (window[2] - window[0]) * (window[3] - window[1]) - union_area(keepouts, window)

                # Judge free room against a whole bin, so that slivers at the core's edge drop out too
                if free < MIN_FREE * step * step:
                    skipped += 1
                    continue
                units_here = [[unit, share / um2] for unit, share in unit_area[column, row].most_common(2)]
                ranked.append({"box_um": [value / units for value in window],
                               "cell_area_um2": cell_area[column, row] / um2,
                               "free_area_um2": free / um2,
                               "density_pct": 100 * cell_area[column, row] / free,
                               "units": units_here})
        if not ranked:
            raise Failure(f"{layout['path']}: every bin is less than {MIN_FREE:.0%} free")
        ranked.sort(key=lambda entry: (-entry["density_pct"], entry["box_um"][1], entry["box_um"][0]))
        figures["bins"] = {"size_um": bin_um, "halo_um": HALO_UM, "count": columns * rows,
                           "skipped": skipped, "top": ranked[:top]}
    return figures


def bin_box(core, step, column, row):
    x0 = core[0] + column * step
    y0 = core[1] + row * step
    return x0, y0, min(x0 + step, core[2]), min(y0 + step, core[3])


def show(figures):
    """Print the figures as a short report."""
    die, core = figures["die_um"], figures["core_um"]
    print(f"layout   {figures['def']}")
    print(f"die      {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, {figures['die_area_um2']:,.0f} um2")
    print(f"core     {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um at ({core[0]:.2f}, {core[1]:.2f}), "
          f"{figures['core_area_um2']:,.0f} um2")
    print()
    print("Utilization counts standard cells, taps, end caps and macros over the core area.")
    excluded = ", ".join(f"{master} ({number:,})" for master, number in figures["excluded_masters"].items())
    print(f"Not counted: {excluded or 'no filler in this layout'}.")
    print("Masters of LEF class CORE SPACER or named __fill_ are fillers, and so is every __decap_ cell")
    print(f"that is not an end cap ({END_CAP_PREFIX}*).")
    print()
    print(f"  standard cells  {figures['cells']:>8,}  {figures['cell_area_um2']:>12,.0f} um2"
          + (f"  ({figures['unplaced_cells']:,} unplaced)" if figures["unplaced_cells"] else ""))
    print(f"  taps            {figures['taps']:>8,}  {figures['tap_area_um2']:>12,.0f} um2")
    print(f"  end caps        {figures['end_caps']:>8,}  {figures['end_cap_area_um2']:>12,.0f} um2")
    print(f"  macros          {figures['macros']:>8,}  {figures['macro_area_um2']:>12,.0f} um2")
    print(f"  utilization     {figures['utilization_pct']:.2f} %  "
          f"({figures['utilization_without_end_caps_pct']:.2f} % without the end caps)")
    fence = figures["fence"]
    if fence:
        box = fence["boxes_um"][0]
        print()
        print(f"Fence {fence['name']}: {box[2] - box[0]:.2f} x {box[3] - box[1]:.2f} um at ({box[0]:.2f}, {box[1]:.2f}), "
              f"{fence['area_um2']:,.0f} um2")
        note = f", {fence['unplaced_members']:,} unplaced members counted by area" if fence["unplaced_members"] else ""
        print(f"  cells and taps  {fence['cell_area_um2']:,.0f} um2, density {fence['density_pct']:.2f} %{note}")
    bins = figures["bins"]
    if bins:
        print()
        print(f"Densest {len(bins['top'])} bins of {bins['size_um']:g} um: standard cells, taps and end caps over "
              f"the bin less macros and their {bins['halo_um']:g} um halo.")
        print(f"{bins['skipped']} of {bins['count']} bins are skipped because less than a quarter of a whole bin is free.")
        print("Boxes are in um from the die's lower left corner.")
        print()
        print(f"  {'box':<38} {'cells um2':>10} {'free um2':>10} {'density':>8}  units with most cell area")
        for entry in bins["top"]:
            box = entry["box_um"]
            text = f"({box[0]:.1f}, {box[1]:.1f}) - ({box[2]:.1f}, {box[3]:.1f})"
            units_text = ", ".join(f"{unit} {share:,.0f}" for unit, share in entry["units"])
            print(f"  {text:<38} {entry['cell_area_um2']:>10,.0f} {entry['free_area_um2']:>10,.0f} "
                  f"{entry['density_pct']:>7.1f} %  {units_text}")


def main():
    parser = argparse.ArgumentParser(
        description="Die and core area, utilization, density in the fence and the densest bins of a DEF. "
                    "Utilization counts standard cells, taps, end caps and macros over the core, as the "
                    "floorplan check does, and leaves out fillers (LEF class CORE SPACER, __fill_ masters, "
                    "and __decap_ cells other than the end caps).")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--bin", type=float, default=50.0, help="bin edge in um (default 50)")
    parser.add_argument("--top", type=int, default=5, help="number of densest bins listed (default 5)")
    parser.add_argument("--fence", default="fence_bm_acs", help="region whose density is taken (default fence_bm_acs)")
    parser.add_argument("--no-fence", action="store_true", help="take no fence density")
    parser.add_argument("--no-bins", action="store_true",
                        help="take no bin densities, for a floorplan whose cells are not yet placed")
    parser.add_argument("--lef", action="append",
                        help="LEF file, repeatable; default the platform's standard-cell LEF and the kit's SRAM LEFs")
    parser.add_argument("--json", metavar="OUT", help="write every figure to this JSON file")
    args = parser.parse_args()
    if args.bin <= 0 or args.top <= 0:
        parser.error("--bin and --top must be positive")

    try:
        lefs = args.lef or default_lefs()
        progress("layout_density", f"reading {len(lefs)} LEF files")
        masters, sites = read_lefs(lefs)
        progress("layout_density", f"reading {args.def_file}")
        layout = read_def(args.def_file)
        progress("layout_density", f"{len(layout['components']):,} components, measuring")
        figures = measure(layout, masters, sites, None if args.no_fence else args.fence,
                          None if args.no_bins else args.bin, args.top)
    except Failure as error:
        sys.exit(f"layout_density: FAIL {error}")
    show(figures)
    if args.json:
        try:
            with open(args.json, "w") as output:
                json.dump(figures, output, indent=1)
                output.write("\n")
        except OSError as error:
            sys.exit(f"layout_density: FAIL {error}")
        progress("layout_density", f"wrote {args.json}")


if __name__ == "__main__":
    main()
