#!/usr/bin/env python3
"""Global-route congestion map of a layout."""

import argparse
import collections
import json
import math
import re
import sys

from layout_density import (Failure, TOP_LEVEL, core_box, default_lefs, instance_boxes, kind_of, progress,
                            read_def, read_lefs, unescape, unit_of)

HEADER = re.compile(r"violation type: (Horizontal|Vertical) congestion$")
SOURCES = re.compile(r"\s*srcs:((?: net:\S+)*)\s*$")
COMMENT = re.compile(r"\s*comment: capacity:(\d+) usage:(\d+) congestion:(-?\d+)$")
BOX = re.compile(r"\s*bbox = \((-?[\d.]+), (-?[\d.]+)\) - \((-?[\d.]+), (-?[\d.]+)\) on Layer \S+$")
LEVELS = ((1.00, "."), (1.10, ":"), (1.20, "+"), (1.30, "#"), (math.inf, "@"))


def read_report(path, allow_empty):
    """Congested gcell edges of a global-route report, four lines each."""
    try:
        with open(path) as report:
            lines = [line.rstrip("\n") for line in report]
    except OSError as error:
        raise Failure(f"{path}: {error}")
    while lines and not lines[-1].strip():
        lines.pop()
    if not lines:
        if allow_empty:
            return []
        raise Failure(f"{path}: the report is empty, which cannot be told from a report that was never "
                      f"written (use --allow-empty for a layout without congestion)")
    if len(lines) % 4:
        raise Failure(f"{path}: {len(lines)} lines, not whole blocks of four (truncated?)")
    edges = []
    for start in range(0, len(lines), 4):
        block = lines[start:start + 4]
        matches = (HEADER.match(block[0]), SOURCES.match(block[1]), COMMENT.match(block[2]), BOX.match(block[3]))
        for offset, match in enumerate(matches):
            if not match:
                raise Failure(f"{path}:{start + offset + 1}: cannot read: {block[offset][:120]}")
        header, sources, comment, box = matches
        capacity, usage, overflow = (int(value) for value in comment.groups())
        if capacity <= 0:
            raise Failure(f"{path}:{start + 3}: capacity {capacity}, so no usage ratio")
        x0, y0, x1, y1 = (float(value) for value in box.groups())
        edges.append({"direction": header.group(1)[0], "capacity": capacity, "usage": usage,
                      "overflow": overflow, "ratio": usage / capacity,
                      "box_um": [x0, y0, x1, y1], "center_um": [(x0 + x1) / 2, (y0 + y1) / 2],
                      "nets": [unescape(word[4:]) for word in sources.group(1).split()]})
    return edges


def net_units(layout, edges):
    """Units of every net in the report, by name or else by the cells that it connects."""
    units = {}
    missing = []
    for net in sorted({net for edge in edges for net in edge["nets"]}):
        if net not in layout["nets"]:
            missing.append(net)
            continue
        unit = unit_of(net)
        if unit != TOP_LEVEL:
            units[net] = [unit]
            continue
        connected = sorted({unit_of(name) for name in layout["nets"][net]} - {TOP_LEVEL})
        units[net] = connected or [TOP_LEVEL]
    if missing:
        raise Failure(f"{len(missing)} nets of the report are not in {layout['path']}, first {missing[0]} "
                      f"(pass the DEF written at the report's stage)")
    return units


def distance_to_outline(point, box):
    """Distance in um from a point to the outline of a box, inside or outside."""
    x, y = point
    if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
        return min(x - box[0], box[2] - x, y - box[1], box[3] - y)
    dx = max(box[0] - x, 0, x - box[2])
    dy = max(box[1] - y, 0, y - box[3])
    return math.hypot(dx, dy)


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def summary(edges):
    if not edges:
        return {"edges": 0, "horizontal": 0, "vertical": 0, "worst_ratio": None, "overflow": 0}
    return {"edges": len(edges),
            "horizontal": sum(edge["direction"] == "H" for edge in edges),
            "vertical": sum(edge["direction"] == "V" for edge in edges),
            "worst_ratio": max(edge["ratio"] for edge in edges),
            "overflow": sum(edge["overflow"] for edge in edges)}


def level(ratio):
    for limit, mark in LEVELS:
        if ratio <= limit:
            return mark
    return LEVELS[-1][1]


