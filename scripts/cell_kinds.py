#!/usr/bin/env python3
"""The routed top's cells by kind and by the layout stage that added them."""

import argparse
import collections
import json
import re
import shlex
import statistics
import sys
import textwrap
from pathlib import Path

STAGES = ("2_6_pdn", "3_3_place", "4_1_cts", "final")
BLOCK_MASTERS = ("fakeram", "fakeregfile", "tile_engine")


class ReadError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# netlist and DEF readers

def read_netlist(path):
    instances = {}
    module_count = 0
    pattern = re.compile(r"^\s+(\w+)\s+(\S+)\s*\($")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                module_count += 1
                continue
            match = pattern.match(line)
            if match:
                name = match.group(2)
                instances[name[1:] if name.startswith("\\") else name] = match.group(1)
    if module_count != 1:
        raise ReadError(f"{path}: {module_count} modules, expected one flat module")
    if not instances:
        raise ReadError(f"{path}: no instances read")
    return instances


def read_def(path, with_nets=False):
    """Components (name: master, x, y) and, if asked, each net's pins."""
    components = {}
    nets = {}
    units = None
    declared = None
    nets_declared = None
    ended = False
    section = None
    net_pins = None
    with open(path) as layout:
        for line in layout:
            if section is None:
                if line.startswith("END DESIGN"):
                    ended = True
                elif line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("COMPONENTS "):
                    declared = int(line.split()[1])
                    section = "components"
                elif with_nets and line.startswith("NETS "):
                    nets_declared = int(line.split()[1])
                    section = "nets"
                continue
            if section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                fields = line.split()
                if not fields or fields[0] != "-":
                    continue
                x = y = None
                if "(" in fields:
                    at = fields.index("(")
                    x, y = int(fields[at + 1]), int(fields[at + 2])
                components[unescape(fields[1])] = (fields[2], x, y)
                continue
            # nets: pins stand on the first line and on the lines before the routing
            if line.startswith("END NETS"):
                section = None
                continue
            stripped = line.lstrip()
            if stripped.startswith("- "):
                fields = stripped.split(None, 2)
                net_pins = []
                nets[unescape(fields[1])] = net_pins
                stripped = fields[2] if len(fields) > 2 else ""
            elif net_pins is None or stripped.startswith(("+", "NEW")):
                net_pins = None
                continue
            head = stripped.split(" + ", 1)
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head[0]):
                net_pins.append((unescape(instance), pin))
            if len(head) > 1 or stripped.startswith("+"):
                net_pins = None
    if units is None or declared is None or not ended:
        raise ReadError(f"{path}: no UNITS, COMPONENTS or END DESIGN")
    if declared != len(components):
        raise ReadError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    if with_nets and (nets_declared is None or nets_declared != len(nets)):
        raise ReadError(f"{path}: NETS declares {nets_declared}, {len(nets)} read")
    return components, nets, units


# kinds

def is_fill(master):
    return master.startswith(("FILLER", "DECAP"))


def is_block(master):
    return master.startswith(BLOCK_MASTERS)


def physical_kind(name, master):
    """Taps, end caps, fill and blocks, which the placed count leaves out."""
    if is_fill(master):
        return "fill"
    if is_block(master):
        return "block"
    if master.startswith("TAPCELL"):
        return "end cap" if name.startswith("PHY_EDGE_ROW") else "tap"
    return None


CLOCK_FAMILIES = ("clkbuf_", "clkpad_", "clktrim_", "clkfeed_")
REPAIR_FAMILIES = ("rebuffer", "load_slew", "max_length", "wire")


def added_kind(name, master, synthesized):
    """Kind of a cell that synthesis did not make, from its name and master."""
    base = name.split(".")[-1]
    if master.startswith("TIE"):
        return "tie cell"
    if master.startswith("ICG") and re.sub(r"_(east|west|north|south)_\w+$", "", name) in synthesized:
        return "clock gate copy"
    if base.startswith(CLOCK_FAMILIES):
        return "clock buffer"
    if re.fullmatch(r"hold\d+", base):
        return "hold buffer"
    if re.fullmatch(r"(input|output)\d+", base):
        return "port buffer"
    if base.startswith("portbuf_"):
        return "port net buffer"
    if re.fullmatch(r"(" + "|".join(REPAIR_FAMILIES) + r")\d+", base) and master.startswith("BUF"):
        return "repair buffer, " + re.sub(r"\d+", "", base)
    if re.fullmatch(r"remap\d+", base):
        return "rebuilt logic"
    return None


# connectivity

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}


