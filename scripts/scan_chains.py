#!/usr/bin/env python3
"""Scan chains of a placed netlist: the trace, the shift testbench's expectation and the verdict."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

CHAIN_LIMIT = {"tile_engine": 500, "fec": 500}
INTAKE_CHAIN_LIMIT = 499

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def plain(name):
    """One spelling for names from the database and from Verilog."""
    return name.lstrip("\\").replace("\\", "")


# netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> direction
        self.widths = {}         # name -> (msb, lsb)
        self.instances = []      # (cell, name, {pin: [bits]})
        self.assigns = []        # (left bit, right bit)


def expression_bits(tokens, position, widths):
    """Bits of a port connection, most significant first; None for a constant bit."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = expression_bits(tokens, position, widths)
            bits.extend(part)
        return bits, position + 1
    if re.match(r"\d+'", token):
        return [None] * int(token.split("'")[0]), position + 1
    if token == ")":
        return [], position
    name = token
    position += 1
    if position < len(tokens) and tokens[position] == "[" and not name.startswith("\\"):
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            last = int(tokens[position + 3])
            step = -1 if first >= last else 1
            return [f"{name}[{i}]" for i in range(first, last + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    if name in widths:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)], position
    return [name], position


def read_netlist(text):
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("//") and not t.startswith("/*")]
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(tokens[position + 1])
        modules[module.name] = module
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            statement_end = tokens.index(";", position)
            words = tokens[position:statement_end]
            keyword = words[0]
            if keyword in ("input", "output", "inout", "wire"):
                rest = words[1:]
                width = None
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in (w for w in rest if w != ","):
                    if width:
                        module.widths[name] = width
                    if keyword != "wire":
                        module.ports[name] = keyword
            elif keyword == "assign":
                equals = words.index("=")
                left, _ = expression_bits(words, 1, module.widths)
                right, _ = expression_bits(words, equals + 1, module.widths)
                module.assigns.extend(zip(left, right))
            else:
                cell, name = words[0], plain(words[1])
                pins = {}
                index = 3
                while index < len(words):
                    if words[index] == ".":
                        pin = words[index + 1]
                        bits, after = expression_bits(words, index + 3, module.widths)
                        pins[pin] = bits
                        index = after + 1
                    else:
                        index += 1
                module.instances.append((cell, name, pins))
            position = statement_end + 1
        position += 1
    return modules


def read_directions(paths):
    """Port directions of cell and macro models: {module: {port: direction}}."""
    directions = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            ports = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[[^\]]*\])?\s*([^;()]*?)(?=[;)]|\binput\b|\boutput\b)",
                                           match.group(2)):
                for name in re.findall(r"[A-Za-z_]\w*", declaration.group(3)):
                    if name not in ("wire", "reg", "logic"):
                        ports[name] = declaration.group(1)
            directions[match.group(1)] = ports
    return directions


def model_name(cell):
    """The kit ships its Verilog models for RVT only; LVT and SLVT cells share their function."""
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


# connectivity

PASS_THROUGH = re.compile(r"^(BUF|HB\d|CKINV|INV)")
INVERTING = re.compile(r"^(INV|CKINV)")
LATCH = re.compile(r"^(DHL|DLL)")