def draw(core, grid, edges, macros, fence):
    """Rows of the map, north first."""
    columns = math.ceil((core[2] - core[0]) / grid)
    rows = math.ceil((core[3] - core[1]) / grid)
    worst = {}
    for edge in edges:
        x, y = edge["center_um"]
        if not inside((x, y), core):
            continue
        key = (int((x - core[0]) // grid), int((y - core[1]) // grid))
        worst[key] = max(worst.get(key, 0), edge["ratio"])
    lines = []
    for row in reversed(range(rows)):
        text = []
        for column in range(columns):
            x0, y0 = core[0] + column * grid, core[1] + row * grid
            x1, y1 = min(x0 + grid, core[2]), min(y0 + grid, core[3])
            center = ((x0 + x1) / 2, (y0 + y1) / 2)
            if (column, row) in worst:
                text.append(level(worst[column, row]))
            elif any(inside(center, box) for box in macros):
                text.append("M")
            elif (x0 <= fence[0] < x1 or x0 <= fence[2] < x1) and y1 > fence[1] and y0 <= fence[3]:
                text.append("|")
            elif (y0 <= fence[1] < y1 or y0 <= fence[3] < y1) and x1 > fence[0] and x0 <= fence[2]:
                text.append("-")
            else:
                text.append(" ")
        lines.append("".join(text))
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="Character map and table of a global-route congestion report over the core of its DEF. "
                    "The report lists only gcell edges over their adjusted capacity, so the usage over the "
                    "capacity that it prints can be 1.00 or less on a listed edge.")
    parser.add_argument("report", metavar="REPORT", help="global-route congestion report")
    parser.add_argument("def_file", metavar="DEF", help="DEF written at the report's stage")
    parser.add_argument("--grid", type=float, default=50.0, help="map cell edge in um (default 50)")
    parser.add_argument("--fence", default="fence_bm_acs", help="fence region (default fence_bm_acs)")
    parser.add_argument("--band", type=float, default=20.0,
                        help="band around the fence outline in um, taken on both sides (default 20)")
    parser.add_argument("--unit", default="u_expected_table",
                        help="unit whose cells' bounding box is tabled (default u_expected_table)")
    parser.add_argument("--top", type=int, default=5, help="number of worst gcells listed (default 5)")
    parser.add_argument("--allow-empty", action="store_true", help="accept an empty report as no congestion")
    parser.add_argument("--lef", action="append",
                        help="LEF file, repeatable; default the platform's standard-cell LEF and the kit's SRAM LEFs")
    parser.add_argument("--json", metavar="OUT", help="write every figure to this JSON file")
    args = parser.parse_args()
    if args.grid <= 0 or args.band < 0 or args.top <= 0:
        parser.error("--grid and --top must be positive and --band not negative")

    try:
        progress("congestion_map", f"reading {args.report}")
        edges = read_report(args.report, args.allow_empty)
        lefs = args.lef or default_lefs()
        masters, sites = read_lefs(lefs)
        progress("congestion_map", f"reading {args.def_file}")
        layout = read_def(args.def_file, want_nets=True)
        units = layout["units"]
        core = [value / units for value in core_box(layout, sites)]
        boxes = instance_boxes(layout, masters)

        # Find the fence, the macros and the unit's bounding box
        if args.fence not in layout["regions"]:
            where = "" if "REGIONS" in layout["sections"] else " (the DEF has no REGIONS section)"
            raise Failure(f"{args.def_file}: no region {args.fence}{where}")
        if len(layout["regions"][args.fence]["boxes"]) != 1:
            raise Failure(f"{args.def_file}: region {args.fence} has several boxes, and only one is read")
        fence = [value / units for value in layout["regions"][args.fence]["boxes"][0]]
        macros = [[value / units for value in boxes[name]] for name, component in layout["components"].items()
                  if kind_of(name, component["master"], masters) == "macro"]
        unit_cells = [boxes[name] for name in layout["components"] if unit_of(name) == args.unit]
        if not unit_cells:
            raise Failure(f"{args.def_file}: no component of {args.unit}")
        if any(box is None for box in unit_cells):
            raise Failure(f"{args.def_file}: {sum(box is None for box in unit_cells)} cells of {args.unit} "
                          f"are unplaced")
        unit_box = [min(box[0] for box in unit_cells) / units, min(box[1] for box in unit_cells) / units,
                    max(box[2] for box in unit_cells) / units, max(box[3] for box in unit_cells) / units]
        attribution = net_units(layout, edges)
    except Failure as error:
        sys.exit(f"congestion_map: FAIL {error}")

    # Sort the edges by area
    progress("congestion_map", f"{len(edges)} congested gcell edges, summing")
    areas = [
        ("whole layout", edges),
        (f"fence {args.fence}", [edge for edge in edges if inside(edge["center_um"], fence)]),
        (f"within {args.band:g} um of the fence outline",
         [edge for edge in edges if distance_to_outline(edge["center_um"], fence) <= args.band]),
        (f"{args.unit} cells' bounding box", [edge for edge in edges if inside(edge["center_um"], unit_box)]),
    ]
    table = [dict(summary(selected), area=name) for name, selected in areas]

    # Rank the gcells and name the units of their nets
    gcells = collections.defaultdict(list)
    for edge in edges:
        gcells[tuple(edge["box_um"])].append(edge)
    ranked = sorted(gcells.items(), key=lambda item: (-max(edge["ratio"] for edge in item[1]),
                                                      -sum(edge["overflow"] for edge in item[1]), item[0]))
    worst = []
    for box, members in ranked[:args.top]:
        counts = collections.Counter()
        for net in sorted({net for edge in members for net in edge["nets"]}):
            counts.update(attribution[net])
        center = members[0]["center_um"]
        places = [name for name, region in (("fence", fence), (args.unit, unit_box)) if inside(center, region)]
        if distance_to_outline(center, fence) <= args.band:
            places.append("fence band")
        worst.append({"box_um": list(box), "center_um": center, "where": places,
                      "edges": [f"{edge['direction']} {edge['usage']}/{edge['capacity']}" for edge in members],
                      "worst_ratio": max(edge["ratio"] for edge in members),
                      "units": counts.most_common(3)})

    rows = draw(core, args.grid, edges, macros, fence)
    outside = sum(not inside(edge["center_um"], core) for edge in edges)
    figures = {"report": args.report, "def": args.def_file, "core_um": core, "fence_um": fence,
               "unit": args.unit, "unit_box_um": unit_box, "band_um": args.band, "grid_um": args.grid,
               "outside_core": outside, "areas": table, "worst": worst, "map": rows}

    # Print the map
    print(f"report   {args.report}")
    print(f"layout   {args.def_file}")
    print()
    print(f"Map of the core, north at the top, one character per {args.grid:g} um, by the worst usage over")
    print("capacity of a listed gcell edge in it: '.' up to 1.00, ':' to 1.10, '+' to 1.20, '#' to 1.30,")
    print(f"'@' above. M marks an SRAM, and | and - the outline of {args.fence}.")
    print(f"x runs from {core[0]:.1f} to {core[2]:.1f} um and y from {core[1]:.1f} to {core[3]:.1f} um.")
    print()
    print("+" + "-" * len(rows[0]) + "+")
    for line in rows:
        print("|" + line + "|")
    print("+" + "-" * len(rows[0]) + "+")
    if outside:
        print(f"{outside} listed edges lie outside the core and are left off the map.")

    # Print the table
    print()
    print("Note that the report lists only gcell edges over their adjusted capacity.")
    if not edges:
        print("This report lists none, which --allow-empty accepts.")
    print(f"The fence is ({fence[0]:.1f}, {fence[1]:.1f}) - ({fence[2]:.1f}, {fence[3]:.1f}) um and the cells of "
          f"{args.unit} span ({unit_box[0]:.1f}, {unit_box[1]:.1f}) - ({unit_box[2]:.1f}, {unit_box[3]:.1f}) um.")
    print("An edge belongs to an area by the center of its gcell.")
    print()
    print(f"  {'area':<42} {'edges':>6} {'H':>5} {'V':>5} {'worst':>8} {'overflow':>9}")
    for entry in table:
        worst_text = "-" if entry["worst_ratio"] is None else f"{100 * entry['worst_ratio']:.1f} %"
        print(f"  {entry['area']:<42} {entry['edges']:>6} {entry['horizontal']:>5} {entry['vertical']:>5} "
              f"{worst_text:>8} {entry['overflow']:>9}")

    # Print the worst gcells
    print()
    print(f"Worst {len(worst)} gcells, with the units whose nets they list most often (a top-level net counts")
    print("for the units of the cells that it connects):")
    print()
    for entry in worst:
        box = entry["box_um"]
        where = ", ".join(entry["where"]) or "outside the fence"
        units_text = ", ".join(f"{unit} {count}" for unit, count in entry["units"]) or "no nets listed"
        print(f"  ({box[0]:.1f}, {box[1]:.1f}) - ({box[2]:.1f}, {box[3]:.1f})  {100 * entry['worst_ratio']:.1f} % "
              f"({', '.join(entry['edges'])}), {where}: {units_text}")

    if args.json:
        try:
            with open(args.json, "w") as output:
                json.dump(figures, output, indent=1)
                output.write("\n")
        except OSError as error:
            sys.exit(f"congestion_map: FAIL {error}")
        progress("congestion_map", f"wrote {args.json}")


if __name__ == "__main__":
    main()