class Netlist:
    def __init__(self, components, nets, units):
        self.components = components
        self.units = units
        self.driver = {}
        self.sinks = {}
        self.output_net = {}
        self.input_nets = collections.defaultdict(list)
        self.clock_net = {}
        self.scan_input = {}
        for net, pins in nets.items():
            drivers = []
            loads = []
            for instance, pin in pins:
                master = components.get(instance, ("PIN",))[0]
                if instance != "PIN" and not is_block(master) and pin in OUTPUT_PINS:
                    drivers.append((instance, pin))
                else:
                    loads.append((instance, pin))
            if not drivers:
                # a block pin or a port drives the net where no cell does
                blocks = [entry for entry in loads if entry[0] != "PIN"
                          and is_block(components[entry[0]][0])]
                ports = [entry for entry in loads if entry[0] == "PIN"]
                drivers = blocks[:1] or ports[:1]
                loads = [entry for entry in loads if entry not in drivers]
            self.driver[net] = drivers[0] if drivers else None
            self.sinks[net] = loads
            for instance, pin in drivers[:1]:
                if instance != "PIN":
                    self.output_net[instance] = net
            for instance, pin in loads:
                if pin == "CLK":
                    self.clock_net[instance] = net
                elif pin == "SI":
                    self.scan_input[instance] = net
                else:
                    self.input_nets[instance].append(net)

    def position(self, instance):
        entry = self.components.get(instance)
        if entry is None or entry[1] is None:
            return None
        return entry[1] / self.units, entry[2] / self.units

    def distance(self, first, second):
        a = self.position(first)
        b = self.position(second)
        if a is None or b is None:
            return None
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    def input_net(self, instance):
        nets = self.input_nets.get(instance, [])
        return nets[0] if len(nets) == 1 else None

    def trees(self, members):
        """Trees of member buffers by the net above them: root driver, buffers, end loads."""
        tops = collections.defaultdict(list)
        for instance in members:
            net = self.input_net(instance)
            root = self.driver.get(net) if net else None
            if root is None or root[0] not in members:
                tops[net].append(instance)
        result = []
        for net, first in tops.items():
            buffers = []
            loads = []
            frontier = list(first)
            while frontier:
                buffer = frontier.pop()
                buffers.append(buffer)
                for load in self.sinks.get(self.output_net.get(buffer), []):
                    if load[0] in members:
                        frontier.append(load[0])
                    else:
                        loads.append(load)
            result.append((self.driver.get(net) if net else None, buffers, loads))
        return result


# survey of one run's stage outputs

def endpoint_kind(netlist, load):
    instance, pin = load
    if instance == "PIN":
        return "output port"
    master = netlist.components[instance][0]
    if master.startswith("tile_engine"):
        return "engine scan input" if pin.startswith("scan_in") else "engine input"
    if is_block(master):
        return "SRAM input"
    if pin == "SI":
        return "scan input of a flop"
    if pin == "D":
        return "data input of a flop"
    if master.startswith("ICG"):
        return "clock gate enable"
    return "logic input"


def root_kind(netlist, root):
    if root is None:
        return "none"
    instance, pin = root
    if instance == "PIN":
        return "input port"
    master = netlist.components[instance][0]
    if master.startswith("tile_engine"):
        return "engine output"
    if is_block(master):
        return "SRAM output"
    if master.startswith(("DFF", "SDF", "ASYNC")):
        return "flop"
    if master.startswith(("BUF", "HB", "INV")):
        return "buffer or inverter"
    return "logic"