class Graph:
    def __init__(self, module, directions, blocks):
        self.module = module
        self.driver = {}
        self.loads = defaultdict(list)
        self.cells = {}
        for port, direction in module.ports.items():
            for bit in self.port_bits(port):
                if direction == "input":
                    self.driver[bit] = ("port", port, bit)
                else:
                    self.loads[bit].append(("port", port, bit))
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            ports = blocks.get(cell) or directions.get(model_name(cell))
            if ports is None:
                raise SystemExit(f"no model of cell {cell} ({name})")
            for pin, bits in pins.items():
                direction = ports.get(pin)
                if direction is None:
                    raise SystemExit(f"cell {cell} has no pin {pin}")
                for index, bit in enumerate(bits):
                    if bit is None:
                        continue
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if direction == "output":
                        self.driver[bit] = (name, pin_bit, bit)
                    else:
                        self.loads[bit].append((name, pin_bit, bit))
        self.assigned = {}
        for left, right in module.assigns:
            if right is not None:
                self.loads[right].append(("assign", left, right))
                self.assigned[left] = right

    def port_bits(self, port):
        if port in self.module.widths:
            msb, lsb = self.module.widths[port]
            return [f"{port}[{i}]" for i in range(min(msb, lsb), max(msb, lsb) + 1)]
        return [port]

    def cell_of(self, name):
        return self.cells[name][0]

    def pin_net(self, name, pin):
        bits = self.cells[name][1].get(pin)
        return bits[0] if bits and len(bits) == 1 else None

    def ends(self, net, inversions=0, seen=None):
        """Loads of a net through buffers, inverters and assigns, with the inversions on the way."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for load in self.loads.get(net, []):
            name, pin, _ = load
            if name == "assign":
                found.extend(self.ends(pin, inversions, seen))
            elif name != "port" and PASS_THROUGH.match(self.cell_of(name)) and pin == "A":
                output = self.pin_net(name, "Y")
                if output:
                    found.extend(self.ends(output, inversions + bool(INVERTING.match(self.cell_of(name))), seen))
            else:
                found.append((load, inversions))
        return found

    def source(self, net):
        """The driver of a net behind buffers and inverters."""
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.assigned:
                net = self.assigned[net]
                continue
            driver = self.driver.get(net)
            if driver is None:
                return None
            name = driver[0]
            if name != "port" and PASS_THROUGH.match(self.cell_of(name)):
                net = self.pin_net(name, "A")
                continue
            return driver
        return None

    def clock_domain(self, name):
        """The clock port behind a flop's clock pin, through buffers and clock gates."""
        net = self.pin_net(name, "CLK") or self.pin_net(name, "clk")
        for _ in range(64):
            driver = self.source(net)
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            cell = self.cell_of(driver[0])
            if cell.startswith("ICG"):
                net = self.pin_net(driver[0], "CLK")
                continue
            return None
        return None

    def samples_other_domain(self, name, domain_of):
        """True if a flop of another clock domain lies in the cone of a flop's D input."""
        own = domain_of(name)
        stack = [self.pin_net(name, "D")]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in self.assigned:
                stack.append(self.assigned[net])
                continue
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            if "CLK" in self.cells[driver[0]][1] or "clk" in self.cells[driver[0]][1]:
                if domain_of(driver[0]) != own:
                    return True
                continue
            stack.extend(b for bits in self.cells[driver[0]][1].values() for b in bits
                         if b is not None and b != net and self.driver.get(b, (None,))[0] != driver[0])
        return False


def is_scan_flop(cell):
    return cell.startswith("SDFH")


# chain tracing

def trace_chains(graph, port_count, block_chains):
    """Follows each scan_in to its scan_out. block_chains maps a block instance's
    scan pin pairs to their own chains (length, inversions, flops)."""
    chains = {}
    for index in range(port_count):
        net = f"scan_in[{index}]"
        flops = []
        ahead = []
        inversions = 0
        problems = []
        lockups = 0
        on_path = set()
        while True:
            ends = [(load, inv) for load, inv in graph.ends(net)
                    if (load[0] == "port" and load[1] == "scan_out")
                    or (load[0] != "port" and is_scan_flop(graph.cell_of(load[0])) and load[1] == "SI")
                    or (load[0] != "port" and LATCH.match(graph.cell_of(load[0])) and load[1] == "D")
                    or (load[0] in block_chains and load[1].startswith("scan_in"))]
            if len(ends) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                problems.append(f"{len(ends)} scan loads after {where}" if ends else f"chain stops after {where}")
                break
            (name, pin, bit), inv = ends[0]
            inversions += inv
            if name == "port":
                end_port = int(re.search(r"\[(\d+)\]", bit).group(1))
                if end_port != index:
                    problems.append(f"reaches scan_out[{end_port}]")
                break
            if name in on_path:
                problems.append(f"loop at {name}")
                break
            on_path.add(name)
            if name in block_chains:
                pin_index = int(re.search(r"\[(\d+)\]", pin).group(1))
                block = block_chains[name][pin_index]
                flops.extend(f"{name}/{flop}" for flop in block["flops"])
                ahead.extend(inversions + count for count in block["ahead"])
                inversions += block["inversions"]
                problems.extend(f"{name}: {p}" for p in block["problems"])
                net = graph.pin_net(name, f"scan_out[{pin_index}]")
                if net is None:
                    net = graph.cells[name][1]["scan_out"][len(graph.cells[name][1]["scan_out"]) - 1 - pin_index]
                continue
            if LATCH.match(graph.cell_of(name)):
                lockups += 1
                net = graph.pin_net(name, "Q")
                continue
            flops.append(name)
            ahead.append(inversions)
            inversions += 1
            net = graph.pin_net(name, "QN")
        chains[index] = {"flops": flops, "ahead": ahead, "inversions": inversions % 2, "problems": problems,
                         "lockups": lockups}
    return chains


