#!/usr/bin/env python3
# Layout measurements against the specification's targets

import argparse
import glob
import json
import os
import re
import subprocess
import sys

import klayout.db as kdb

DEF_STAGES = ["final.def", "route.def", "place.def", "floorplan.def"]

# Targets of the specification
# Utilization is counted as sign-off counts it: standard cells, taps and macros over the core, without
# fill and decap. The partition is sized for 46% at the floorplan, from the synthesized netlist and its
# taps, so the target is judged there. Later stages add the clock tree and repair buffers, and their
# figure is reported alongside.
TARGET_UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 2.0
SLVT_LIMIT = 32.0
CHANNEL_LIMIT = 12.0
PARTITION_ASPECT = 2.0
TOP_ASPECT = 3.0
SHAPE_TOLERANCE = 0.01
PARTITION_MASTER = "mrg_partition"
PARTITION_COUNT = 4

# Port edges by level, first pattern that matches the start of the name
# Partition 3 lies under the notch, so its chains (scan_in and scan_out 30 to 37) leave on the east edge.
PIN_EDGES = {
    "mrg_partition": [
        ("insn_", {"south"}),
        ("", {"north"}),
    ],
    "mrg_top": [
        ("reply_", {"west"}),
        ("cfg_", {"west"}),
        ("insn_", {"south"}),
        ("clk", {"north"}),
        ("rst_n", {"north"}),
        (r"scan_(in|out)\[3[0-7]\]$", {"east"}),
        ("scan_", {"north"}),
    ],
}

results = []


def say(text):
    print(f"measure: {text}", flush=True)


def judge(name, value, unit, limit, passed):
    verdict = "INFO" if passed is None else ("PASS" if passed else "FAIL")
    results.append({"name": name, "value": value, "unit": unit, "limit": limit, "verdict": verdict})
    shown = f"{value:.3f}" if isinstance(value, float) else str(value)
    say(f"{verdict} {name}: {shown}{' ' + unit if unit else ''}{', limit ' + limit if limit else ''}")


# Libraries

