#!/usr/bin/env python3
"""Fail on negative placed slack at a level unless signoff/pending lists it.

Reads build/flow/LEVEL/reports/3_3_place.slack (lines 'worst slack max N', 'worst slack min N',
'tns max N') and the pending list. A negative setup slack needs the row LEVEL_place_setup and a
negative hold slack the row LEVEL_place_hold."""

import re
import sys


def read_slack(path):
    figures = {}
    with open(path) as report:
        for line in report:
            match = re.fullmatch(r"(worst slack max|worst slack min|tns max)\s+(-?[0-9.]+)", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
    for needed in ("worst slack max", "worst slack min"):
        if needed not in figures:
            raise SystemExit(f"FAIL  {path}: no line '{needed}'")
    return figures


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_slack.py LEVEL SLACK_REPORT PENDING")
    level, report, pending_path = sys.argv[1:]
    figures = read_slack(report)
    pending = read_pending(pending_path)
    failed = False
    for figure, key in (("worst slack max", f"{level}_place_setup"), ("worst slack min", f"{level}_place_hold")):
        slack = figures[figure]
        if slack >= 0:
            print(f"PASS  {key}: {slack:+.1f} ps")
        elif key in pending:
            print(f"OPEN  {key}: {slack:+.1f} ps, listed in {pending_path}")
        else:
            print(f"FAIL  {key}: {slack:+.1f} ps and not listed in {pending_path}")
            failed = True
    sys.exit(1 if failed else 0)


main()