def read_record(path):
    record = defaultdict(list)
    domains = {}
    with open(path) as file:
        next(file)
        for line in file:
            chain, domain, _, _, position, instance = line.rstrip("\n").split("\t")
            record[int(chain)].append(plain(instance))
            domains[int(chain)] = domain
    return record, domains


# fixtures for the must-fail run: a fault planted in a copy of the real netlist

FAULTS = ("cut", "cross", "swap", "domains", "sync", "enable", "settle", "strobe")

# Protocol faults leave the netlist alone. The testbench breaks the capture
# protocol instead, and its monitor must name the broken rule.
PROTOCOL_FAULTS = {
    "settle": "scan_en changes 9.0 ns ahead of the first capture edge, under 13 core cycles",
    "strobe": "the first bit after the capture is strobed 5.0 ns after the capture edge, under 7 core cycles",
}


def plant_fault(text, fault, chains, graph):
    """Returns the faulty text, the chains it breaks, a description, and the
    finding that must name each of those chains (the shift's or the trace's)."""
    if fault in PROTOCOL_FAULTS:
        return text, [], PROTOCOL_FAULTS[fault], ("protocol", fault)

    own = [c for c in sorted(chains) if chains[c]["flops"] and "/" not in chains[c]["flops"][0]]
    domain = {c: graph.clock_domain(chains[c]["flops"][0]) for c in own}
    main = max(set(domain.values()), key=list(domain.values()).count)
    first = own[len(own) // 2]
    flops = chains[first]["flops"]
    second = next(c for c in own if c > first and domain[c] == domain[first])
    other = chains[second]["flops"]

    # the SI of the middle flop of one chain is tied low
    if fault == "cut":
        victim = flops[len(flops) // 2]
        text = set_pin(text, victim, "SI", "1'b0")
        return text, [first], f"chain {first} cut before {victim} (position {len(flops) // 2})", ("shift", "")

    # two chains of one domain exchange their tails at different positions
    if fault == "cross":
        a, b = flops[len(flops) // 3], other[2 * len(other) // 3]
        net_a, net_b = graph.pin_net(a, "SI"), graph.pin_net(b, "SI")
        text = set_pin(text, a, "SI", net_b)
        text = set_pin(text, b, "SI", net_a)
        return text, [first, second], f"chains {first} and {second} cross at {a} and {b}", ("shift", "")

    # Two neighbours on one chain trade places. The shift cannot see it, as
    # length and polarity stay, so only the order check can.
    if fault == "swap":
        a, b = flops[10], flops[11]
        after_b = [load for load, _ in graph.ends(graph.pin_net(b, "QN")) if load[1] == "SI" and load[0] != a]
        before_a = graph.pin_net(a, "SI")
        text = set_pin(text, a, "SI", graph.pin_net(b, "QN"))
        text = set_pin(text, b, "SI", before_a)
        text = set_pin(text, after_b[0][0], "SI", graph.pin_net(a, "QN"))
        return text, [first], f"chain {first}: {a} and {b} (positions 10 and 11) swapped", ("trace", "order differs")

    # The scan enable of sixteen flops in the middle of a chain is tied high,
    # so they shift where they should capture. Only the capture check sees it.
    if fault == "enable":
        middle = len(flops) // 2
        for victim in flops[middle:middle + 16]:
            text = set_pin(text, victim, "SE", "1'b1")
        return text, [first], f"chain {first}: scan enable tied high on 16 flops from position {middle}", ("shift", "capture")

    # a chain of the smaller clock domain crosses one of the main domain
    if fault == "domains":
        minor = [c for c in own if domain[c] != main]
        if not minor:
            raise SystemExit("fixture: the level has one clock domain")
        odd = chains[minor[0]]["flops"]
        a, b = flops[len(flops) // 2], odd[len(odd) // 2]
        net_a, net_b = graph.pin_net(a, "SI"), graph.pin_net(b, "SI")
        text = set_pin(text, a, "SI", net_b)
        text = set_pin(text, b, "SI", net_a)
        return (text, [first, minor[0]], f"chains {first} ({main}) and {minor[0]} ({domain[minor[0]]}) cross at {a} and {b}",
                ("trace", "without a lockup"))

    # A chain ends on the first stage of a synchronizer: its scan_out is taken
    # from that flop and the flops after it are cut off.
    if fault == "sync":
        def first_stage(flop):
            driver = graph.source(graph.pin_net(flop, "D"))
            return (driver is not None and driver[0] != "port" and "CLK" in graph.cells[driver[0]][1]
                    and graph.clock_domain(driver[0]) != graph.clock_domain(flop))

        for chain in own:
            for position, flop in enumerate(chains[chain]["flops"][:-1]):
                if first_stage(flop):
                    break
            else:
                continue
            break
        else:
            raise SystemExit("fixture: no chain holds a synchronizer")
        following = chains[chain]["flops"][position + 1]
        text = set_pin(text, following, "SI", "1'b0")
        text, count = re.subn(r"assign scan_out\[" + str(chain) + r"\] = [^;]*;",
                              f"assign scan_out[{chain}] = {verilog_name(graph.pin_net(flop, 'QN'))} ;", text)
        if count != 1:
            raise SystemExit(f"fixture: scan_out[{chain}] is not driven by an assign")
        return (text, [chain], f"chain {chain} ends on {flop}, a synchronizer's first stage (position {position})",
                ("trace", "samples another clock domain"))
    raise SystemExit(f"fixture: no fault {fault}")


def verilog_name(name):
    """Instance and net names as Verilog spells them, escaped where needed."""
    if name.startswith("\\") or re.match(r"^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$", name) or name.startswith("1'"):
        return name
    return "\\" + name


def set_pin(text, instance, pin, net):
    start = re.search(r"\n\s*\w+\s+" + re.escape(verilog_name(instance)) + r"\s+\(", text)
    if not start:
        raise SystemExit(f"fixture: no instance {instance}")
    end = text.index(";", start.end())
    body = text[start.end():end]
    spelled = verilog_name(net)
    spelled = spelled + " " if spelled.startswith("\\") else spelled
    changed, count = re.subn(r"\." + pin + r"\(([^()]*)\)", lambda _: f".{pin}({spelled})", body)
    if count != 1:
        raise SystemExit(f"fixture: {instance} has no pin {pin}")
    return text[:start.end()] + changed + text[end:]


# prepare

def hierarchical(name):
    """A path element as a hierarchical reference spells it."""
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name) else "\\" + name + " "


def capture_pins(flops):
    """The capture testbench's view of every listed flop's D, CLK and QN pins."""
    lines = ["// written by scripts/scan_chains.py for this netlist", "module scan_capture_pins;",
             "  logic d [`SCAN_FLOPS];", "  logic clock [`SCAN_FLOPS];", "  logic qn [`SCAN_FLOPS];", "",
             "  task automatic read();"]
    for index, flop in enumerate(flops):
        path = "scan_shift_tb.dut." + ".".join(hierarchical(part) for part in flop.split("/", 1))
        lines.append(f"    d[{index}] = {path}.D; clock[{index}] = {path}.CLK; qn[{index}] = {path}.QN;")
    lines += ["  endtask", "endmodule", ""]
    return "\n".join(lines)


def module_text_for_simulation(text):
    return re.sub(r"^(\s*\w+?)_ASAP7_75t_(L|SL)(\s)", r"\1_ASAP7_75t_R\3", text, flags=re.M)


def read_positions(path):
    positions = {}
    if path:
        with open(path) as file:
            next(file)
            for line in file:
                instance, _, x, y = line.rstrip("\n").split("\t")
                positions[plain(instance)] = (float(x), float(y))
    return positions


def read_bases(path):
    """Each engine's first port at the top, from the flow's settings."""
    if not path:
        return {}
    match = re.search(r"^set engine_scan_base \{([^}]*)\}", Path(path).read_text(), re.M)
    if not match:
        raise SystemExit(f"no engine_scan_base in {path}")
    words = match.group(1).split()
    return dict(zip(words[0::2], words[1::2]))


def trace_engine(args, directions):
    """The engine's own chains, which the top reaches through its scan pins."""
    (name, module), = read_netlist(Path(args.engine_netlist).read_text()).items()
    graph = Graph(module, directions, {})
    chains = trace_chains(graph, len(graph.port_bits("scan_in")), {})
    record, _ = read_record(args.engine_record)
    for index, data in chains.items():
        data["domains"] = sorted({graph.clock_domain(f) or "none" for f in data["flops"]})
        if data["flops"] != record.get(index):
            data["problems"].append("order differs from the stitch record")
    pins = dict(module.ports)
    pins.update({bit: direction for port, direction in module.ports.items() for bit in graph.port_bits(port)})
    return name, pins, chains, record


def check_level(text, args, directions, engine, positions):
    """Traces every chain of a level's netlist and holds it to the stitch record and the targets."""
    report = {"chains": {}, "failures": []}
    failures = report["failures"]
    blocks = {}
    if engine:
        engine_name, engine_pins, engine_chains, engine_record = engine
        blocks[engine_name] = engine_pins
        report["engine"] = {c: {"length": len(d["flops"]), "inversions": d["inversions"],
                                "domains": d["domains"], "problems": d["problems"]} for c, d in engine_chains.items()}
    modules = read_netlist(text)
    top_name = next(name for name in modules if name not in blocks)
    module = modules[top_name]
    report["level"] = top_name
    graph = Graph(module, directions, blocks)
    block_chains = {name: engine_chains for cell, name, _ in module.instances if cell in blocks}
    port_count = len(graph.port_bits("scan_in"))
    chains = trace_chains(graph, port_count, block_chains)
    record, _ = read_record(args.record)

    # chains of the engines go to the ports the flow gave them
    bases = read_bases(args.engine_settings)
    missing = set(block_chains) - set(bases)
    if missing:
        raise SystemExit(f"no scan base for {', '.join(sorted(missing))}")
    for name in block_chains:
        for chain, flops in engine_record.items():
            record[int(bases[name]) + chain] = [f"{name}/{flop}" for flop in flops]

    domain_cache = {}

    def domain_of(name):
        if name not in domain_cache:
            domain_cache[name] = graph.clock_domain(name)
        return domain_cache[name]

    def block_domains(block, index):
        """Clock ports of the top behind the clock pins of an engine's chain."""
        ports = set()
        for pin in engine_chains[index - int(bases[block])]["domains"]:
            driver = graph.source(graph.pin_net(block, pin))
            ports.add(driver[1] if driver and driver[0] == "port" else None)
        return ports

    scan_flops = [name for cell, name, _ in module.instances if is_scan_flop(cell)]
    on_chains = set()
    limit = CHAIN_LIMIT[top_name]
    for index, data in chains.items():
        flops = data["flops"]
        own = [f for f in flops if "/" not in f]
        on_chains.update(own)
        domains = {domain_of(flop) for flop in own}
        for block in {f.split("/")[0] for f in flops if "/" in f}:
            domains |= block_domains(block, index)
        for problem in data["problems"]:
            failures.append(f"chain {index}: {problem}")
        if None in domains:
            failures.append(f"chain {index}: a flop reaches no clock port")
        if len(domains) > 1 and data["lockups"] == 0:
            failures.append(f"chain {index}: mixes {', '.join(sorted(d or 'none' for d in domains))} without a lockup")
        if index in record and flops != record[index]:
            differs = next(i for i, pair in enumerate(zip(flops + [None], record[index] + [None])) if pair[0] != pair[1])
            failures.append(f"chain {index}: order differs from the stitch record from position {differs} on "
                            f"({len(flops)} flops traced, {len(record[index])} recorded)")
        if index not in record and flops:
            failures.append(f"chain {index}: not in the stitch record")
        if len(flops) > limit:
            failures.append(f"chain {index}: {len(flops)} flops, more than {limit}")
        if not flops:
            failures.append(f"chain {index}: no flop")
        last = own[-1] if own and flops[-1] == own[-1] else None
        if last and graph.samples_other_domain(last, domain_of):
            failures.append(f"chain {index}: ends on {last}, which samples another clock domain")
        if data["inversions"] != len(flops) % 2:
            failures.append(f"chain {index}: inverts {data['inversions']} where {len(flops)} flops give {len(flops) % 2}")
        report["chains"][index] = {
            "length": len(flops), "recorded": len(record.get(index, [])), "inversions": data["inversions"],
            "domain": ",".join(sorted(d or "none" for d in domains)), "block": bool(flops) and "/" in flops[0],
            "last": last,
        }

    # The reset synchronizers' asynchronous pairs are the only flops left
    # without scan, as no scan flop of the kit has an asynchronous reset.
    plain_flops = [(cell, name) for cell, name, pins in module.instances
                   if "CLK" in pins and not is_scan_flop(cell) and not cell.startswith("ICG") and cell not in blocks]
    unexpected = [name for cell, name in plain_flops if not cell.startswith("DFFASRHQN")]
    if unexpected:
        failures.append(f"{len(unexpected)} flops without scan beside the reset synchronizers, for example {unexpected[0]}")
    report["plain_flops"] = len(plain_flops)

    off_chains = [f for f in scan_flops if f not in on_chains]
    if off_chains:
        failures.append(f"{len(off_chains)} scan flops on no chain, for example {off_chains[0]}")
    report["scan_flops"] = len(scan_flops)
    report["on_chains"] = len(on_chains)

    # The chain nearest the intake keeps room for the flop of the planned ECO.
    # Nearest is the least mean distance of its flops from the intake's centre.
    if args.intake:
        intake = [positions[f] for f in scan_flops if f.startswith(args.intake) and f in positions]
        if not intake:
            failures.append(f"no placed flop of {args.intake}")
        else:
            cx = sum(p[0] for p in intake) / len(intake)
            cy = sum(p[1] for p in intake) / len(intake)

            def distance(index):
                placed = [positions[f] for f in chains[index]["flops"] if f in positions]
                return sum(abs(x - cx) + abs(y - cy) for x, y in placed) / len(placed) if placed else float("inf")

            nearest = min((i for i in chains if not report["chains"][i]["block"]), key=distance)
            length = report["chains"][nearest]["length"]
            report["intake_chain"] = {"chain": nearest, "length": length, "distance": round(distance(nearest), 1)}
            if length > INTAKE_CHAIN_LIMIT:
                failures.append(f"chain {nearest} nearest the intake holds {length}, more than {INTAKE_CHAIN_LIMIT}")
    return report, graph, chains, record, port_count


def prepare(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    models = [Path(p) for p in args.models]
    macro_models = [Path(p) for p in args.macros]
    directions = read_directions(models + macro_models)
    engine = trace_engine(args, directions) if args.engine_netlist else None
    positions = read_positions(args.positions)

    text = Path(args.netlist).read_text()
    report, graph, chains, record, port_count = check_level(text, args, directions, engine, positions)

    # The fixture for the must-fail run: a fault planted in a copy of the real
    # netlist, which the trace and the simulation then both read.
    fault = None
    plusargs = []
    if args.fault:
        text, faulted, description, (source, finding) = plant_fault(text, args.fault, chains, graph)
        fault = {"kind": args.fault, "chains": faulted, "description": description, "source": source, "finding": finding}
        if source == "protocol":
            plusargs.append(f"+protocol_fault={args.fault}")
        else:
            report, graph, chains, _, port_count = check_level(text, args, directions, engine, positions)
    report["fault"] = fault

    # the netlists the simulator reads
    (out / "netlist.v").write_text(module_text_for_simulation(text))
    files = [str(p) for p in models] + [str(p) for p in macro_models] + [str(out / "netlist.v")]
    if engine:
        (out / "engine.v").write_text(module_text_for_simulation(Path(args.engine_netlist).read_text()))
        files.append(str(out / "engine.v"))
    files.append(str(out / "capture_pins.sv"))
    files.append(args.testbench)
    (out / "files.f").write_text("\n".join(files) + "\n")

    # expectation: each chain's length and polarity as the stitch record gives them
    with open(out / "expected.txt", "w") as file:
        for index in range(port_count):
            length = len(record.get(index, []))
            file.write(f"{index} {length} {length % 2}\n")
    # Every flop of every chain as traced, in shift order, with the parity of
    # the inversions from its output to the chain's scan_out. The testbench
    # compares the captured state that it shifts out against these flops, and
    # reads their pins through the module written beside the list, one entry
    # a line of the list.
    listed = []
    with open(out / "capture.txt", "w") as file:
        for index in range(port_count):
            data = chains.get(index, {"flops": [], "ahead": [], "inversions": 0})
            for position, (flop, ahead) in enumerate(zip(data["flops"], data["ahead"])):
                file.write(f"{index} {position} {(data['inversions'] - ahead) % 2} {flop}\n")
                listed.append(flop)
    plusargs.append(f"+capture={out / 'capture.txt'}")
    (out / "capture_pins.sv").write_text(capture_pins(listed))
    (out / "plusargs.txt").write_text(" ".join(plusargs) + "\n")

    defines = [f"SCAN_CHAINS={port_count}", f"SCAN_FLOPS={max(len(listed), 1)}", f"LEVEL_{report['level'].upper()}"]
    (out / "defines.txt").write_text(" ".join(defines) + "\n")
    (out / "structure.json").write_text(json.dumps(report, indent=1, sort_keys=True))
    with open(out / "chains.tsv", "w") as file:
        file.write("chain\tdomain\tflops\trecorded\tinversion\tlast\n")
        for index, chain in sorted(report["chains"].items()):
            file.write(f"{index}\t{chain['domain']}\t{chain['length']}\t{chain['recorded']}\t{chain['inversions']}\t"
                       f"{chain['last'] or '(engine)'}\n")
    print_structure(report)
    return 0


def print_structure(report):
    chains = report["chains"]
    lengths = [c["length"] for c in chains.values()]
    by_domain = defaultdict(list)
    for index, chain in chains.items():
        by_domain[(chain["domain"], chain["block"])].append(chain["length"])
    print(f"scan chains of {report['level']}: {len(chains)} chains, {sum(lengths)} flops, "
          f"{report['on_chains']} of {report['scan_flops']} own scan flops on chains, "
          f"{report['plain_flops']} flops without scan")
    for (domain, block), values in sorted(by_domain.items()):
        print(f"  {domain:10s} {len(values):3d} chains, {min(values)} to {max(values)} flops"
              f"{' (through the engines)' if block else ''}")
    if "engine" in report:
        values = [c["length"] for c in report["engine"].values()]
        print(f"  engine chains: {len(values)}, {min(values)} to {max(values)} flops each")
    if "intake_chain" in report:
        item = report["intake_chain"]
        print(f"  chain nearest the intake: {item['chain']}, {item['length']} flops (at most {INTAKE_CHAIN_LIMIT})")
    if report["fault"]:
        print(f"  planted fault: {report['fault']['description']}")
    if report["failures"]:
        print(f"  {len(report['failures'])} findings of the trace")


# judge

def judge(args):
    out = Path(args.out)
    report = json.loads((out / "structure.json").read_text())
    chains = report["chains"]
    seen = {}
    captured = {}
    protocol = []
    verdict = None
    capture_verdict = None
    protocol_verdict = None
    exit_status = None
    try:
        lines = Path(args.log).read_text(errors="replace").splitlines()
    except OSError:
        lines = []
    for line in lines:
        match = re.match(r"^SCAN chain (\d+) expected (-?\d+) seen (-?\d+) inverted (-?\d+) (PASS|FAIL)(.*)$", line)
        if match:
            seen[match.group(1)] = match
        elif line.startswith("SCAN_SHIFT "):
            verdict = line.split()[1]
        elif match := re.match(r"^SCAN protocol (\w+) FAIL: (.*)$", line):
            protocol.append(f"{match.group(1)}: {match.group(2)}")
        elif line.startswith("SCAN_PROTOCOL "):
            protocol_verdict = line.split()[1]
        elif line.startswith("SCAN_CAPTURE "):
            capture_verdict = line.split()[1]
        elif match := re.match(r"^SCAN capture chain (\d+) compared (\d+) unknown (\d+) mismatched (\d+) (PASS|FAIL)(.*)$", line):
            captured[match.group(1)] = match
        elif line.startswith("simulator exit "):
            exit_status = int(line.split()[2])

    failures = []
    if exit_status != 0:
        failures.append(f"the simulator ended with exit {exit_status}")
    for index, chain in sorted(chains.items(), key=lambda item: int(item[0])):
        match = seen.get(index)
        if match is None:
            failures.append(f"chain {index}: no line from the simulation")
        elif match.group(5) != "PASS":
            failures.append(f"chain {index}: {match.group(3)} flops seen, {match.group(2)} expected{match.group(6)}")
        elif int(match.group(3)) != chain["length"]:
            failures.append(f"chain {index}: {match.group(3)} flops seen, {chain['length']} traced")
    if verdict is None:
        failures.append("the simulation gave no verdict")
    elif verdict != "PASS" and not failures:
        failures.append(f"the simulation ended in {verdict}")

    # the state captured in mission mode and shifted out
    compared = unknown = 0
    for index in sorted(chains, key=int):
        match = captured.get(index)
        if match is None:
            failures.append(f"chain {index}: no capture line from the simulation")
            continue
        compared += int(match.group(2))
        unknown += int(match.group(3))
        if match.group(5) != "PASS":
            failures.append(f"chain {index}: capture {match.group(4)} of {match.group(2)} flops mismatched{match.group(6)}")
    if capture_verdict is None:
        failures.append("the simulation gave no capture verdict")
    elif capture_verdict != "PASS" and not any("capture" in f for f in failures):
        failures.append(f"the capture ended in {capture_verdict}")

    # every break of the capture protocol, by rule
    failures.extend(f"protocol {finding}" for finding in protocol)
    if protocol_verdict is None:
        failures.append("the simulation gave no protocol verdict")
    elif protocol_verdict != "PASS" and not protocol:
        failures.append(f"the protocol monitor ended in {protocol_verdict}")

    lengths = [c["length"] for c in chains.values()] or [0]
    intact = sum(1 for m in seen.values() if m.group(5) == "PASS")
    print(f"scan shift of {report['level']}: {intact} of {len(chains)} chains shift intact, "
          f"{sum(lengths)} flops, longest {max(lengths)}")
    print(f"capture of {report['level']}: {compared} flops compared, {unknown} unknown in the simulation, "
          f"{len(protocol)} protocol findings")
    for failure in report["failures"]:
        print(f"FAIL trace: {failure}")
    for failure in failures:
        print(f"FAIL shift: {failure}")
    ok = not failures and not report["failures"]

    # a planted fault must fail its own chains, in the shift or in the trace as
    # the fault asks
    fault = report.get("fault")
    if args.must_fail:
        if not fault:
            print("scan-sim-bad: FAIL, no fault was planted")
            return 1
        found = report["failures"] if fault["source"] == "trace" else failures
        if fault["source"] == "protocol":
            named = any(f.startswith(f"protocol {fault['finding']}:") for f in found)
            caught = ["the monitor"] if named else []
            complete = named and not ok
        else:
            caught = [c for c in fault["chains"] if any(f.startswith(f"chain {c}:") and fault["finding"] in f for f in found)]
            complete = len(caught) == len(fault["chains"]) and not ok
        if fault["source"] == "protocol":
            print(f"protocol fault {fault['kind']}: {fault['description']}; "
                  f"{'named by the monitor' if caught else 'not named by the monitor'}: {'PASS' if complete else 'FAIL'}")
        else:
            print(f"planted {fault['kind']}: {fault['description']}; caught on chains "
                  f"{', '.join(map(str, caught)) or 'none'} of {', '.join(map(str, fault['chains']))}: "
                  f"{'PASS' if complete else 'FAIL'}")
        return 0 if complete else 1
    print(f"scan-sim {report['level']}: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--out", required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--record", required=True)
    step.add_argument("--positions")
    step.add_argument("--engine-netlist")
    step.add_argument("--engine-record")
    step.add_argument("--engine-settings")
    step.add_argument("--intake")
    step.add_argument("--models", nargs="+", required=True)
    step.add_argument("--macros", nargs="*", default=[])
    step.add_argument("--testbench", required=True)
    step.add_argument("--fault", choices=FAULTS)
    step = commands.add_parser("judge")
    step.add_argument("--out", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--must-fail", action="store_true")
    args = parser.parse_args()
    return prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