def library_lefs(level):
    script = (
        "source flow/lib/libraries.tcl\n"
        f"source flow/{level}/setup.tcl\n"
        "set files [concat [list $tech_lef] $cell_lefs]\n"
        "foreach macro $level_macros { if {$macro ni $hardened_blocks} { lappend files $macro_lef($macro) } }\n"
        "puts [join $files \\n]\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    return result.stdout.split()


def read_lef(path, masters):
    name = None
    entry = {}
    with open(path) as handle:
        for line in handle:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                name = fields[1]
                entry = {}
            elif name is None:
                continue
            elif fields[0] == "CLASS" and "class" not in entry:
                entry["class"] = " ".join(fields[1:])
            elif fields[0] == "SIZE" and "width" not in entry:
                entry["width"] = float(fields[1])
                entry["height"] = float(fields[3])
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == name:
                if "class" in entry and "width" in entry:
                    masters[name] = entry
                name = None


# Layout

def read_def(path):
    layout = {"components": [], "pins": [], "rows": []}
    section = None
    pending = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout["dbu"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    layout["die"] = points
                elif line.startswith("ROW "):
                    fields = line.split()
                    layout["rows"].append({"site": fields[2], "x": int(fields[3]), "y": int(fields[4]),
                                           "count": int(fields[7]), "step": int(fields[11])})
                elif line.startswith("COMPONENTS "):
                    section = "components"
                elif line.startswith("PINS "):
                    section = "pins"
                continue
            if line.startswith("END "):
                section = None
                pending = ""
                continue
            pending += line
            if not line.rstrip().endswith(";"):
                continue
            entry = pending
            pending = ""
            if section == "components":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
                layout["components"].append({
                    "name": found.group(1), "master": found.group(2),
                    "location": (int(place.group(2)), int(place.group(3))) if place else None,
                    "orient": place.group(4) if place else None})
            elif section == "pins":
                found = re.match(r"\s*-\s+(\S+)", entry)
                use = re.search(r"\+\s+USE\s+(\S+)", entry)
                place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                layout["pins"].append({"name": found.group(1), "use": use.group(1) if use else "SIGNAL",
                                       "location": (int(place.group(2)), int(place.group(3))) if place else None})
    return layout


def floorplan_utilization(def_path, masters, core_area):
    # Read the floorplan stage beside the measured layout
    path = os.path.join(os.path.dirname(def_path), "floorplan.def")
    if not os.path.exists(path):
        say(f"floorplan_utilization: {path} is missing")
        return None
    total = 0.0
    for part in read_def(path)["components"]:
        master = masters[part["master"]]
        if master["class"] in ("CORE SPACER", "CORE ANTENNACELL"):
            continue
        total += master["width"] * master["height"]
    return 100.0 * total / core_area


def polygon_edges(points):
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]


# Name each die edge by the side it faces, with the notch's edges apart
def edge_names(points, box):
    names = []
    for (x0, y0), (x1, y1) in polygon_edges(points):
        if x0 == x1:
            side = "west" if x0 == box.left else ("east" if x0 == box.right else "notch_west")
        else:
            side = "south" if y0 == box.bottom else ("north" if y0 == box.top else "notch_south")
        names.append(((x0, y0), (x1, y1), side))
    return names


def nearest_edge(point, edges):
    best = None
    for (x0, y0), (x1, y1), side in edges:
        nx = min(max(point[0], min(x0, x1)), max(x0, x1))
        ny = min(max(point[1], min(y0, y1)), max(y0, y1))
        distance = abs(point[0] - nx) + abs(point[1] - ny)
        if best is None or distance < best[0]:
            best = (distance, side)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["mrg_partition", "mrg_top"])
    parser.add_argument("--def", dest="def_path", help="layout (default: latest of final, route, place, floorplan)")
    parser.add_argument("--json", help="results (default: build/LEVEL/measure.json)")
    args = parser.parse_args()

    build = os.path.join("build", args.level)
    def_path = args.def_path
    if def_path is None:
        def_path = next((os.path.join(build, name) for name in DEF_STAGES
                         if os.path.exists(os.path.join(build, name))), None)
    if def_path is None or not os.path.exists(def_path):
        say(f"FAIL, no layout of {args.level} in {build}")
        return 1
    stage = os.path.basename(def_path).split(".")[0]
    if stage == "floorplan":
        say("only the floorplan exists, so cell figures count unplaced cells")

    # Read the flow's libraries, then the kit's other flavours for any master left over
    masters = {}
    lefs = library_lefs(args.level)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
    lefs += [path for path in sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef"))) if path not in lefs]
    partition_lef = os.path.join("build", PARTITION_MASTER, "abstract", f"{PARTITION_MASTER}.lef")
    if args.level == "mrg_top" and os.path.exists(partition_lef):
        lefs.append(partition_lef)
    for path in lefs:
        read_lef(path, masters)
    say(f"read {len(lefs)} LEF files, {len(masters)} masters")

    say(f"reading {def_path}")
    layout = read_def(def_path)
    dbu = layout["dbu"]
    unknown = sorted({part["master"] for part in layout["components"]} - set(masters))
    if unknown:
        say(f"FAIL, no LEF for {', '.join(unknown[:5])}")
        return 1

    # Measure the die and core
    # The core is the die inset by the rows' margin, so that a notched die keeps its notch.
    die = kdb.Polygon([kdb.Point(x, y) for x, y in layout["die"]]) if len(layout["die"]) > 2 \
        else kdb.Polygon(kdb.Box(*layout["die"][0], *layout["die"][1]))
    box = die.bbox()
    margin_x = min(row["x"] for row in layout["rows"]) - box.left
    margin_y = min(row["y"] for row in layout["rows"]) - box.bottom
    core = kdb.Region(die).sized(-margin_x, -margin_y, 2)
    core_box = core.bbox()
    core_area = core.area() / dbu ** 2
    judge("die_width", box.width() / dbu, "um", "", None)
    judge("die_height", box.height() / dbu, "um", "", None)
    judge("die_area", die.area() / dbu ** 2, "um2", "", None)
    judge("core_width", core_box.width() / dbu, "um", "", None)
    judge("core_height", core_box.height() / dbu, "um", "", None)
    judge("core_area", core_area, "um2", "", None)
    judge("core_margin", margin_x / dbu, "um", "", None)

    # Count cells by kind and threshold flavour
    counts = {"standard": 0, "tap": 0, "fill": 0, "macro": 0, "slvt": 0, "lvt": 0, "rvt": 0}
    areas = {"standard": 0.0, "tap": 0.0, "macro": 0.0}
    unplaced = 0
    for part in layout["components"]:
        master = masters[part["master"]]
        area = master["width"] * master["height"]
        if part["location"] is None:
            unplaced += 1
        if master["class"].startswith("BLOCK"):
            kind = "macro"
        elif master["class"] == "CORE WELLTAP":
            kind = "tap"
        elif master["class"] in ("CORE SPACER", "CORE ANTENNACELL"):
            kind = "fill"
        else:
            kind = "standard"
        counts[kind] += 1
        if kind in areas:
            areas[kind] += area
        if kind == "standard":
            flavour = part["master"].rsplit("_", 1)[-1]
            counts[{"SL": "slvt", "L": "lvt", "R": "rvt"}.get(flavour, "rvt")] += 1
    for kind in ("standard", "tap", "fill", "macro"):
        judge(f"{kind}_cells", counts[kind], "", "", None)
    judge("unplaced_cells", unplaced, "", "", None)
    judge("standard_cell_area", areas["standard"], "um2", "", None)
    judge("macro_area", areas["macro"], "um2", "", None)
    for flavour in ("rvt", "lvt", "slvt"):
        judge(f"{flavour}_cells", counts[flavour], "", "", None)

    utilization = 100.0 * sum(areas.values()) / core_area
    judge("utilization", utilization, "%", "", None)
    if args.level == "mrg_partition":
        sized = floorplan_utilization(def_path, masters, core_area)
        judge("floorplan_utilization", sized, "%",
              f"{TARGET_UTILIZATION:.0f} +/- {UTILIZATION_TOLERANCE:.0f}",
              sized is not None and abs(sized - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE)
    slvt = 100.0 * counts["slvt"] / max(counts["standard"], 1)
    judge("slvt_share", slvt, "%", f"at most {SLVT_LIMIT:.0f}", slvt <= SLVT_LIMIT)

    # Check the outline's shape
    # The partition's 2:1 is held on the core, which the flow sizes, as the floorplan check does.
    if args.level == "mrg_partition":
        aspect = core_box.width() / core_box.height()
        judge("core_aspect", aspect, "", f"{PARTITION_ASPECT:.0f}:1 +/- 1%",
              abs(aspect - PARTITION_ASPECT) <= SHAPE_TOLERANCE * PARTITION_ASPECT)
        judge("die_aspect", box.width() / box.height(), "", "", None)
    else:
        aspect = box.width() / box.height()
        judge("die_aspect", aspect, "", f"{TOP_ASPECT:.0f}:1 +/- 1%",
              abs(aspect - TOP_ASPECT) <= SHAPE_TOLERANCE * TOP_ASPECT)
        measure_top(layout, die, box, dbu, masters)

    # Check the port edges
    edges = edge_names(layout["die"], box)
    misplaced = []
    checked = 0
    on_notch = 0
    for pin in layout["pins"]:
        if pin["use"] in ("POWER", "GROUND") or pin["location"] is None:
            continue
        distance, side = nearest_edge(pin["location"], edges)
        name = pin["name"].replace("\\", "")
        if side.startswith("notch"):
            on_notch += 1
        for pattern, allowed in PIN_EDGES[args.level]:
            if re.match(pattern, name):
                checked += 1
                if side not in allowed or distance > dbu:
                    misplaced.append(f"{name} ({side})")
                break
    judge("pins_on_expected_edge", checked - len(misplaced), f"of {checked}", "all",
          checked > 0 and not misplaced)
    if misplaced:
        say(f"misplaced pins: {', '.join(misplaced[:6])}{' ...' if len(misplaced) > 6 else ''}")
    if args.level == "mrg_top":
        judge("pins_on_notch_edges", on_notch, "", "none", on_notch == 0)
        notch_x = next((x0 for (x0, _), _, side in edges if side == "notch_west"), None)
        if notch_x is not None:
            east = [pin["name"] for pin in layout["pins"] if pin["use"] not in ("POWER", "GROUND")
                    and pin["location"] and pin["name"].startswith(("clk", "rst_n", "scan_"))
                    and nearest_edge(pin["location"], edges)[1] == "north" and pin["location"][0] > notch_x]
            judge("north_pins_east_of_notch_start", len(east), "", "none", not east)

    # Write the results
    json_path = args.json or os.path.join(build, "measure.json")
    failures = [result["name"] for result in results if result["verdict"] == "FAIL"]
    with open(json_path, "w") as handle:
        json.dump({"level": args.level, "layout": def_path, "stage": stage, "figures": results,
                   "failures": failures}, handle, indent=2)
        handle.write("\n")
    say(f"wrote {json_path}")
    if failures:
        say(f"FAIL, {len(failures)} figures: {', '.join(failures)}")
        return 1
    say(f"PASS, {sum(result['verdict'] == 'PASS' for result in results)} figures within their limits")
    return 0


def measure_top(layout, die, box, dbu, masters):
    # Find the notch as the part of the bounding box outside the die
    notch = kdb.Region(box) - kdb.Region(die)
    if notch.is_empty():
        judge("notch", "none", "", "one third of the width by half the height", False)
    else:
        notch_box = notch.bbox()
        width_share = notch_box.width() / box.width()
        height_share = notch_box.height() / box.height()
        corner = "northeast" if notch_box.right == box.right and notch_box.top == box.top else "elsewhere"
        judge("notch_width", notch_box.width() / dbu, "um", f"{box.width() / dbu / 3:.3f} +/- 1%",
              abs(width_share - 1 / 3) <= SHAPE_TOLERANCE / 3)
        judge("notch_height", notch_box.height() / dbu, "um", f"{box.height() / dbu / 2:.3f} +/- 1%",
              abs(height_share - 1 / 2) <= SHAPE_TOLERANCE / 2)
        judge("notch_corner", corner, "", "northeast", corner == "northeast")
        judge("notch_origin", f"({notch_box.left / dbu:.3f}, {notch_box.bottom / dbu:.3f})", "um", "", None)

    # Measure the partition row
    partitions = sorted((part for part in layout["components"] if part["master"] == PARTITION_MASTER),
                        key=lambda part: part["location"][0] if part["location"] else 0)
    judge("partition_count", len(partitions), "", f"{PARTITION_COUNT}", len(partitions) == PARTITION_COUNT)
    if not partitions or any(part["location"] is None for part in partitions):
        return
    master = masters[PARTITION_MASTER]
    width = round(master["width"] * dbu)
    height = round(master["height"] * dbu)
    boxes = []
    for part in partitions:
        x, y = part["location"]
        turned = part["orient"] in ("E", "W", "FE", "FW")
        boxes.append(kdb.Box(x, y, x + (height if turned else width), y + (width if turned else height)))
        judge(f"position_{part['name']}", f"({x / dbu:.3f}, {y / dbu:.3f}) {part['orient']}", "um", "", None)
    names = [part["name"] for part in partitions]
    judge("partition_order", " ".join(names), "", "u_partition_0 to 3 west to east",
          names == [f"u_partition_{index}" for index in range(PARTITION_COUNT)])
    for west, east, west_box, east_box in zip(names, names[1:], boxes, boxes[1:]):
        channel = (east_box.left - west_box.right) / dbu
        judge(f"channel_{west}_{east}", channel, "um", f"0 to {CHANNEL_LIMIT:.0f}", 0 < channel <= CHANNEL_LIMIT)
    rows = len({part_box.bottom for part_box in boxes})
    judge("partition_row_heights", rows, "", "1", rows == 1)
    judge("partition_row_to_south_edge", (min(part_box.bottom for part_box in boxes) - box.bottom) / dbu, "um",
          "", None)
    outside = [name for name, part_box in zip(names, boxes)
               if not (kdb.Region(part_box) - kdb.Region(die)).is_empty()]
    judge("partitions_inside_die", len(boxes) - len(outside), f"of {len(boxes)}", "all", not outside)


if __name__ == "__main__":
    sys.exit(main())
