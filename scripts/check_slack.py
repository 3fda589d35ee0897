#!/usr/bin/env python3
"""Fail on negative slack or router violations of a level that signoff/pending does not list.

Placed (3_3_place): setup only, key LEVEL_place_setup, since the flow repairs
hold from the clock tree on. Routed (5_3_eco, 6_1_finish, and eco_5_finish of
the overflow ECO, whose level is fec_eco): setup and hold at
every corner of the stage's path report, keys LEVEL_routed_setup and
LEVEL_routed_hold, and the router's last violation report, key LEVEL_router_drc."""

import os
import re
import sys

PLACED = ("3_3_place",)
ROUTED = ("5_3_eco", "6_1_finish", "eco_5_finish")

# the router's reports, first to last; a later one counts where it is newer
ROUTER_REPORTS = ("5_2_drt.drc", "5_3_eco.drc", "eco_3_route.drc", "eco_4_repair.drc")


class CheckError(Exception):
    pass


def read_summary(path):
    """The worst slacks, the TNS and the per-corner group tables of a .slack report."""
    figures = {}
    tables = {}
    corner = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            match = re.fullmatch(r"(worst slack max|worst slack min|tns max)\s+(-?[0-9.]+)", text)
            if match:
                figures[match.group(1)] = float(match.group(2))
                continue
            match = re.fullmatch(r"corner (\w+)", text)
            if match:
                corner = match.group(1)
                tables[corner] = []
                continue
            match = re.fullmatch(r"(\S.*?)\s+(-?[0-9.]+)", text)
            if match and corner is not None:
                tables[corner].append(float(match.group(2)))
                continue
            if (not text or re.fullmatch(r"Group\s+Slack|-+", text) or text.startswith("Design area ")
                    or re.match(r"\[(INFO|WARNING) [A-Z]+-\d+\]", text)):
                continue
            raise CheckError(f"{path}:{number}: unread line '{text}'")
    for needed in ("worst slack max", "worst slack min"):
        if needed not in figures:
            raise CheckError(f"{path}: no line '{needed}'")
    return figures, tables


def read_paths(path):
    """Worst slack by corner, path type (max, min) and group, from the stage's full path report."""
    worst = {}
    path_fields = None

    def close(fields, number):
        if fields is None:
            return
        missing = [key for key in ("group", "type", "corner", "slack") if key not in fields]
        if missing:
            raise CheckError(f"{path}: the path ending before line {number} gives no {', '.join(missing)}")
        key = (fields["corner"], fields["type"], fields["group"])
        worst[key] = min(worst.get(key, fields["slack"]), fields["slack"])

    with open(path) as report:
        number = 0
        for number, line in enumerate(report, 1):
            text = line.strip()
            if text.startswith("Startpoint:"):
                close(path_fields, number)
                path_fields = {}
            elif path_fields is None:
                if text:
                    raise CheckError(f"{path}:{number}: unread line '{text}' before the first path")
            elif match := re.fullmatch(r"Path Group: (.+)", text):
                path_fields["group"] = match.group(1).strip()
            elif match := re.fullmatch(r"Path Type: (max|min)", text):
                path_fields["type"] = match.group(1)
            elif match := re.fullmatch(r"Corner: (\w+)", text):
                path_fields["corner"] = match.group(1)
            elif match := re.fullmatch(r"(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", text):
                path_fields["slack"] = float(match.group(1))
        close(path_fields, number + 1)
    if not worst:
        raise CheckError(f"{path}: no timed path")
    return worst


def read_router_report(path):
    """Number of violations in the router's DRC report; an empty report holds none."""
    count = 0
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            if not text:
                continue
            if text.startswith("violation type:"):
                count += 1
            elif count and re.match(r"(srcs:|bbox = |comment:|congestion information:)", text):
                continue
            else:
                raise CheckError(f"{path}:{number}: unread line '{text}'")
    return count


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def judge(key, figure, text, pending, pending_path):
    """One verdict line; returns False for a miss that the pending list does not hold."""
    if figure >= 0:
        print(f"PASS  {key}: {text}")
        return True
    if key in pending:
        print(f"OPEN  {key}: {text}, listed in {pending_path}")
        return True
    print(f"FAIL  {key}: {text} and not listed in {pending_path}")
    return False


def placed(level, summary_path, pending, pending_path):
    figures, _ = read_summary(summary_path)
    setup = figures["worst slack max"]
    print(f"note  {level} placed hold {figures['worst slack min']:+.1f} ps, not judged before the clock tree")
    return judge(f"{level}_place_setup", setup, f"{setup:+.1f} ps", pending, pending_path)


def routed(level, summary_path, pending, pending_path):
    reports = os.path.dirname(summary_path)
    stage = os.path.basename(summary_path)[:-len(".slack")]
    figures, tables = read_summary(summary_path)
    worst = read_paths(os.path.join(reports, f"{stage}.rpt"))

    # The summary and the path report come from one session, so every
    # corner's group table must hold exactly the worst slack of each group.
    order = {"slow": 0, "typical": 1, "fast": 2}
    corners = sorted({corner for corner, _, _ in worst}, key=lambda corner: (order.get(corner, 3), corner))
    for corner in ("slow", "fast"):
        if corner not in corners:
            raise CheckError(f"{stage}.rpt: no paths at the {corner} corner")
    for corner in corners:
        found = sorted(slack for (name, _, _), slack in worst.items() if name == corner)
        if sorted(tables.get(corner, [])) != found:
            raise CheckError(f"{summary_path}: the group table of corner {corner} disagrees with {stage}.rpt")
    for side in ("max", "min"):
        slacks = [slack for (_, path_type, _), slack in worst.items() if path_type == side]
        if not slacks or abs(min(slacks) - figures[f"worst slack {side}"]) > 0.011:
            raise CheckError(f"{summary_path}: worst slack {side} disagrees with {stage}.rpt")

    passed = True
    for side, name in (("max", "setup"), ("min", "hold")):
        by_corner = {corner: min(slack for (where, path_type, _), slack in worst.items()
                                 if where == corner and path_type == side) for corner in corners}
        text = ", ".join(f"{by_corner[corner]:+.1f} ps {corner}" for corner in corners)
        passed &= judge(f"{level}_routed_{name}", min(by_corner.values()), f"{text} ({stage})", pending, pending_path)

    # the router's own count, from its last report
    latest = None
    for name in ROUTER_REPORTS:
        path = os.path.join(reports, name)
        if os.path.isfile(path) and (latest is None or os.path.getmtime(path) >= os.path.getmtime(latest)):
            latest = path
    if latest is None:
        raise CheckError(f"no router report ({' or '.join(ROUTER_REPORTS)}) in {reports}")
    violations = read_router_report(latest)
    passed &= judge(f"{level}_router_drc", -violations, f"{violations} violations in {latest}", pending, pending_path)
    return passed


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: check_slack.py LEVEL REPORTS/STAGE.slack PENDING")
    level, summary_path, pending_path = sys.argv[1:]
    stage = os.path.basename(summary_path)
    if not stage.endswith(".slack"):
        raise CheckError(f"{summary_path} is not a stage's .slack report")
    stage = stage[:-len(".slack")]
    pending = read_pending(pending_path)
    if stage in PLACED:
        passed = placed(level, summary_path, pending, pending_path)
    elif stage in ROUTED:
        passed = routed(level, summary_path, pending, pending_path)
    else:
        raise CheckError(f"no slack rule for stage {stage}; give 3_3_place, 5_3_eco, 6_1_finish or eco_5_finish")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        print("slack check: FAIL, the check could not run")
        sys.exit(1)
