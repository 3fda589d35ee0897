#!/usr/bin/env python3
"""The top's four engines: a 2 x 2 array, mirrored, with narrow channels between them."""

import argparse
import re
import sys

import layout

CHANNEL_MAX = 10.0

# The west column keeps R0 with its port edge west, the east column is mirrored
# about y (MY) with it east, and the south row is mirrored about x on top of
# that, so every engine's macros sit at the array's outer corners.
ORIENTATION = {"nw": "N", "ne": "FN", "sw": "FS", "se": "S"}
DEF_NAMES = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def port_edge(master, orient):
    """The side of the placed engine that is nearest the mean of its signal pins."""
    points = []
    for pin in master.pins.values():
        if pin["use"] != "SIGNAL":
            continue
        for _, x0, y0, x1, y1 in pin["rects"]:
            points.append(layout.transform(((x0 + x1) / 2, (y0 + y1) / 2), master, orient))
    if not points:
        layout.fail(f"{master.name} has no signal pin shapes")
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    width, height = (master.width, master.height) if orient in ("N", "S", "FN", "FS") else (master.height, master.width)
    gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(gaps, key=gaps.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="the top's DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--engine-master", default="tile_engine")
    args = parser.parse_args()

    masters, _ = layout.read_lef(args.lef)
    design = layout.read_def(layout.def_of(args.def_path))
    if args.engine_master not in masters:
        layout.fail(f"no LEF of {args.engine_master}")
    master = masters[args.engine_master]
    engines = [component for component in design.components if component.master == args.engine_master]
    print(f"fec: {design.path}, engine {master.width:.3f} x {master.height:.3f} um")
    passed = layout.verdict(len(engines) == 4, "engine_array/count", f"{len(engines)} engines placed (4 wanted)")
    if len(engines) != 4:
        print("engine array: FAIL")
        return 1

    boxes = {}
    for engine in engines:
        if engine.status not in ("PLACED", "FIXED"):
            layout.fail(f"engine {engine.name} is not placed")
        boxes[engine.name] = layout.placed_box(design, engine, master)
    lefts = sorted({round(box[0], 3) for box in boxes.values()})
    bottoms = sorted({round(box[1], 3) for box in boxes.values()})
    aligned = len(lefts) == 2 and len(bottoms) == 2 and \
        len({(round(box[0], 3), round(box[1], 3)) for box in boxes.values()}) == 4
    passed &= layout.verdict(aligned, "engine_array/grid",
                             f"lower-left corners at x {', '.join(f'{x:.3f}' for x in lefts)} and y {', '.join(f'{y:.3f}' for y in bottoms)} um")
    if not aligned:
        print("engine array: FAIL")
        return 1

    # channels between the columns in each row, and between the rows in each column
    def at(column, row):
        for name, box in boxes.items():
            if round(box[0], 3) == lefts[column] and round(box[1], 3) == bottoms[row]:
                return name
    position = {}
    for column, east_west in enumerate(("w", "e")):
        for row, north_south in enumerate(("s", "n")):
            position[north_south + east_west] = at(column, row)
    for row in ("s", "n"):
        west, east = boxes[position[row + "w"]], boxes[position[row + "e"]]
        gap = east[0] - west[2]
        passed &= layout.verdict(0.0 < gap <= CHANNEL_MAX, f"engine_array/channel_{row}",
                                 f"{gap:.3f} um between {position[row + 'w']} and {position[row + 'e']} (at most {CHANNEL_MAX:.0f})")
    for column in ("w", "e"):
        south, north = boxes[position["s" + column]], boxes[position["n" + column]]
        gap = north[1] - south[3]
        passed &= layout.verdict(0.0 < gap <= CHANNEL_MAX, f"engine_array/channel_{column}",
                                 f"{gap:.3f} um between {position['s' + column]} and {position['n' + column]} (at most {CHANNEL_MAX:.0f})")

    by_name = {component.name: component for component in engines}
    for quadrant in ("nw", "ne", "sw", "se"):
        name = position[quadrant]
        orient = by_name[name].orient
        match = re.search(r"_(nw|ne|sw|se)$", name)
        passed &= layout.verdict(match is not None and match.group(1) == quadrant, f"engine_array/place_{quadrant}",
                                 f"{name} stands in the {quadrant} quadrant")
        passed &= layout.verdict(orient == ORIENTATION[quadrant], f"engine_array/orientation_{quadrant}",
                                 f"{name} at {DEF_NAMES.get(orient, orient)} (wanted {DEF_NAMES[ORIENTATION[quadrant]]})")
        edge = port_edge(master, orient)
        wanted = "west" if quadrant.endswith("w") else "east"
        passed &= layout.verdict(edge == wanted, f"engine_array/port_edge_{quadrant}",
                                 f"{name}'s ports face {edge} (wanted {wanted}, toward its map macros)")

    print(f"engine array: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (layout.CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  {error}")
        print("engine array: FAIL, the check could not run")
        sys.exit(1)