def survey(flow):
    synthesized = read_netlist(flow / "1_synth.v")
    stages = {}
    for stage in STAGES[:-1]:
        components, _, _ = read_def(flow / f"{stage}.def")
        stages[stage] = components
    final, nets, units = read_def(flow / "final.def", with_nets=True)
    stages["final"] = final
    netlist = Netlist(final, nets, units)

    def placed(components):
        return {name: entry[0] for name, entry in components.items()
                if physical_kind(name, entry[0]) is None}

    placed_at = {"synthesis": {name: master for name, master in synthesized.items()
                               if not is_block(master)}}
    for stage in STAGES:
        placed_at[stage] = placed(stages[stage])

    figures = {"physical": collections.Counter(), "stages": [], "kinds": collections.Counter(),
               "by_stage": collections.defaultdict(collections.Counter), "reused": 0}

    for name, (master, _, _) in final.items():
        kind = physical_kind(name, master)
        if kind:
            figures["physical"][kind] += 1

    # stage counts, additions and removals
    order = ["synthesis", *STAGES]
    for before, after in zip(order, order[1:]):
        old = placed_at[before]
        new = placed_at[after]
        figures["stages"].append({
            "stage": after, "cells": len(new),
            "added": sum(1 for name in new if name not in old),
            "removed": sum(1 for name in old if name not in new),
            "master_changed": sum(1 for name in new if name in old and old[name] != new[name])})

    # what each stage's output adds, by kind, before later removals
    figures["added"] = {}
    for before, after in zip(order, order[1:]):
        old = placed_at[before]
        figures["added"][after] = collections.Counter(
            added_kind(name, master, placed_at["synthesis"]) or "unattributed"
            for name, master in placed_at[after].items() if name not in old)

    # each final cell by the stage where its name first stands
    stage_names = {"synthesis": "synthesis", "2_6_pdn": "floorplan", "3_3_place": "placement",
                   "4_1_cts": "clock tree", "final": "routing and repair"}
    synthesized_names = placed_at["synthesis"]
    kind_of = {}
    for name, master in placed_at["final"].items():
        present = [stage for stage in order if name in placed_at[stage]]
        first = present[0]
        if present != order[order.index(first):]:
            figures["reused"] += 1
        stage = stage_names[first]
        if first == "synthesis":
            original = synthesized_names[name]
            if original.startswith("DFF") and master.startswith("SDF"):
                kind = "synthesized flop, swapped to its scan twin"
            elif original.startswith(("DFF", "SDF", "ASYNC")):
                kind = "synthesized flop, not swapped"
            elif original.startswith("ICG"):
                kind = "synthesized clock gate"
            elif original.startswith("BUF"):
                kind = "synthesized buffer"
            elif original.startswith("TIE"):
                kind = "tie cell"
            else:
                kind = "synthesized logic"
        else:
            kind = added_kind(name, master, synthesized_names) or "unattributed"
        kind_of[name] = kind
        figures["kinds"][kind] += 1
        figures["by_stage"][stage][kind] += 1

    # hold buffers by the loads at the end of their chains
    holds = {name for name, kind in kind_of.items() if kind == "hold buffer"}
    hold = {"buffers": collections.Counter(), "chains": collections.Counter(),
            "roots": collections.Counter(), "lengths": collections.defaultdict(list),
            "link_buffers": collections.Counter()}
    for root, buffers, loads in netlist.trees(holds):
        kinds = sorted({endpoint_kind(netlist, load) for load in loads}) or ["no load"]
        kind = " and ".join(kinds)
        hold["buffers"][kind] += len(buffers)
        hold["chains"][kind] += 1
        hold["roots"][(root_kind(netlist, root), kind)] += len(buffers)
        if root is not None:
            spans = [netlist.distance(root[0], load[0]) for load in loads if load[0] != "PIN"]
            spans = [span for span in spans if span is not None]
            if spans:
                hold["lengths"][kind].append(max(spans))

    # scan links back from each scan input, through hold buffers, to a flop
    links = collections.Counter()
    for flop, net in netlist.scan_input.items():
        padded = 0
        root = netlist.driver.get(net)
        while root is not None and root[0] in holds:
            padded += 1
            above = netlist.input_net(root[0])
            root = netlist.driver.get(above) if above else None
        if root is None or root_kind(netlist, root) != "flop":
            links[("other", padded > 0)] += 1
            continue
        same = netlist.clock_net.get(root[0]) == netlist.clock_net.get(flop)
        links[("same clock net" if same else "other clock net", padded > 0)] += 1
        if padded:
            hold["link_buffers"][same] += padded
    hold["links"] = links
    figures["hold"] = hold

    # repair buffer trees by their end loads and spread
    repair = {name for name, kind in kind_of.items() if kind.startswith("repair buffer")}
    trees = []
    for root, buffers, loads in netlist.trees(repair):
        spans = []
        if root is not None:
            spans = [netlist.distance(root[0], load[0]) for load in loads if load[0] != "PIN"]
            spans = [span for span in spans if span is not None]
        trees.append({"buffers": len(buffers), "loads": len(loads),
                      "span": max(spans) if spans else None,
                      "root": root_kind(netlist, root),
                      "root_name": (root[1] if root[0] == "PIN" else root[0]) if root else None})
    figures["repair_trees"] = trees

    # the scan enable's buffer tree
    scan_tree = set()
    scan_loads = 0
    frontier = [net for net, driver in netlist.driver.items() if driver == ("PIN", "scan_en")]
    if len(frontier) != 1:
        raise ReadError(f"{len(frontier)} nets driven by the port scan_en")
    while frontier:
        net = frontier.pop()
        for instance, pin in netlist.sinks.get(net, []):
            if instance != "PIN" and re.match(r"(BUF|HB|INV)", final[instance][0]):
                scan_tree.add(instance)
                if instance in netlist.output_net:
                    frontier.append(netlist.output_net[instance])
            else:
                scan_loads += 1
    figures["scan_enable_tree"] = collections.Counter(kind_of[name] for name in scan_tree)
    figures["scan_enable_loads"] = scan_loads
    figures["port_net_scan"] = sum(1 for name, kind in kind_of.items()
                                   if kind == "port net buffer" and name.startswith("portbuf_scan_"))
    figures["placed"] = len(placed_at["final"])
    figures["synthesized"] = synthesized_names
    figures["blocks"] = collections.Counter(master for master, _, _ in final.values() if is_block(master))
    return figures


