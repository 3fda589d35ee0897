#!/usr/bin/env python3
"""Verdict of flat timing over the top and its engines, from one summary a mode and corner."""

import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
NUMBERS = ("unannotated", "untimed", "setup_wns", "setup_tns", "hold_wns", "hold_tns", "crossing_setup_wns", "crossing_hold_wns")
TEXTS = ("mode", "corner", "clocks", "parasitics_fec", "parasitics_tile_engine")


class CheckError(Exception):
    pass


def read_summary(path):
    if not os.path.isfile(path):
        raise CheckError(f"no summary {path}: its session failed (see its log beside it)")
    figures = {}
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            match = re.fullmatch(r"(\w+) (.+)", line.strip())
            if not match or match.group(1) not in NUMBERS + TEXTS:
                raise CheckError(f"{path}:{number}: unread line '{line.strip()}'")
            key, value = match.groups()
            figures[key] = float(value) if key in NUMBERS else value
    missing = [key for key in NUMBERS + TEXTS if key not in figures]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summaries", nargs="+")
    args = parser.parse_args()

    runs = {}
    for path in args.summaries:
        figures = read_summary(path)
        runs[(figures["mode"], figures["corner"])] = (path, figures)
    absent = [f"{mode} at {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in runs]
    if absent:
        raise CheckError(f"no flat timing of {', '.join(absent)}")

    first = runs[(MODES[0], CORNERS[0])][1]
    print(f"parasitics: top {first['parasitics_fec']}; engines {first['parasitics_tile_engine']}")
    print(f"clocks: {first['clocks']}")
    print(f"drivers of nets without loads and tie cells, left without parasitics: {first['untimed']:.0f}")
    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>9} {'hold TNS':>10} "
          f"{'crossing setup':>15} {'crossing hold':>14}   (ps)")
    passed = True
    for mode in MODES:
        for corner in CORNERS:
            path, figures = runs[(mode, corner)]
            print(f"{mode:6} {corner:6} {figures['setup_wns']:10.1f} {figures['setup_tns']:12.1f} {figures['hold_wns']:9.1f} "
                  f"{figures['hold_tns']:10.1f} {figures['crossing_setup_wns']:15.1f} {figures['crossing_hold_wns']:14.1f}")
    for mode in MODES:
        for corner in CORNERS:
            path, figures = runs[(mode, corner)]
            name = f"flat_timing/{mode}/{corner}"
            annotated = figures["unannotated"] == 0
            met = figures["setup_wns"] >= 0 and figures["hold_wns"] >= 0
            ok = annotated and met
            passed &= ok
            reasons = []
            if not annotated:
                reasons.append(f"{figures['unannotated']:.0f} drivers without parasitics")
            if figures["setup_wns"] < 0:
                reasons.append(f"setup {figures['setup_wns']:.1f} ps")
            if figures["hold_wns"] < 0:
                reasons.append(f"hold {figures['hold_wns']:.1f} ps")
            text = ", ".join(reasons) if reasons else "setup and hold met"
            print(f"{'PASS' if ok else 'FAIL'}  {name}: {text}; worst crossing paths in {path[:-len('.summary')]}.paths")
    print(f"flat timing: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        print("flat timing: FAIL, the check could not run")
        sys.exit(1)
