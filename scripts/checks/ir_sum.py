#!/usr/bin/env python3
"""Static IR drop of the top and the engine, summed per rail.

An engine's cells see the top's drop at the engine's supply pins plus the
engine's own drop from there, so the two worst drops add."""

import argparse
import json
import os
import re
import sys

RAIL_MAX = 3.0
RAILS = ("VDD", "VSS")


class CheckError(Exception):
    pass


def read_estimate(path):
    """Percentage drop per net from the flow's IR report."""
    patterns = {
        "net": re.compile(r"Net\s*:\s*(\S+)"),
        "supply": re.compile(r"Supply voltage\s*:\s*(\S+) V"),
        "voltage": re.compile(r"Worstcase voltage\s*:\s*(\S+) V"),
        "drop": re.compile(r"Worstcase IR drop\s*:\s*(\S+) V"),
        "percent": re.compile(r"Percentage drop\s*:\s*(\S+) %"),
    }
    drops = {}
    net = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.strip()
            if not line:
                continue
            for key, pattern in patterns.items():
                match = pattern.fullmatch(line)
                if match:
                    break
            else:
                raise CheckError(f"{path}:{number}: unread line '{line}'")
            if key == "net":
                net = match.group(1)
            elif net is None:
                raise CheckError(f"{path}:{number}: a figure before any net")
            elif key == "percent":
                drops[net] = float(match.group(1))
    return drops


def read_signoff(path):
    """Percentage drop per net from sign-off's report, where its ir check ran."""
    with open(path) as file:
        report = json.load(file)
    check = report.get("checks", {}).get("ir")
    if check is None:
        return None
    if check.get("status") not in ("pass", "fail"):
        raise CheckError(f"{path}: the ir check has status '{check.get('status')}'")
    drops = {}
    for item in check.get("items", []):
        for rail in RAILS:
            if rail in item.get("name", ""):
                match = re.search(r"(-?[0-9.]+)\s*%", item.get("text", ""))
                if not match:
                    raise CheckError(f"{path}: unread ir item '{item.get('name')}: {item.get('text')}'")
                drops[rail] = float(match.group(1))
    if set(drops) != set(RAILS):
        # Only the worst net is given: take it for both rails, which can only overstate.
        worst = report.get("figures", {}).get("ir_drop_pct", check.get("figures", {}).get("ir_drop_pct"))
        if worst is None:
            raise CheckError(f"{path}: the ir check gives no drop for {', '.join(sorted(set(RAILS) - set(drops)))}")
        for rail in RAILS:
            drops.setdefault(rail, float(worst))
    return drops


def level_drops(name, report_json, estimate):
    if report_json and os.path.isfile(report_json):
        drops = read_signoff(report_json)
        if drops is not None:
            print(f"{name}: sign-off's ir figures, {report_json}")
            return drops
    if not estimate or not os.path.isfile(estimate):
        raise CheckError(f"{name}: no sign-off ir figures and no IR report {estimate}")
    print(f"{name}: the flow's static estimate, {estimate}")
    return read_estimate(estimate)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-report", help="sign-off's report.json of the top")
    parser.add_argument("--top-ir", help="the flow's IR report of the top")
    parser.add_argument("--engine-report", help="sign-off's report.json of the engine")
    parser.add_argument("--engine-ir", help="the flow's IR report of the engine")
    args = parser.parse_args()

    top = level_drops("fec", args.top_report, args.top_ir)
    engine = level_drops("tile_engine", args.engine_report, args.engine_ir)
    passed = True
    for rail in RAILS:
        for name, drops in (("fec", top), ("tile_engine", engine)):
            if rail not in drops:
                raise CheckError(f"{name}: no drop for {rail}")
        total = top[rail] + engine[rail]
        ok = total <= RAIL_MAX
        passed &= ok
        print(f"{'PASS' if ok else 'FAIL'}  ir_sum/{rail}: {total:.2f}% (top {top[rail]:.2f}% + engine {engine[rail]:.2f}%; at most {RAIL_MAX:.0f}%)")
    print(f"summed IR drop: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL  {error}")
        print("summed IR drop: FAIL, the check could not run")
        sys.exit(1)