def count_level(path):
    """Placed cells, taps, end caps, fill and blocks of one level's final DEF."""
    components, _, _ = read_def(path)
    counts = collections.Counter()
    blocks = collections.Counter()
    for name, (master, _, _) in components.items():
        kind = physical_kind(name, master) or "placed"
        counts[kind] += 1
        if kind == "block":
            blocks[master] += 1
    return counts, blocks


def read_cell_report(path):
    """Cell classes of the layout's cell usage report: class: (count, area)."""
    classes = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("Cell type report"):
        raise ReadError(f"{path}: not a cell usage report")
    for line in lines[1:]:
        match = re.fullmatch(r"\s+(\S.*?)\s+(\d+)\s+([\d.]+)", line)
        if not match:
            raise ReadError(f"{path}: unread line: {line}")
        classes[match.group(1)] = (int(match.group(2)), float(match.group(3)))
    if "Total" not in classes:
        raise ReadError(f"{path}: no total")
    return classes


def signoff_placed(path):
    with open(path) as report:
        figures = json.load(report).get("figures", {})
    if "placed_cells" not in figures:
        raise ReadError(f"{path}: no placed_cells figure")
    return int(figures["placed_cells"]), figures


# record

def table(header, rows):
    columns = list(zip(*([header] + rows)))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,}"


def amount(value):
    return "none" if value == 0 else number(value)


def median(values):
    return f"{statistics.median(values):.1f}" if values else "-"


def tree_class(tree):
    if tree["root_name"] == "scan_en" and tree["root"] == "input port":
        return "scan enable tree"
    if tree["loads"] >= 8:
        return "fanout of 8 or more"
    if tree["span"] is not None and tree["span"] >= 100:
        return "fewer loads, 100 um or longer"
    if tree["span"] is not None and tree["span"] >= 30:
        return "fewer loads, 30 to 100 um"
    return "fewer loads, under 30 um"


TREE_CLASSES = ("scan enable tree", "fanout of 8 or more", "fewer loads, 100 um or longer",
                "fewer loads, 30 to 100 um", "fewer loads, under 30 um")

KIND_ROWS = (
    ("synthesized logic", "Synthesized logic"),
    ("synthesized flop, swapped to its scan twin", "Synthesized flops, now scan flops"),
    ("synthesized flop, not swapped", "Reset synchronizer flops"),
    ("synthesized clock gate", "Synthesized clock gates"),
    ("synthesized buffer", "Synthesized buffers"),
    ("rebuilt logic", "Logic rebuilt by setup repair"),
    ("tie cell", "Tie cells"),
    ("repair buffer, rebuffer", "Repair buffers, rebuffer"),
    ("repair buffer, load_slew", "Repair buffers, load_slew"),
    ("repair buffer, max_length", "Repair buffers, max_length"),
    ("repair buffer, wire", "Repair buffers, wire"),
    ("port buffer", "Port buffers"),
    ("port net buffer", "Port net buffers"),
    ("clock buffer", "Clock tree buffers"),
    ("clock gate copy", "Clock gate copies"),
    ("hold buffer", "Hold buffers"),
    ("unattributed", "Unattributed"),
)

STAGE_COLUMNS = ("synthesis", "placement", "clock tree", "routing and repair")


