#!/usr/bin/env python3
"""Clock skew at the registers that face a level's ports, as port budget lost.

A port's budget counts from the mean clock arrival over the level's registers.
A register that captures an input earlier than that mean, or launches an
output later, takes the difference out of the path's budget inside the level.
The opposite skew gives time, which we don't count on. The tables come from
port_registers.tcl, one for each corner."""

import argparse
import collections
import re
import sys

# The engine's tree is built to a 30 ps skew bound, and a register at a port
# may lose no more than that from its budget.
LOSS_MAX = 30.0
WORST_LISTED = 10

# Ports whose paths take no budget from the clock: scan_en, which every scan
# flop reads and which only changes around shift (13 core cycles at the top, at
# a 10 ns shift period in the engine), and the top's resets, which are bounded
# without clock latency.
SKIPPED = {
    "tile_engine": {"scan_en"},
    "fec": {"scan_en", "rst_n", "ring_rst_n"},
}


class CheckError(Exception):
    pass


def port_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    return base


def read_table(path):
    header = None
    registers = {}
    ports = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header = line[1:].strip()
                continue
            fields = line.split("\t")
            if fields[0] == "kind":
                continue
            if len(fields) != 6 or fields[0] not in ("register", "port"):
                raise CheckError(f"{path}:{number}: unread line")
            kind, clock, port, direction, register, arrival = fields
            arrival = float(arrival)
            if kind == "register":
                registers[register] = (clock, arrival)
            else:
                if direction not in ("input", "output"):
                    raise CheckError(f"{path}:{number}: direction {direction}")
                ports.append((clock, port, direction, register, arrival))
    if header is None:
        raise CheckError(f"{path}: no header line")
    if not registers:
        raise CheckError(f"{path}: no registers")
    return header, registers, ports


def judge(path, level):
    header, registers, ports = read_table(path)
    corner = re.search(r"corner (\S+),", header)
    corner = corner.group(1) if corner else path
    print(f"{header}")
    arrivals = collections.defaultdict(list)
    for clock, arrival in registers.values():
        arrivals[clock].append(arrival)
    mean = {clock: sum(values) / len(values) for clock, values in arrivals.items()}
    for clock in sorted(mean):
        values = arrivals[clock]
        print(f"  {clock}: {len(values)} registers, mean arrival {mean[clock]:.1f} ps, {min(values):.1f} to {max(values):.1f}")

    skipped = SKIPPED.get(level, set())
    losses = []
    per_group = collections.defaultdict(lambda: [0, 0.0, None, None])
    for clock, port, direction, register, arrival in ports:
        if port_group(port) in skipped:
            continue
        offset = arrival - mean[clock]
        loss = max(0.0, -offset) if direction == "input" else max(0.0, offset)
        losses.append((loss, offset, port, direction, register))
        group = per_group[port_group(port)]
        group[0] += 1
        group[1] = max(group[1], loss)
        group[2] = offset if group[2] is None else min(group[2], offset)
        group[3] = offset if group[3] is None else max(group[3], offset)
    if not losses:
        raise CheckError(f"{path}: no register faces a port")

    print(f"  {'port':24} {'registers':>9} {'offsets from mean, ps':>22} {'worst loss, ps':>15}")
    for name in sorted(per_group):
        count, worst, low, high = per_group[name]
        print(f"  {name:24} {count:9d} {low:+10.1f} to {high:+7.1f} {worst:15.1f}")
    losses.sort(reverse=True)
    print(f"  worst {min(WORST_LISTED, len(losses))} of {len(losses)}:")
    for loss, offset, port, direction, register in losses[:WORST_LISTED]:
        print(f"    {loss:6.1f} ps lost ({offset:+.1f}) {direction} {port} at {register}")
    worst = losses[0]
    ok = worst[0] <= LOSS_MAX
    print(f"{'PASS' if ok else 'FAIL'}  port_skew/{corner}: worst budget lost {worst[0]:.1f} ps at {worst[4]} ({worst[2]}), "
          f"at most {LOSS_MAX:.0f}")
    return ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(SKIPPED))
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()
    passed = True
    for path in args.tables:
        passed &= judge(path, args.level)
    print(f"port register skew of {args.level}: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        print("port register skew: FAIL, the check could not run")
        sys.exit(1)
