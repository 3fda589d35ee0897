#!/usr/bin/env python3
"""SLVT share of the standard cells of a level, and of the whole block at the top."""

import argparse
import collections
import re
import sys

import layout

SLVT_MAX = 25.0
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def count_flavours(design, masters):
    counts = collections.Counter()
    blocks = collections.Counter()
    for component in design.components:
        master = masters.get(component.master)
        if master is None:
            layout.fail(f"{design.path}: master {component.master} of {component.name} is in no LEF read")
        if master.is_block:
            blocks[master.name] += 1
            continue
        if master.is_physical_only:
            continue
        match = FLAVOUR.search(master.name)
        if not match:
            layout.fail(f"{design.path}: cell {component.name} of {master.name} has no threshold flavour")
        counts[match.group(1)] += 1
    if not sum(counts.values()):
        layout.fail(f"{design.path}: no standard cells")
    return counts, blocks


def share_text(counts):
    total = sum(counts.values())
    share = 100.0 * counts["SL"] / total
    text = f"{share:.1f}% of {total} cells (LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}; at most {SLVT_MAX:.0f}%)"
    return share, text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the level's DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--engine-def", help="the engine's DEF, counted once for each engine placed at the top")
    parser.add_argument("--engine-master", default="tile_engine")
    args = parser.parse_args()

    masters, _ = layout.read_lef(args.lef)
    design = layout.read_def(layout.def_of(args.def_path))
    print(f"{args.level}: {design.path}")
    counts, blocks = count_flavours(design, masters)
    share, text = share_text(counts)
    passed = layout.verdict(share <= SLVT_MAX, f"slvt_share/{args.level}", text)

    engines = blocks.get(args.engine_master, 0)
    if engines:
        if not args.engine_def:
            layout.fail(f"{engines} engines placed, but no engine DEF given")
        engine = layout.read_def(layout.def_of(args.engine_def))
        print(f"engine: {engine.path}, {engines} placed")
        engine_counts, _ = count_flavours(engine, masters)
        passed &= layout.verdict(share_text(engine_counts)[0] <= SLVT_MAX, "slvt_share/engine", share_text(engine_counts)[1])
        whole = collections.Counter(counts)
        for flavour, number in engine_counts.items():
            whole[flavour] += engines * number
        share, text = share_text(whole)
        passed &= layout.verdict(share <= SLVT_MAX, "slvt_share/block", f"{text}, the top with {engines} engines")
    elif args.engine_def:
        layout.fail(f"an engine DEF is given, but {args.def_path} places no {args.engine_master}")

    print(f"slvt share of {args.level}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (layout.CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL  {error}")
        print("slvt share: FAIL, the check could not run")
        sys.exit(1)