def write_record(figures, engine, run, flow, engine_flow, signoff, logs_checked):
    kinds = figures["kinds"]
    by_stage = figures["by_stage"]
    unknown = set(kinds) - {key for key, _ in KIND_ROWS}
    if unknown:
        raise ReadError(f"kinds with no row in the record: {sorted(unknown)}")
    added_at = figures["added"]
    placed = figures["placed"]
    physical = figures["physical"]
    engine_counts, engine_blocks = engine
    top_srams = sum(count for master, count in figures["blocks"].items() if not master.startswith("tile_engine"))
    engines = figures["blocks"].get("tile_engine", 0)
    engine_srams = sum(engine_blocks.values())
    block_cells = placed + engines * engine_counts["placed"]
    block_srams = top_srams + engines * engine_srams
    synthesized = len(figures["synthesized"])
    survivors = sum(by_stage["synthesis"].values())
    added = placed - survivors
    text = []

    def out(line=""):
        text.append(line)

    def paragraph(*parts):
        text.append(textwrap.fill(" ".join(part for part in parts if part), width=100, break_on_hyphens=False))
        text.append("")

    title = "Cells of the routed top by kind"
    out(title)
    out("=" * len(title))
    out()
    paragraph(
        f"The routed top of {run} holds {number(placed)} placed cells, against the",
        f"{number(synthesized)} standard cells that synthesis gave it. We sort them here by kind and by",
        "the layout stage that added them, so that an area job after release knows where to start. A",
        "placed cell is any standard cell of the final DEF but taps, end caps and fill, which is how",
        "sign-off's placement check counts them.")
    command = [f"python3 scripts/cell_kinds.py --run {run} --flow {flow} --engine-flow {engine_flow}"]
    options = []
    if signoff:
        options.append(f"--signoff {signoff[0]} --signoff-run {shlex.quote(signoff[1])}")
    if logs_checked:
        options.append("--logs-checked")
    command.append(" ".join(options + ["--output runs/cell_kinds.rst"]))
    paragraph(
        f"This record was generated by ``scripts/cell_kinds.py`` from {run}'s stage outputs in",
        f"``{flow}`` (``1_synth.v``, ``2_6_pdn.def``, ``3_3_place.def``, ``4_1_cts.def``,",
        "``final.def``, and the finish stage's cell and SRAM clock reports) and from the engine's",
        f"``1_synth.v`` and ``final.def`` in ``{engine_flow}``"
        + (f", with sign-off's reports in ``{signoff[0]}``." if signoff else ".")
        + " To make it again::")
    out("    " + " \\\n        ".join(command))
    out()

    # block as placed
    out("The block as placed")
    out("-------------------")
    out()
    rows = [
        ["tile_engine", number(engines), number(engine_counts["placed"]), number(engine_srams),
         number(engine_counts["tap"] + engine_counts["end cap"]), number(engine_counts["fill"])],
        ["fec, own cells", "1", number(placed), number(top_srams),
         number(physical["tap"] + physical["end cap"]), number(physical["fill"])],
        ["Block", "", number(block_cells), number(block_srams), "", ""],
    ]
    out(table(["Level", "Copies", "Placed cells", "SRAM macros", "Taps and end caps", "Fill"], rows))
    out()
    parts = [
        f"The block is {number(engines)} x {number(engine_counts['placed'])} + {number(placed)} =",
        f"{number(block_cells)} placed cells with {number(block_srams)} SRAM macros, against the",
        "specification's 318,000 cells and 66 macros. Taps, end caps and fill are left out, and",
        "buffers and tie cells are counted."]
    if signoff:
        parts += [
            f"Sign-off's placement check gives the same placed counts for both levels ({signoff[1]}).",
            "Its size check counts another way: it judges the synthesized netlist with buffers and ties",
            f"aside ({number(signoff[2]['fec'])} cells at the top, {number(signoff[2]['tile_engine'])} in",
            f"the engine), and its levels check adds these up to {number(signoff[3])} for the block."]
    paragraph(*parts)

    # stages
    out("Cells by stage")
    out("--------------")
    out()
    paragraph(
        "A cell is given to the stage whose output first holds its name. The kind comes from the",
        "master and the name. The project's own layout scripts name what they add (``clkbuf_trunk``,",
        "``clkbuf_region``, ``clkbuf_sram``, ``clkpad``, ``clktrim``, ``clkfeed``, ``portbuf``, and",
        "the clock gate copies, which carry the gate's name and their region), and the repair commands",
        "name theirs by family (``hold``, ``rebuffer``, ``load_slew``, ``max_length``, ``wire``,",
        "``remap``, ``input`` and ``output``).")
    rows = [["1_synth.v", number(synthesized), "", "", ""]]
    for entry in figures["stages"]:
        rows.append([f"{entry['stage']}.def", number(entry["cells"]), number(entry["added"]),
                     number(entry["removed"]), number(entry["master_changed"])])
    out(table(["Stage output", "Placed cells", "Added", "Removed", "Master changed"], rows))
    out()
    paragraph(
        f"Of the {number(synthesized)} synthesized cells, {number(survivors)} are still in the routed",
        f"top. The repairs removed {number(synthesized - survivors)}, taking out buffers and rebuilding",
        f"small cones of logic. The other {number(added)} placed cells were added by the layout flow.",
        "No name leaves a stage's output and comes back in a later one"
        + ("." if figures["reused"] == 0 else f", but for {number(figures['reused'])} names."),
        "The table below counts the cells of the routed top by the stage that added them.")
    rows = []
    for key, label in KIND_ROWS:
        counts = [by_stage[stage].get(key, 0) for stage in STAGE_COLUMNS]
        if sum(counts) == 0 and key != "unattributed":
            continue
        rows.append([label] + [number(count) if count else "" for count in counts] + [number(kinds[key])])
    rows.append(["Placed cells"] + [number(sum(by_stage[stage].values())) for stage in STAGE_COLUMNS]
                + [number(placed)])
    out(table(["Kind", "Synthesis", "Placement", "Clock tree", "Routing and repair", "Routed"], rows))
    out()
    rows_note = (f"(two for each of the {number(figures['rows'])} rows, which are cut around the macros),"
                 if physical["end cap"] == 2 * figures["rows"] else "")
    buffers = figures["buffer_class"]
    paragraph(
        "Routing and repair covers the global route and its repair, the detailed route, the repair on",
        "the routed database and the finish, none of which writes a DEF of its own. Besides the placed",
        "cells the",
        f"routed top holds {number(physical['tap'])} taps, {number(physical['end cap'])} end caps"
        + ("" if rows_note else ","), rows_note, f"{number(physical['fill'])} fill cells and {number(sum(figures['blocks'].values()))}",
        "blocks (the SRAMs and the four engines). The finish stage's cell report gives the same counts.",
        f"It puts the placed cells at {figures['placed_area']:,.0f} um2, of which the added buffers",
        f"(hold, port and repair buffers, {number(buffers[0])} cells) take {buffers[1]:,.0f} um2",
        f"({100 * buffers[1] / figures['placed_area']:.0f}%).")

    # scan, clock tree, ties, rebuilt logic
    scan_tree = figures["scan_enable_tree"]
    out("Scan, clock tree, ties and rebuilt logic")
    out("----------------------------------------")
    out()
    paragraph(
        f"The scan swap replaces {number(kinds['synthesized flop, swapped to its scan twin'])} flops by",
        "their scan twins under the same names, so they are no new cells. The",
        f"{number(kinds['synthesized flop, not swapped'])} reset synchronizer flops keep their masters.",
        "The scan stitch adds no cell, since every name that is new at placement belongs to a repair",
        "family. Scan still costs cells in three places. The scan",
        f"enable's buffer tree holds {number(sum(scan_tree.values()))} repair buffers for its",
        f"{number(figures['scan_enable_loads'])} loads, the scan port nets to the engines take",
        f"{number(figures['port_net_scan'])} of the {number(kinds['port net buffer'])} port net buffers,",
        "and the chains take most of the hold buffers (see below).")
    paragraph(
        f"The clock tree has {number(kinds['clock buffer'])} buffers and {number(kinds['clock gate copy'])}",
        "copies of the synthesized clock gates, one for each region and square of registers that a gate",
        f"feeds. Of the {number(kinds['tie cell'])} tie cells, {number(by_stage['synthesis'].get('tie cell', 0))}",
        "come from synthesis and the rest from placement's repairs, which give tied pins a tie cell",
        f"nearby. The {number(kinds['rebuilt logic'])} rebuilt cells are logic that setup repair",
        "made anew in place of synthesized cones.")

    # repair buffers
    trees = figures["repair_trees"]
    out("Repair buffers")
    out("--------------")
    out()
    repair_total = sum(count for key, count in kinds.items() if key.startswith("repair buffer"))
    placement_repair = sum(count for key, count in by_stage["placement"].items()
                           if key.startswith("repair buffer"))
    paragraph(
        f"The largest source is the repair buffers that placement adds: {number(placement_repair)} of",
        f"the {number(repair_total)} repair buffers in the routed top, or",
        f"{100 * placement_repair / added:.0f}% of the added cells. Placement writes its DEF once, after",
        "the timing-driven global placement (which repairs the design as it goes), the electrical",
        "repair and two rounds of setup repair, so these buffers can't be split between those steps.",
        "We sort them instead by the nets that they buffer. Each tree of repair buffers is followed",
        "from its driver to the loads at its end, and its span is the longest distance along x and y",
        "from the driver to such a load, between cell origins.")
    rows = []
    for name in TREE_CLASSES:
        members = [tree for tree in trees if tree_class(tree) == name]
        if not members:
            continue
        spacing = [tree["span"] / tree["buffers"] for tree in members if tree["span"]]
        rows.append([name, number(len(members)), number(sum(tree["buffers"] for tree in members)),
                     number(sum(tree["loads"] for tree in members)),
                     median([tree["span"] for tree in members if tree["span"] is not None]),
                     median(spacing)])
    rows.append(["All", number(len(trees)), number(sum(tree["buffers"] for tree in trees)),
                 number(sum(tree["loads"] for tree in trees)), "", ""])
    out(table(["Tree", "Nets", "Buffers", "Loads", "Median span (um)", "Median um a buffer"], rows))
    out()
    long_trees = [tree for tree in trees if tree_class(tree) == "fewer loads, 100 um or longer"]
    long_buffers = sum(tree["buffers"] for tree in long_trees)
    short_buffers = sum(tree["buffers"] for tree in trees if tree_class(tree) == "fewer loads, under 30 um")
    paragraph(
        f"Most are repeaters on long nets: {number(long_buffers)} buffers stand on",
        f"{number(len(long_trees))} nets of fewer than 8 loads that run 100 um or more. The top's logic",
        "lies in bands and channels between the macro fields, so the map, exposure and crossing stages",
        "are joined by nets of one to a few hundred microns, and the design needs repeaters on them.",
        "Their spacing is another matter. With a buffer every few tens of microns it is set by the",
        "slew and load limits of the slow corner and by setup, and we have not tried whether fewer,",
        "stronger repeaters would meet them. That is where an area job would begin. The",
        f"{number(short_buffers)} buffers on short nets with few loads serve neither length nor fanout.",
        "They either take load off critical paths for setup or were left behind by the repairs. The",
        "DEFs don't tell which.")
    engine_growth = 100 * (engine_counts["placed"] / figures["engine_synthesized"] - 1)
    paragraph(
        f"For comparison, the engine, at 66% utilization, grows by {engine_growth:.0f}% from",
        f"{number(figures['engine_synthesized'])} synthesized cells to {number(engine_counts['placed'])}",
        f"placed ones, and the top by {100 * (placed / synthesized - 1):.0f}%. The top's placed cells",
        f"cover {figures['top_density']:.1f}% of its die, spread between the macros.")

    # hold
    hold = figures["hold"]
    out("Hold buffers")
    out("------------")
    out()
    paragraph(
        f"The {number(kinds['hold buffer'])} hold buffers are the second largest source. Each chain of",
        "them is followed to the loads at its end, and its span is taken from the cell that drives it.",
        "For an SRAM input the span runs to the macro's origin, so it overstates the wire.")
    rows = []
    for kind, count in hold["buffers"].most_common():
        lengths = hold["lengths"].get(kind, [])
        rows.append([kind, number(hold["chains"][kind]), number(count), median(lengths),
                     number(sum(1 for length in lengths if length >= 100))])
    out(table(["End of the chain", "Chains", "Buffers", "Median span (um)", "100 um or longer"], rows))
    out()
    links = hold["links"]
    same = links[("same clock net", False)] + links[("same clock net", True)]
    other = links[("other clock net", False)] + links[("other clock net", True)]
    paragraph(
        "Most sit on the scan chains, between a flop's output and the next flop's scan input, a few",
        f"microns apart. Of the {number(same + other)} links from one flop to the next,",
        f"{number(same)} join flops on one clock leaf net, and {amount(links[('same clock net', True)])}",
        f"of these has a hold buffer. The other {number(other)} join flops on different leaf nets, and",
        f"{number(links[('other clock net', True)])} of them carry {number(hold['link_buffers'][False])}",
        "hold buffers. So these buffers pay for clock skew between neighbouring leaves on a path with",
        "no logic, not for long paths. The flow's constraints leave the scan enable free, so the repair",
        "pads these paths, and sign-off's shift mode times them. They are real hold paths for the",
        "chains as stitched, by location before the clock tree. Links within one leaf need no buffer,",
        "so chains ordered by clock leaf after the tree should avoid most of them.")
    engine_holds = sum(count for kind, count in hold["buffers"].items() if "engine" in kind)
    engine_roots = sum(count for (root, kind), count in hold["roots"].items() if root == "engine output")
    leads = figures["sram_leads"]
    paragraph(
        f"The long channels between the engines don't need them: {amount(engine_holds)} of the hold",
        f"buffers end at an engine's input and {amount(engine_roots)} start at an engine's output. Another",
        f"{number(hold['buffers'].get('SRAM input', 0))} end at SRAM inputs. The plan clocks each SRAM",
        "about 50 ps before the registers that feed it so that these need none, but at the fast corner",
        f"the {len(leads)} SRAM clock pins lead by {min(leads):.1f} to {max(leads):.1f} ps (median",
        f"{statistics.median(leads):.1f}), so the SRAMs' 50 ps input hold still takes buffers.")

    # not checked
    out("What this record does not show")
    out("------------------------------")
    out()
    hold_added = [added_at[stage].get("hold buffer", 0) for stage in STAGES[1:]]
    check = (
        ["The cells that each stage's output adds agree with the counts in the stage logs of", f"{run}:",
         f"{number(hold_added[0])}, {number(hold_added[1])} and {number(hold_added[2])} hold buffers",
         "at placement, clock tree and routing,",
         f"{number(added_at['4_1_cts'].get('port buffer', 0))} port buffers,",
         f"{number(added_at['4_1_cts'].get('port net buffer', 0))} port net buffers and",
         f"{number(added_at['4_1_cts'].get('clock gate copy', 0))} clock gate copies, compared by hand."]
        if logs_checked else ["The counts by name were not compared with the stage logs."])
    paragraph(
        "Placement writes no DEF between its steps, and the routing stages none at all, so the split",
        "inside a stage rests on the name families alone. A cell that a repair removed and made again",
        "under the same name within one stage counts as the older one. Cell area is not split by kind.",
        "We have not tried whether the repeaters could stand further apart or the chains could be",
        "restitched by clock leaf.", *check)
    return "\n".join(text).rstrip() + "\n"


