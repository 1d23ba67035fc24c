#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:#=]|\S")
RESETS = ("rst_n", "hresetn")

# longest shift the tester allows, from the integration notes (Scan and test)
LIMIT = 1600


class NetlistError(Exception):
    pass


def name_of(token):
    return token[1:] if token.startswith("\\") else token


# structural netlist as written by write_verilog

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.wires = set()
        self.instances = []


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def expand(module, tokens):
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        if re.match(r"\d+'", token):
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else None
            for bit in reversed(range(int(width))):
                bits.append("1'bx" if number is None else "1'b%d" % ((number >> bit) & 1))
            index += 1
            continue
        net = name_of(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[":
            close = tokens.index("]", index)
            inside = tokens[index + 2:close]
            if len(inside) == 1:
                bits.append("%s[%s]" % (net, inside[0]))
            elif len(inside) == 3 and inside[1] == ":":
                high, low = int(inside[0]), int(inside[2])
                step = -1 if high >= low else 1
                bits.extend("%s[%d]" % (net, bit) for bit in range(high, low + step, step))
            else:
                raise NetlistError("cannot read the select on %s in %s" % (net, module.name))
            index = close + 1
            continue
        if net in module.widths:
            high, low = module.widths[net]
            step = -1 if high >= low else 1
            bits.extend("%s[%d]" % (net, bit) for bit in range(high, low + step, step))
        else:
            bits.append(net)
        index += 1
    return bits


def parse_netlist(path):
    try:
        return read_netlist(path)
    except (IndexError, ValueError) as error:
        raise NetlistError("%s is not a complete structural netlist (%s)" % (path, error))


def read_netlist(path):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    modules = {}
    position = 0
    while position < len(tokens):
        if tokens[position] != "module":
            raise NetlistError("%s: expected module, found %r" % (path, tokens[position]))
        module = Module(name_of(tokens[position + 1]))
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                high = low = None
                names = statement[1:]
                if names and names[0] == "[":
                    high, low = int(names[1]), int(names[3])
                    names = names[5:]
                for token in names:
                    if token == ",":
                        continue
                    net = name_of(token)
                    if high is not None:
                        module.widths[net] = (high, low)
                    if keyword == "wire":
                        module.wires.add(net)
                    else:
                        module.ports[net] = keyword
                continue
            if keyword == "assign":
                raise NetlistError("%s: assign statements are not expected in %s" % (path, module.name))
            if len(statement) < 3 or statement[2] != "(":
                raise NetlistError("%s: cannot read the statement %s" % (path, " ".join(statement[:6])))
            instance = Instance(name_of(statement[0]), name_of(statement[1]))
            body = statement[3:-1]
            cursor = 0
            while cursor < len(body):
                if body[cursor] == ",":
                    cursor += 1
                    continue
                if body[cursor] != "." or body[cursor + 2] != "(":
                    raise NetlistError("%s: cannot read the pins of %s" % (path, instance.name))
                pin = name_of(body[cursor + 1])
                depth = 0
                close = cursor + 2
                while True:
                    if body[close] == "(":
                        depth += 1
                    elif body[close] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    close += 1
                bits = expand(module, body[cursor + 3:close])
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for offset, net in enumerate(bits):
                        instance.pins["%s[%d]" % (pin, len(bits) - 1 - offset)] = net
                cursor = close + 1
            module.instances.append(instance)
        modules[module.name] = module
        position += 1
    if not modules:
        raise NetlistError("%s holds no module" % path)
    return modules


# pin directions of the cell models

def model_directions(paths):
    directions = {}
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    cell = found.group(1)
                    directions[cell] = {}
                    continue
                found = re.match(r"\s*(input|output)\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w\s,]*)", line)
                if cell and found:
                    names = [name for name in re.split(r"[\s,]+", found.group(4)) if name]
                    for name in names:
                        if found.group(2):
                            high, low = int(found.group(2)), int(found.group(3))
                            for bit in range(min(high, low), max(high, low) + 1):
                                directions[cell]["%s[%d]" % (name, bit)] = found.group(1)
                        else:
                            directions[cell][name] = found.group(1)
    return directions


def platform_cells(flow_home):
    folder = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = [os.path.join(folder, name) for name in sorted(os.listdir(folder))
             if re.match(r"asap7sc7p5t_(AO|OA|SIMPLE|INVBUF)_RVT_TT_\d+\.v$", name)]
    if len(files) != 4:
        raise NetlistError("the combinational cell models are not all in %s" % folder)
    return files


def read_models(paths):
    texts = {}
    for path in paths:
        with open(path) as handle:
            for found in re.finditer(r"^module\s+(\w+)\b.*?^endmodule", handle.read(), re.M | re.S):
                texts[found.group(1)] = found.group(0)
    return texts


def write_cell_models(cells, sources, path):
    texts = read_models(sources)
    missing = []
    with open(path, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        for cell in sorted(cells):
            found = FLAVOUR.match(cell)
            if PHYSICAL.match(cell):
                out.write("module %s;\nendmodule\n\n" % cell)
                continue
            if not found or found.group(1) + "_ASAP7_75t_R" not in texts:
                missing.append(cell)
                continue
            text = texts[found.group(1) + "_ASAP7_75t_R"]
            out.write(text.replace(found.group(1) + "_ASAP7_75t_R", cell, 1) + "\n\n")
    if missing:
        raise NetlistError("no simulation model for %s" % ", ".join(missing))


# chain tracing

class Design:
    def __init__(self, module, directions, blocks):
        self.module = module
        self.directions = directions
        self.blocks = blocks
        self.driver = {}
        self.instances = {}
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in self.port_bits(name):
                    self.driver[bit] = ("port", bit)
        for instance in module.instances:
            self.instances[instance.name] = instance
            if PHYSICAL.match(instance.cell):
                continue
            pins = self.pins_of(instance.cell)
            for pin, net in instance.pins.items():
                if pins.get(pin) == "output" and not net.startswith("1'b"):
                    if net in self.driver:
                        raise NetlistError("%s has two drivers" % net)
                    self.driver[net] = (instance, pin)

    def pins_of(self, cell):
        if cell in self.blocks:
            return self.blocks[cell].directions
        if cell not in self.directions:
            raise NetlistError("no model for the cell %s" % cell)
        return self.directions[cell]

    def port_bits(self, name):
        if name not in self.module.widths:
            return [name]
        high, low = self.module.widths[name]
        return ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]

    # follow a net back through buffers and inverters
    def source(self, net, through_gates=False):
        inverters = 0
        seen = set()
        while True:
            if net in seen:
                return ("loop", net), inverters
            seen.add(net)
            found = self.driver.get(net)
            if found is None:
                return ("open", net), inverters
            if found[0] == "port":
                return found, inverters
            instance, pin = found
            if re.match(r"^(BUF|HB)", instance.cell) and pin == "Y":
                net = instance.pins.get("A", "")
            elif re.match(r"^INV", instance.cell) and pin == "Y":
                inverters += 1
                net = instance.pins.get("A", "")
            elif through_gates and re.match(r"^ICG", instance.cell) and pin == "GCLK":
                net = instance.pins.get("CLK", "")
            else:
                return found, inverters

    def port_of(self, instance, pin, cache):
        net = instance.pins.get(pin, "")
        if net not in cache:
            found, inverters = self.source(net, through_gates=pin == "CLK")
            cache[net] = found[1] if found[0] == "port" and inverters % 2 == 0 else "none"
        return cache[net]


class Block:
    def __init__(self, directions, chains):
        self.directions = directions
        self.chains = chains


def trace(design, chain):
    result = {"chain": chain, "flops": [], "own": [], "inverters": 0, "clocks": set(), "tiles": [], "problems": []}
    net = "scan_out[%d]" % chain
    seen = set()
    clocks = {}
    enables = {}
    while True:
        found, inverters = design.source(net)
        result["inverters"] += inverters
        kind = found[0]
        if kind == "port":
            if found[1] != "scan_in[%d]" % chain:
                result["problems"].append("reaches the input %s" % found[1])
            break
        if kind in ("open", "loop"):
            result["problems"].append("%s %s" % ("undriven net" if kind == "open" else "loop at", found[1]))
            break
        instance, pin = found
        if instance.name in seen:
            result["problems"].append("passes %s twice" % instance.name)
            break
        seen.add(instance.name)

        if instance.cell.startswith("SDFH") and pin == "QN":
            result["flops"].append(instance.name)
            result["own"].append(instance.name)
            result["clocks"].add(design.port_of(instance, "CLK", clocks))
            if design.port_of(instance, "SE", enables) != "scan_en":
                result["problems"].append("%s has SE off scan_en" % instance.name)
            net = instance.pins.get("SI", "")
            if not net:
                result["problems"].append("%s has SI open" % instance.name)
                break
            continue

        # a tile's chain, traced in the tile's own netlist
        found = re.fullmatch(r"scan_out\[(\d+)\]", pin)
        if instance.cell in design.blocks and found:
            inner = design.blocks[instance.cell].chains[int(found.group(1))]
            result["flops"].extend("%s/%s" % (instance.name, flop) for flop in reversed(inner["flops"]))
            result["inverters"] += inner["inverters"]
            result["tiles"].append((instance.name, inner["chain"]))
            result["problems"].extend("%s: %s" % (instance.name, problem) for problem in inner["problems"])
            for clock in inner["clocks"]:
                source, _ = design.source(instance.pins.get(clock, ""), through_gates=True)
                result["clocks"].add(source[1] if source[0] == "port" else "none")
            net = instance.pins.get("scan_in[%d]" % inner["chain"], "")
            continue

        result["problems"].append("driven by %s (%s) pin %s" % (instance.name, instance.cell, pin))
        break
    result["flops"].reverse()
    result["own"].reverse()
    return result


# a first stage takes D from a reset port or from a flop of the other clock
def first_stages(design):
    domain = {}
    cache = {}
    for instance in design.module.instances:
        if instance.cell.startswith("SDFH"):
            domain[instance.name] = design.port_of(instance, "CLK", cache)
    stages = set()
    for instance in design.module.instances:
        if not instance.cell.startswith("SDFH"):
            continue
        found, _ = design.source(instance.pins.get("D", ""))
        if found[0] == "port" and found[1] in RESETS:
            stages.add(instance.name)
        elif found[0] not in ("port", "open", "loop") and found[0].name in domain:
            if domain[found[0].name] != domain[instance.name]:
                stages.add(instance.name)
    return stages


def read_record(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                continue
            chain, position = int(fields[0]), int(fields[1])
            chains.setdefault(chain, []).append((position, fields[2].replace("\\", "")))
    return {chain: [name for _, name in sorted(items)] for chain, items in chains.items()}


def analyse(netlist, record, directions, blocks, top_name, expected_clock):
    modules = parse_netlist(netlist)
    if top_name not in modules:
        raise NetlistError("%s has no module %s" % (netlist, top_name))
    module = modules[top_name]
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in module.ports:
            raise NetlistError("%s has no port %s" % (top_name, name))
    design = Design(module, directions, blocks)
    count = len(design.port_bits("scan_in"))
    stages = first_stages(design)
    chains = {}
    for chain in range(count):
        result = trace(design, chain)
        own = result["own"]
        if record is not None:
            listed = record.get(chain)
            if listed is not None:
                result["recorded"] = len(listed)
                if own != listed:
                    result["problems"].append("order differs from the record (%d flops recorded, %d own in the netlist)"
                                              % (len(listed), len(own)))
            elif own:
                result["problems"].append("not in the order record")
        if result["flops"] and result["flops"][-1] in stages:
            result["problems"].append("ends on the first stage of a synchronizer, %s" % result["flops"][-1])
        clock = expected_clock(chain, count)
        if result["clocks"] and result["clocks"] != {clock}:
            result["problems"].append("clocked by %s, %s expected" % (" and ".join(sorted(result["clocks"])), clock))
        if result["inverters"] % 2:
            result["problems"].append("%d inverter%s on the path" % (result["inverters"], "s"[:result["inverters"] > 1]))
        if len(result["flops"]) > LIMIT:
            result["problems"].append("longer than %d flops" % LIMIT)
        chains[chain] = result

    stitched = sum(len(result["own"]) for result in chains.values())
    flops = sum(1 for instance in module.instances if instance.cell.startswith("SDFH"))
    plain = [instance.name for instance in module.instances
             if re.match(r"^(DFF|DHL|DLL|SDFL)", instance.cell)]
    faults = []
    if stitched != flops:
        faults.append("%d of %d scan flops of %s are on no chain" % (flops - stitched, flops, top_name))
    if plain:
        faults.append("%d flops of %s have no scan, for example %s" % (len(plain), top_name, plain[0]))
    return modules, design, chains, faults, len(stages)


# Verilog keeps nets and instances in one name space, and Verilator refuses an instance
# that is named like a net, so such instances are renamed in a copy for simulation.
def rename_clashes(path, out_path):
    modules = parse_netlist(path)
    clashes = set()
    for module in modules.values():
        nets = module.wires | set(module.ports)
        clashes.update(instance.name for instance in module.instances if instance.name in nets)
    if not clashes:
        return path, 0
    with open(path) as handle, open(out_path, "w") as out:
        for line in handle:
            found = re.match(r"^(\s*\w+\s+)(\S+)(\s+\()", line)
            if found and name_of(found.group(2)) in clashes:
                name = name_of(found.group(2)) + "_cell"
                if not re.fullmatch(r"[A-Za-z_][\w$]*", name):
                    name = "\\" + name + " "
                line = found.group(1) + name + line[found.end(2):]
            out.write(line)
    return out_path, len(clashes)


# damaged copies for the self-test

def damage(netlist, module_name, chains, kind, out_path):
    own = [result for result in chains.values()
           if not result["tiles"] and len(result["flops"]) > 2 and not result["problems"]]
    if not own:
        raise NetlistError("no clean chain of %s to damage" % module_name)
    target = own[len(own) // 2]
    flop = target["flops"][len(target["flops"]) // 2]
    with open(netlist) as handle:
        text = handle.read()
    if re.fullmatch(r"[A-Za-z_][\w$]*", flop):
        pattern = re.escape(flop) + r"\s"
    else:
        pattern = re.escape("\\" + flop + " ")
    found = re.search(r"^\s*SDFH\w+\s+" + pattern + r"\s*\((.*?)\);", text, re.M | re.S)
    if not found:
        raise NetlistError("cannot find %s in %s" % (flop, netlist))
    pins = found.group(1)
    connection = re.search(r"\.SI\(([^()]*)\)", pins)

    # cut: SI left open; invert: an inverter between SI and its driver
    if kind == "cut":
        pins = pins[:connection.start()] + ".SI()" + pins[connection.end():]
        text = text[:found.start(1)] + pins + text[found.end(1):]
    else:
        pins = pins[:connection.start()] + ".SI(scan_shift_break)" + pins[connection.end():]
        text = text[:found.start(1)] + pins + text[found.end(1):]
        header = re.search(r"^module\s+" + re.escape(module_name) + r"\b.*?;", text, re.M | re.S)
        end = text.index("endmodule", header.end())
        text = (text[:header.end()] + "\n wire scan_shift_break;\n" + text[header.end():end]
                + " INVx1_ASAP7_75t_R scan_shift_break_inverter (.A(%s), .Y(scan_shift_break));\n"
                % connection.group(1) + text[end:])
    with open(out_path, "w") as out:
        out.write(text)
    return target["chain"], flop


# commands

def expected_clock_for(level):
    if level == "top":
        return lambda chain, count: "hclk" if chain == count - 1 else "clk"
    return lambda chain, count: "clk"


def summary(chains):
    return {str(chain): {"length": len(result["flops"]),
                         "recorded": result.get("recorded"),
                         "inverters": result["inverters"],
                         "clocks": sorted(result["clocks"]),
                         "tiles": result["tiles"],
                         "problems": result["problems"]}
            for chain, result in chains.items()}


def prepare(args):
    platform = platform_cells(os.environ.get("FLOW_HOME", ""))
    local = [os.path.join("tb", "models", "asap7_scan_cells.v")]
    directions = {}
    for cell, pins in model_directions(platform + local).items():
        found = FLAVOUR.match(cell)
        for flavour in ("L", "R", "SL"):
            directions["%s_ASAP7_75t_%s" % (found.group(1), flavour) if found else cell] = pins
    memories = model_directions(args.memory)
    directions.update(memories)
    os.makedirs(args.out, exist_ok=True)
    notes = []

    # the tile first, as a block of the top
    blocks = {}
    netlists = []
    if args.level == "top":
        tile_record = read_record(args.block_record)
        modules, design, tile_chains, faults, _ = analyse(args.block, tile_record, directions, {}, "abe_tile",
                                                          expected_clock_for("tile"))
        bad = [str(chain) for chain, result in tile_chains.items() if result["problems"]]
        if bad or faults:
            raise NetlistError("the tile netlist fails (%s), see the tile level"
                               % "; ".join(faults + ["chain " + chain for chain in bad]))
        pins = {bit: direction for name, direction in modules["abe_tile"].ports.items()
                for bit in design.port_bits(name)}
        blocks["abe_tile"] = Block(pins, tile_chains)
        netlists.append(args.block)

    top_name = "abe_top" if args.level == "top" else "abe_tile"
    record = read_record(args.record)
    netlist = args.netlist
    modules, design, chains, faults, stages = analyse(netlist, record, directions, blocks, top_name,
                                                      expected_clock_for(args.level))
    broken = None
    if args.damage:
        damaged = os.path.join(args.out, "netlist.v")
        chain, flop = damage(netlist, top_name, chains, args.damage, damaged)
        broken = {"kind": args.damage, "chain": chain, "flop": flop}
        netlist = damaged
        modules, design, chains, faults, stages = analyse(netlist, record, directions, blocks, top_name,
                                                          expected_clock_for(args.level))
    netlists.append(netlist)
    if stages:
        notes.append("%d synchronizer first stages found in %s, none at a chain end" % (stages, top_name))

    # Tile t carries chains 6t to 6t + 5 of the top. The top's record lists only the top's
    # own flops of each chain (none, or the flops beside the chain's two ports), and the
    # tile's record the tile's. Lengths for the testbench come from the records and never
    # from the trace.
    tiles = sum(1 for instance in design.module.instances if instance.cell in blocks)
    expectations = []
    for chain in sorted(chains):
        result = chains[chain]
        if blocks and chain < tiles * len(tile_chains):
            width = len(tile_chains)
            length = len(record.get(chain, [])) + len(tile_record[chain % width])
            tile = "g_tile[%d].u_tile" % (chain // width)
            if result["tiles"] != [(tile, chain % width)]:
                result["problems"].append("passes %s, chain %d of %s expected"
                                          % (result["tiles"] or "no tile", chain % width, tile))
        elif chain in record:
            length = len(record[chain])
        else:
            length = len(result["flops"])
        expectations.append((chain, length, length % 2))
    with open(os.path.join(args.out, "expected.txt"), "w") as out:
        for chain, length, invert in expectations:
            out.write("%d %d %d\n" % (chain, length, invert))

    for index, path in enumerate(netlists):
        copy = os.path.join(args.out, "renamed_" + os.path.basename(path))
        netlists[index], count = rename_clashes(path, copy)
        if count:
            notes.append("%d instances of %s are named like nets, renamed for simulation in %s"
                         % (count, os.path.basename(path), copy))
    with open(os.path.join(args.out, "netlists.txt"), "w") as out:
        out.write("\n".join(netlists) + "\n")

    # models of the cells in use
    cells = set()
    for path in netlists:
        for module in parse_netlist(path).values():
            cells.update(instance.cell for instance in module.instances)
    cells -= set(blocks) | set(memories)
    write_cell_models(cells, platform + local, os.path.join(args.out, "cells.v"))

    with open(os.path.join(args.out, "static.json"), "w") as out:
        json.dump({"level": args.level, "netlist": netlist, "damage": broken, "faults": faults, "notes": notes,
                   "chains": summary(chains), "expected": expectations}, out, indent=1)
    print("%s: %d chains, longest %d flops" % (args.level, len(expectations),
                                                max(length for _, length, _ in expectations)))


def report(args):
    with open(os.path.join(args.out, "static.json")) as handle:
        static = json.load(handle)
    simulated = {}
    if os.path.exists(args.log):
        with open(args.log) as handle:
            for line in handle:
                found = re.match(r"chain (\d+) length (\d+) invert (\d+) compared (\d+) errors (\d+)(?: first (\d+))?", line)
                if found:
                    simulated[int(found.group(1))] = [int(value) if value else None for value in found.groups()[1:]]
    failures = 0
    if static["damage"]:
        damage_note = static["damage"]
        print("damaged copy: %s on chain %d at %s" % (damage_note["kind"], damage_note["chain"], damage_note["flop"]))
    print("%-6s %-7s %-7s %-14s %-6s %-14s %s" % ("chain", "length", "traced", "polarity", "clock", "shift errors",
                                                "result"))
    for chain, length, invert in static["expected"]:
        netlist = static["chains"][str(chain)]
        problems = list(netlist["problems"])
        if netlist["length"] != length:
            problems.append("%d flops traced, %d recorded" % (netlist["length"], length))
        shift = simulated.get(chain)
        if shift is None:
            problems.append("not simulated")
            shift_text = "-"
        else:
            _, _, compared, errors, first = shift
            shift_text = "%d of %d" % (errors, compared)
            if errors or not compared:
                problems.append("shift mismatch from cycle %s" % first if errors else "nothing compared")
        failures += bool(problems)
        print("%-6d %-7d %-7d %-14s %-6s %-14s %s" % (
            chain, length, netlist["length"], "inverting" if invert else "non-inverting",
            "/".join(netlist["clocks"]) or "-", shift_text,
            "pass" if not problems else "FAIL " + "; ".join(problems)))
    for fault in static["faults"]:
        print("FAIL " + fault)
    for note in static["notes"]:
        print("note: " + note)
    failed = failures or static["faults"]
    print("%s: %s, %d of %d chains failed" % (static["level"], "FAIL" if failed else "pass", failures,
                                              len(static["expected"])))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--level", choices=("tile", "top"), required=True)
    step.add_argument("--netlist", required=True)
    step.add_argument("--record", required=True)
    step.add_argument("--block")
    step.add_argument("--block-record")
    step.add_argument("--memory", nargs="*", default=[])
    step.add_argument("--damage", choices=("cut", "invert"))
    step.add_argument("--out", required=True)
    step = commands.add_parser("report")
    step.add_argument("--out", required=True)
    step.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
            return 0
        return report(args)
    except (NetlistError, OSError, ValueError, IndexError, KeyError) as error:
        print("scan shift: FAIL %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
