#!/usr/bin/env python3
"""Engine utilization at the floorplan and in the level's latest layout."""

import argparse
import sys

import layout

PLANNED = 66.0
BAND = 2.0


def areas(design, masters, sites):
    x0, y0, x1, y1 = layout.core_box(design, sites)
    core = (x1 - x0) * (y1 - y0)
    cells = taps = macros = 0.0
    count = 0
    for component in design.components:
        master = masters.get(component.master)
        if master is None:
            layout.fail(f"{design.path}: master {component.master} of {component.name} is in no LEF read")
        area = master.width * master.height
        if master.is_block:
            if component.status not in ("PLACED", "FIXED"):
                layout.fail(f"{design.path}: macro {component.name} is not placed")
            bx0, by0, bx1, by1 = layout.placed_box(design, component, master)
            inside = max(0.0, min(bx1, x1) - max(bx0, x0)) * max(0.0, min(by1, y1) - max(by0, y0))
            macros += inside
        elif master.is_physical_only:
            if master.kind == "CORE WELLTAP":
                taps += area
        else:
            cells += area
            count += 1
    if count == 0:
        layout.fail(f"{design.path}: no standard cells")
    free = core - macros
    return {
        "core": core, "macros": macros, "free": free, "cells": cells, "taps": taps, "count": count,
        "free_share": 100.0 * cells / free,
        "outline_share": 100.0 * (cells + macros) / core,
    }


def describe(name, path, figures):
    print(f"{name}: {path}")
    print(f"  core {figures['core']:.1f} um2, macros {figures['macros']:.1f}, free {figures['free']:.1f}")
    print(f"  {figures['count']} standard cells {figures['cells']:.1f} um2, taps {figures['taps']:.1f} um2")
    print(f"  cells over the free area {figures['free_share']:.1f}%, cells and macros over the core {figures['outline_share']:.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, with the scan netlist and macros placed")
    parser.add_argument("--final", required=True, help="DEF of the level's latest layout")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    masters, sites = layout.read_lef(args.lef)
    floorplan = layout.read_def(args.floorplan)
    latest = layout.read_def(layout.def_of(args.final))
    planned = areas(floorplan, masters, sites)
    final = areas(latest, masters, sites)
    describe("floorplan", floorplan.path, planned)
    describe("latest", latest.path, final)

    if abs(planned["core"] - final["core"]) > 0.01 or abs(planned["macros"] - final["macros"]) > 0.01:
        layout.fail("the core or the macros differ between the floorplan and the latest layout")

    growth = 100.0 * (final["cells"] / planned["cells"] - 1.0)
    passed = layout.verdict(abs(planned["outline_share"] - PLANNED) <= BAND, "utilization/floorplan",
                            f"{planned['outline_share']:.1f}% (planned {PLANNED:.0f}% within {BAND:.0f})")
    passed &= layout.verdict(final["outline_share"] >= PLANNED - BAND, "utilization/latest",
                             f"{final['outline_share']:.1f}% (at least {PLANNED - BAND:.0f}%), "
                             f"cell area {growth:+.1f}% from the floorplan, "
                             f"cells over the free area {planned['free_share']:.1f}% to {final['free_share']:.1f}%")
    print(f"engine utilization: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (layout.CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  {error}")
        print("engine utilization: FAIL, the check could not run")
        sys.exit(1)