def read_sram_leads(path, corner):
    """Lead of each SRAM clock pin over its earliest feeding register at one corner (ps)."""
    leads = []
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or not lines[0].startswith("SRAM clock pin"):
        raise ReadError(f"{path}: not an SRAM clock report")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5:
            raise ReadError(f"{path}: unread line: {line}")
        if fields[1] == corner:
            leads.append(float(fields[4]))
    if not leads:
        raise ReadError(f"{path}: no {corner} rows")
    return leads


def outline(path):
    """Die area in um2 and the number of rows, from a DEF's header."""
    area = None
    rows = 0
    units = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA") and units:
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                area = (numbers[2] - numbers[0]) * (numbers[3] - numbers[1]) / units ** 2
            elif line.startswith("ROW "):
                rows += 1
            elif line.startswith("COMPONENTS"):
                break
    if area is None or rows == 0:
        raise ReadError(f"{path}: no DIEAREA or no ROW")
    return area, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="run name, e.g. fec-38")
    parser.add_argument("--flow", default="build/flow/fec", help="the top's build folder")
    parser.add_argument("--engine-flow", default="build/flow/tile_engine", help="the engine's build folder")
    parser.add_argument("--signoff", help="folder with each level's sign-off report, e.g. build/signoff")
    parser.add_argument("--signoff-run", help="names of those sign-off runs, for the record")
    parser.add_argument("--logs-checked", action="store_true",
                        help="the counts were compared by hand with the stage logs")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    flow = Path(arguments.flow)
    engine_flow = Path(arguments.engine_flow)

    try:
        figures = survey(flow)
        engine = count_level(engine_flow / "final.def")
        figures["engine_synthesized"] = sum(1 for master in read_netlist(engine_flow / "1_synth.v").values()
                                            if not is_block(master))

        # the cell report of the finish stage must agree with the DEF
        classes = read_cell_report(flow / "reports" / "6_1_finish.cells")
        physical = figures["physical"]
        expected = {"Tap cell": physical["tap"] + physical["end cap"], "Fill cell": physical["fill"],
                    "Macro": sum(figures["blocks"].values())}
        for name, count in expected.items():
            if classes.get(name, (0, 0.0))[0] != count:
                raise ReadError(f"cell report: {name} {classes.get(name)}, the DEF has {count}")
        placed_area = classes["Total"][1] - sum(classes[name][1] for name in expected)
        if classes["Total"][0] - sum(expected.values()) != figures["placed"]:
            raise ReadError("cell report: its total less taps, fill and macros differs from the DEF")
        buffers = classes.get("Timing Repair Buffer", (0, 0.0))
        area, figures["rows"] = outline(flow / "final.def")
        figures["top_density"] = 100 * placed_area / area
        figures["placed_area"] = placed_area
        figures["buffer_class"] = buffers
        leads = read_sram_leads(flow / "reports" / "6_1_finish.sram", "fast")
        figures["sram_leads"] = leads

        signoff = None
        if arguments.signoff:
            synthesized = {}
            levels = None
            for level, counted in (("fec", figures["placed"]), ("tile_engine", engine[0]["placed"])):
                placed, level_figures = signoff_placed(Path(arguments.signoff) / level / "report.json")
                if placed != counted:
                    raise ReadError(f"sign-off gives {placed} placed cells for {level}, the DEF {counted}")
                wanted = ("logic_cells", "all_levels_cells") if level == "fec" else ("logic_cells",)
                missing = [key for key in wanted if key not in level_figures]
                if missing:
                    raise ReadError(f"{level}: no {', '.join(missing)} in the sign-off report")
                synthesized[level] = int(level_figures["logic_cells"])
                if level == "fec":
                    levels = int(level_figures["all_levels_cells"])
            signoff = (arguments.signoff, arguments.signoff_run or "sign-off", synthesized, levels)

        total = sum(figures["kinds"].values())
        columns = sum(sum(figures["by_stage"][stage].values()) for stage in STAGE_COLUMNS)
        if total != figures["placed"] or columns != total:
            raise ReadError(f"kinds add up to {total} and stages to {columns}, not {figures['placed']}")
        record = write_record(figures, engine, arguments.run, arguments.flow, arguments.engine_flow,
                              signoff, arguments.logs_checked)
    except (OSError, ReadError, ValueError, KeyError) as error:
        print(f"cell_kinds: FAIL, {error}", file=sys.stderr)
        return 1

    Path(arguments.output).write_text(record)
    print(f"cell_kinds: {figures['placed']} placed cells, {figures['kinds']['unattributed']} unattributed, "
          f"record in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
