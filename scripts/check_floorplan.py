#!/usr/bin/env python3
# Run under OpenROAD for its database module:
#   openroad -python scripts/check_floorplan.py LEVEL DATABASE [--settings FILE] [options]
import argparse
import json
import os
import re
import sys

import odb

TARGETS = {
    "tile": {
        "aspect": 1.0,
        "start_utilization": 0.60,
        "utilization_tolerance": 0.01,
        "pin_sides": [(r".", {"south"})],
        "pin_layers": {"M5"},
        "signal_layer": "M5",
        "supply_layer": "M5",
        "chains": 6,
        "chain_limit": 1600,
        "clocks": ("clk",),
        "macro_orientations": set(),
        "channel_max_um": None,
        "slvt_max": 0.32,
        "drop_share_pct": 0.5,
        "stream_pins": None,
        "west_pins": None,
    },
    "top": {
        "aspect": 1.8,
        "start_utilization": None,
        "utilization_tolerance": 0.01,
        "pin_sides": [(r"(in|out)_", {"south"}), (r"(h|clk$)", {"west"}), (r".", {"south", "west"})],
        "pin_layers": {"M4", "M5", "M6", "M7"},
        "signal_layer": "M7",
        "supply_layer": "M9",
        "chains": 12,
        "chain_limit": 1600,
        "clocks": ("clk", "hclk"),
        "macro_orientations": {"abe_tile": {"R0"}},
        "channel_max_um": 10.0,
        "slvt_max": 0.32,
        "drop_share_pct": 1.5,
        "stream_pins": (("in_valid", "in_ready"), ("in_data", "out_data"), ("out_valid", "out_ready")),
        "west_pins": ("hclk", "hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hwdata",
                      "hready", "hreadyout", "hrdata", "hresp", "rst_n", "clk", "scan_en", "test_mode", "scan_in", "scan_out"),
    },
}

ASPECT_TOLERANCE = 0.01
DROP_TOTAL_PCT = 2.0
RAILS = ("VDD", "VSS")
SLVT_SUFFIX = "_ASAP7_75t_SL"
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")
SCAN_FLOP = "SDFH"
RESETS = ("rst_n", "hresetn")
LANE_BITS = 8
DATA_PASSES = (("BUF", "A"), ("HB", "A"), ("INV", "A"))
CLOCK_PASSES = DATA_PASSES + (("ICG", "CLK"),)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}\"")
    return settings


def layer_number(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else 0


# routing levels rather than names, so that the Pad layer above M9 counts too
def box_level(box):
    if box.isVia():
        via = box.getBlockVia() or box.getTechVia()
        return via.getTopLayer().getRoutingLevel()
    return box.getTechLayer().getRoutingLevel()


def wire_top_level(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    top = 0
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None:
            top = max(top, layer.getRoutingLevel())
        if operation == odb.dbWireDecoder.TECH_VIA:
            top = max(top, decoder.getTechVia().getTopLayer().getRoutingLevel())
        elif operation == odb.dbWireDecoder.VIA:
            top = max(top, decoder.getVia().getTopLayer().getRoutingLevel())
        operation = decoder.next()
    return top


def edge_of(box, die):
    sides = []
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    return sides


def plain(name):
    return name.replace("\\", "")


class Check:
    def __init__(self, quiet=False):
        self.misses = []
        self.quiet = quiet

    def miss(self, text):
        self.misses.append(text)

    def report(self, name, value):
        if not self.quiet:
            print(f"check_floorplan: {name} {value}")


def check_die(check, block, targets, record):
    die = block.getDieArea()
    core = block.getCoreArea()
    aspect = die.dx() / die.dy()
    check.report("die_um", f"{die.dx() / dbu:.3f} x {die.dy() / dbu:.3f}")
    if abs(aspect / targets["aspect"] - 1) > ASPECT_TOLERANCE:
        check.miss(f"die aspect {aspect:.3f}, target {targets['aspect']}")

    target = targets["start_utilization"]
    if target is None:
        return
    if record is None:
        check.miss("no floorplan record for the starting utilization")
        return
    core_area = core.dx() * core.dy() / dbu / dbu
    start = record["synth_cell_area_um2"] / core_area
    check.report("start_utilization", f"{start:.4f}")
    if abs(start - target) > targets["utilization_tolerance"]:
        check.miss(f"starting utilization {start:.3f}, target {target} within a point")


def check_pins(check, block, targets):
    die = block.getDieArea()
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        pins = bterm.getBPins()
        if not pins:
            check.miss(f"port {plain(bterm.getName())} has no pin")
            continue
        for pin in pins:
            if pin.getPlacementStatus() in ("NONE", "UNPLACED"):
                check.miss(f"port {plain(bterm.getName())} is not placed")
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if layer not in targets["pin_layers"]:
                    check.miss(f"port {plain(bterm.getName())} is on {layer}")
                sides = next(sides for pattern, sides in targets["pin_sides"] if re.match(pattern, plain(bterm.getName())))
                if not set(edge_of(box, die)) & sides:
                    check.miss(f"port {plain(bterm.getName())} is not on the {' or '.join(sorted(sides))} edge")
    check.report("signal_pins", count)


# the bits of a bus in ascending order, the port itself, or nothing
def port_bits(block, name):
    bits = []
    for bterm in block.getBTerms():
        port = plain(bterm.getName())
        if port == name:
            return [name]
        match = re.fullmatch(rf"{re.escape(name)}\[(\d+)\]", port)
        if match:
            bits.append((int(match.group(1)), port))
    return [port for _, port in sorted(bits)]


# signal pins on one edge, from west to east or from south to north
def edge_pins(block, edge):
    die = block.getDieArea()
    placed = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            box = pin.getBBox()
            if edge in edge_of(box, die):
                placed.append((box.xMin() if edge in ("south", "north") else box.yMin(), plain(bterm.getName())))
    return [name for _, name in sorted(placed)]


def planned_orders(check, block, targets):
    """The specification's order of the south and west pins, from the block's ports."""
    head, lanes, tail = targets["stream_pins"]
    bits = {name: port_bits(block, name) for name in head + lanes + tail + targets["west_pins"]}
    for name, found in bits.items():
        if not found:
            check.miss(f"no port {name} for the pin order")

    # byte lanes of the neighboring router, a byte of each bus in turn from bit 0
    south = [bit for name in head for bit in bits[name]]
    for start in range(0, max(len(bits[name]) for name in lanes), LANE_BITS):
        for name in lanes:
            south += bits[name][start:start + LANE_BITS]
    south += [bit for name in tail for bit in bits[name]]
    west = [bit for name in targets["west_pins"] for bit in bits[name]]
    return south, west


def compare_order(check, edge, end, placed, planned, label):
    first = next((index for index, (name, wanted) in enumerate(zip(placed, planned)) if name != wanted), None)
    if first is not None:
        check.miss(f"{label}pin {placed[first]} is out of order on the {edge} edge, it is pin {first + 1} "
                   f"from the {end} end, where the plan has {planned[first]}")
    elif len(placed) < len(planned):
        check.miss(f"{label}the {edge} edge ends after {len(placed)} pins, before {planned[len(placed)]}")
    elif len(placed) > len(planned):
        check.miss(f"{label}pin {placed[len(planned)]} on the {edge} edge is past the end of its order")
    return first is None and len(placed) == len(planned)


def read_pin_table(check, path):
    """Rows of a table written by scripts/pin_table.py: name, edge, layer, x, y."""
    rows = []
    if not os.path.exists(path):
        check.miss(f"no pin table {path}")
        return rows
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or line.startswith("#") or fields[0] == "name":
                continue
            try:
                name, edge, layer, x, y = fields
                rows.append((name, edge, layer, float(x), float(y)))
            except ValueError:
                check.miss(f"pin table {path} line {number} is not 'name edge layer x y': {line.strip()}")
    if not rows:
        check.miss(f"pin table {path} has no pins")
    return rows


def check_pin_table(check, block, targets, path):
    """The committed pin table holds the layout's pins and follows the specification's order."""
    rows = read_pin_table(check, path)
    if not rows:
        return
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    table = {name: (edge, layer, x, y) for name, edge, layer, x, y in rows}
    if len(table) != len(rows):
        check.miss(f"pin table {path} lists a pin twice")
    laid = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            box = pin.getBBox()
            sides = edge_of(box, die)
            laid[plain(bterm.getName())] = (sides[0] if sides else "inside", pin.getBoxes()[0].getTechLayer().getName(),
                                            (box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
    differ = [name for name in laid if name not in table or table[name][:2] != laid[name][:2]
              or abs(table[name][2] - laid[name][2]) > 0.001 or abs(table[name][3] - laid[name][3]) > 0.001]
    extra = [name for name in table if name not in laid]
    if differ or extra:
        check.miss(f"pin table {path} differs from the layout: {len(differ)} pins missing or elsewhere "
                   f"({', '.join(differ[:3])}), {len(extra)} not in the layout ({', '.join(extra[:3])})")
    if targets["stream_pins"] is None:
        check.report("pin_table", f"{len(rows)} pins, {len(differ) + len(extra)} differences from the layout")
        return
    south, west = planned_orders(check, block, targets)
    in_order = True
    for edge, end, planned in (("south", "west", south), ("west", "south", west)):
        key = 3 if edge == "south" else 4
        placed = [row[0] for row in sorted((row for row in rows if row[1] == edge), key=lambda row: row[key])]
        in_order &= compare_order(check, edge, end, placed, planned, f"pin table {os.path.basename(path)}: ")
    check.report("pin_table", f"{len(rows)} pins, {len(differ) + len(extra)} differences from the layout, "
                 f"{'in the planned order' if in_order else 'not in the planned order'}")


def check_pin_order(check, block, targets):
    if targets["stream_pins"] is None:
        return
    south, west = planned_orders(check, block, targets)
    for edge, end, planned in (("south", "west", south), ("west", "south", west)):
        placed = edge_pins(block, edge)
        in_order = compare_order(check, edge, end, placed, planned, "")
        check.report(f"{edge}_pin_order", f"{len(placed)} pins from the {end} end, {'as planned' if in_order else 'not as planned'}")


def check_threshold(check, block, targets):
    counted = 0
    slvt = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        if master.getName().startswith(PHYSICAL_CELLS):
            continue
        counted += 1
        slvt += master.getName().endswith(SLVT_SUFFIX)
    share = slvt / counted if counted else 0.0
    check.report("slvt_share", f"{100 * share:.4f}% ({slvt} *{SLVT_SUFFIX} of {counted} standard cells, without taps, fillers and decaps)")
    if not counted:
        check.miss("no standard cells to count")
    elif share > targets["slvt_max"]:
        check.miss(f"SLVT share {100 * share:.4f}% ({slvt} of {counted} cells), limit {100 * targets['slvt_max']:.0f}%")


def check_layers(check, block, targets, settings, final):
    tech = block.getTech()
    signal_limit = tech.findLayer(targets["signal_layer"]).getRoutingLevel()
    supply_limit = tech.findLayer(targets["supply_layer"]).getRoutingLevel()
    if settings is not None:
        routing = settings.get("max_routing_layer")
        if routing is None:
            check.miss("the flow settings give no max_routing_layer")
        elif layer_number(routing) > layer_number(targets["signal_layer"]):
            check.miss(f"max_routing_layer {routing}, limit {targets['signal_layer']}")

    top = {"signal": 0, "supply": 0}
    routed = 0
    for net in block.getNets():
        kind = "supply" if net.getSigType() in ("POWER", "GROUND") else "signal"
        for swire in net.getSWires():
            for box in swire.getWires():
                top[kind] = max(top[kind], box_level(box))
        if net.getWire() is not None:
            routed += kind == "signal"
            top[kind] = max(top[kind], wire_top_level(net.getWire()))

    names = {level: tech.findRoutingLayer(level).getName() for level in (top["signal"], top["supply"]) if level}
    check.report("top_supply_layer", names.get(top["supply"], "none"))
    if top["supply"] > supply_limit:
        check.miss(f"supply wiring on {names[top['supply']]}, limit {targets['supply_layer']}")
    if not routed:
        check.report("top_signal_layer", "not measured, no routed signal wires were found")
        if final:
            check.miss("a final database without routed signal wires")
        return
    check.report("top_signal_layer", f"{names.get(top['signal'], 'none')} over {routed} routed signal nets")
    if top["signal"] > signal_limit:
        check.miss(f"signal wiring on {names[top['signal']]}, limit {targets['signal_layer']}")


def read_chains(check, chain_file):
    if chain_file is None or not os.path.exists(chain_file):
        check.miss("no scan chain order file")
        return None
    chains = {}
    with open(chain_file) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                check.miss(f"{chain_file} line {number} is not a chain, a position and a flop")
                return None
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), plain(fields[2])))
    return {chain: [name for _, name in sorted(members)] for chain, members in chains.items()}


# the port or the cell output at the root of a pin, looking through the cells listed with their input
def source_of(iterm, passes, depth=32):
    net = iterm.getNet()
    for _ in range(depth):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return plain(bterm.getName())
        driver = next((other for other in net.getITerms() if other.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        pin = next((pin for prefix, pin in passes if inst.getMaster().getName().startswith(prefix)), None)
        if pin is None:
            return inst
        net = inst.findITerm(pin).getNet()
    return None


def clock_domains(insts):
    domains = {}
    for name, inst in insts.items():
        if inst.getMaster().getName().startswith(SCAN_FLOP):
            root = source_of(inst.findITerm("CLK"), CLOCK_PASSES)
            domains[name] = root if isinstance(root, str) else None
    return domains


# A first stage takes D from a reset port or from a flop of the other clock, through
# buffers and inverters at most. This finds the first stage of every abe_sync, and of any
# other capture across the clocks.
def first_stages(insts, domains):
    stages = set()
    for name, domain in domains.items():
        source = source_of(insts[name].findITerm("D"), DATA_PASSES)
        if isinstance(source, str):
            if source in RESETS:
                stages.add(name)
        elif source is not None:
            other = domains.get(plain(source.getName()))
            if domain and other and other != domain:
                stages.add(name)
    return stages


def check_chains(check, block, targets, chain_file):
    chains = read_chains(check, chain_file)
    if chains is None:
        return

    insts = {plain(inst.getName()): inst for inst in block.getInsts()}
    ports = {plain(bterm.getName()): bterm for bterm in block.getBTerms()}
    domains = clock_domains(insts)
    stages = first_stages(insts, domains)
    listed = [name for members in chains.values() for name in members]
    # the last scan_in bit carries the second clock's flops
    last_chain = sum(re.fullmatch(r"scan_in\[\d+\]", name) is not None for name in ports) - 1
    check.report("scan_chains", len(chains))
    check.report("scan_chain_longest", max((len(members) for members in chains.values()), default=0))
    check.report("synchronizer_first_stages", len(stages))
    if len(chains) != targets["chains"]:
        check.miss(f"{len(chains)} scan chains, target {targets['chains']}")
    if len(set(listed)) != len(listed):
        check.miss("a flop appears twice in the scan chains")
    unlisted = set(domains) - set(listed)
    if unlisted:
        check.miss(f"{len(unlisted)} scan flops are in no chain, first {sorted(unlisted)[0]}")

    for chain, members in sorted(chains.items()):
        if len(members) > targets["chain_limit"]:
            check.miss(f"chain {chain} has {len(members)} flops, limit {targets['chain_limit']}")
        clocks = {domains[name] or "unclocked" for name in members if name in domains}
        expected = targets["clocks"][-1] if chain == last_chain else targets["clocks"][0]
        if len(clocks) > 1:
            check.miss(f"chain {chain} mixes {' and '.join(sorted(clocks))} flops")
        elif clocks and clocks != {expected}:
            check.miss(f"chain {chain} holds {clocks.pop()} flops, {expected} expected")
        if members[-1] in stages:
            check.miss(f"chain {chain} ends on {members[-1]}, the first stage of a synchronizer")

        # connections, from scan_in through every flop to scan_out
        missing = [name for name in (f"scan_in[{chain}]", f"scan_out[{chain}]") if name not in ports]
        if missing:
            check.miss(f"chain {chain} has no port {missing[0]}")
            continue
        net = ports[f"scan_in[{chain}]"].getNet()
        for position, name in enumerate(members):
            inst = insts.get(name)
            if inst is None:
                check.miss(f"chain {chain} flop {name} is not in the design")
                break
            if name not in domains:
                check.miss(f"chain {chain} flop {name} is a {inst.getMaster().getName()}, not a scan flop")
                break
            si_net = inst.findITerm("SI").getNet()
            if net is None or si_net is None or not reaches(net, si_net):
                check.miss(f"chain {chain} breaks at position {position} ({name})")
                break
            net = inst.findITerm("QN").getNet()
        else:
            out_net = ports[f"scan_out[{chain}]"].getNet()
            if out_net is None or net is None or not reaches(net, out_net):
                check.miss(f"chain {chain} does not end on scan_out[{chain}]")


def reaches(net, target, depth=24):
    # repair may have put buffers or inverter pairs between two flops of a chain or before a port
    if net.getId() == target.getId():
        return True
    if depth == 0:
        return False
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.isInputSignal() and master.startswith(("BUF", "HB", "INV")):
            for other in iterm.getInst().getITerms():
                if other.isOutputSignal() and other.getNet() is not None:
                    if reaches(other.getNet(), target, depth - 1):
                        return True
    return False


def check_keepouts(check, block, targets):
    core = block.getCoreArea()
    outside = 0
    macros = []
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        if master.isBlock():
            macros.append(inst)
            continue
        if not inst.isPlaced():
            continue
        # centres, so that a global placement, which is not yet legal, can be judged too
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        if not (core.xMin() <= x <= core.xMax() and core.yMin() <= y <= core.yMax()):
            outside += 1
    check.report("cells_outside_core", outside)
    if outside:
        check.miss(f"{outside} standard cells lie outside the core keep-out")

    orientations = targets["macro_orientations"]
    for inst in macros:
        allowed = orientations.get(inst.getMaster().getName())
        if allowed and inst.getOrient() not in allowed:
            check.miss(f"macro {plain(inst.getName())} is {inst.getOrient()}, allowed {sorted(allowed)}")

    limit = targets["channel_max_um"]
    if limit is None:
        return
    tiles = [inst for inst in macros if inst.getMaster().getName() in orientations]
    widest = 0.0
    # the nearest neighbour to the east and the one to the north each bound a channel
    for inst in tiles:
        box = inst.getBBox()
        east = []
        north = []
        for other in tiles:
            if other is inst:
                continue
            obox = other.getBBox()
            if obox.xMin() >= box.xMax() and obox.yMin() < box.yMax() and box.yMin() < obox.yMax():
                east.append((obox.xMin() - box.xMax()) / dbu)
            if obox.yMin() >= box.yMax() and obox.xMin() < box.xMax() and box.xMin() < obox.xMax():
                north.append((obox.yMin() - box.yMax()) / dbu)
        for gaps in (east, north):
            if gaps:
                widest = max(widest, min(gaps))
    check.report("widest_channel_um", f"{widest:.3f}")
    if widest > limit:
        check.miss(f"a channel between tiles is {widest:.3f} um, limit {limit}")


def read_drops(check, level, path):
    if not os.path.exists(path):
        check.miss(f"no signoff report {path}")
        return None
    with open(path) as handle:
        report = json.load(handle)
    if report.get("top") != f"abe_{level}":
        check.miss(f"{path} is a report of {report.get('top')}, not abe_{level}")
        return None
    figure = report.get("figures", {}).get("ir_drop_pct", report.get("checks", {}).get("ir", {}).get("figures", {}).get("ir_drop_pct"))
    if isinstance(figure, dict):
        figure = figure.get("value")
    if not isinstance(figure, (int, float)):
        check.miss(f"{path} has no figure ir_drop_pct")
        return None

    # The figure is the worst rail. A rail whose own drop/NET item is missing is given that.
    drops = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        name = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"([-+0-9.eE]+) %", item.get("text", ""))
        if name and value and name.group(1) in RAILS:
            drops[name.group(1)] = float(value.group(1))
    for rail in RAILS:
        if rail not in drops:
            check.report(f"{level}_drop_{rail}", f"taken as the figure ir_drop_pct {figure}")
            drops[rail] = figure
    return drops


def check_drop(check, tile_report, top_report):
    drops = {level: read_drops(check, level, path) for level, path in (("tile", tile_report), ("top", top_report))}
    for level, rails in drops.items():
        share = TARGETS[level]["drop_share_pct"]
        for rail, drop in sorted((rails or {}).items()):
            if drop > share:
                check.miss(f"{level} {rail} drops {drop:.3f}%, share {share}%")
    if None in drops.values():
        return
    for rail in RAILS:
        total = drops["tile"][rail] + drops["top"][rail]
        check.report(f"drop_{rail}_pct", f"{drops['tile'][rail]:.3f} tile + {drops['top'][rail]:.3f} top = {total:.3f}")
        if total > DROP_TOTAL_PCT:
            check.miss(f"{rail} drops {total:.3f}% over both levels, limit {DROP_TOTAL_PCT}%")


def load(path):
    if not os.path.exists(path):
        print(f"check_floorplan: MISS no database {path}")
        sys.stdout.flush()
        os._exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def run_checks(block, options, quiet=False):
    check = Check(quiet)
    check_die(check, block, targets, options["record"])
    check_pins(check, block, targets)
    check_pin_order(check, block, targets)
    if options.get("pin_table"):
        check_pin_table(check, block, targets, options["pin_table"])
    check_threshold(check, block, targets)
    check_layers(check, block, targets, settings, options["final"])
    check_chains(check, block, targets, options["chains"])
    check_keepouts(check, block, targets)
    return check


# bad inputs for the self-test, each made in memory on a fresh copy of the database

def signal_nets(block):
    return [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]


def spoil_slvt(block, options):
    # just enough cells go to their SLVT twins to pass the limit by one cell
    counted = [inst for inst in block.getInsts() if inst.getMaster().isCore()
               and inst.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")
               and not inst.getMaster().getName().startswith(PHYSICAL_CELLS)]
    slvt = sum(inst.getMaster().getName().endswith(SLVT_SUFFIX) for inst in counted)
    needed = int(targets["slvt_max"] * len(counted)) - slvt + 1
    database = block.getDataBase()
    for inst in counted:
        if needed == 0:
            break
        twin = database.findMaster(re.sub(r"_ASAP7_75t_[LR]$", SLVT_SUFFIX, inst.getMaster().getName()))
        if twin is not None and twin.getName() != inst.getMaster().getName() and inst.swapMaster(twin):
            needed -= 1


def move_pin(block, pattern, side):
    die = block.getDieArea()
    bterm = next(bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
                 and re.match(pattern, plain(bterm.getName())))
    old = bterm.getBPins()[0]
    box = old.getBoxes()[0]
    layer = box.getTechLayer()
    width, height = box.xMax() - box.xMin(), box.yMax() - box.yMin()
    odb.dbBPin.destroy(old)
    pin = odb.dbBPin.create(bterm)
    if side == "north":
        x = die.xMin() + die.dx() // 2
        odb.dbBox.create(pin, layer, x, die.yMax() - height, x + width, die.yMax())
    else:
        y = die.yMin() + die.dy() // 2
        odb.dbBox.create(pin, layer, die.xMin(), y, die.xMin() + width, y + height)
    pin.setPlacementStatus("PLACED")


def spoil_pin_order(block, options):
    # the first data bit of each bus in the second byte lane trade places
    _, lanes, _ = targets["stream_pins"]
    first, second = (f"{name}[{LANE_BITS}]" for name in lanes)
    places = {}
    for name in (first, second):
        pin = find_port(block, name).getBPins()[0]
        box = pin.getBoxes()[0]
        places[name] = (box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        odb.dbBPin.destroy(pin)
    for name, other in ((first, second), (second, first)):
        pin = odb.dbBPin.create(find_port(block, name))
        odb.dbBox.create(pin, *places[other])
        pin.setPlacementStatus("PLACED")


def spoil_die(block, options):
    die = block.getDieArea()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + die.dx() // 10, die.yMax()))


def spoil_utilization(block, options):
    options["record"] = dict(options["record"], synth_cell_area_um2=options["record"]["synth_cell_area_um2"] * 1.05)


def spoil_channel(block, options):
    # tile 0 goes 3 um west, so its channel to tile 1 widens while the one to tile 4 stays
    tile = next(inst for inst in block.getInsts() if plain(inst.getName()).startswith("g_tile[0]"))
    x, y = tile.getLocation()
    tile.setPlacementStatus("PLACED")
    tile.setLocation(x - 3 * dbu, y)


def spoil_signal_wire(block, options):
    tech = block.getTech()
    layer = tech.findRoutingLayer(tech.findLayer(targets["signal_layer"]).getRoutingLevel() + 1)
    net = signal_nets(block)[0]
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    die = block.getDieArea()
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(net))
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(die.xCenter(), die.yCenter())
    encoder.addPoint(die.xCenter() + dbu, die.yCenter())
    encoder.end()


def spoil_supply_wire(block, options):
    tech = block.getTech()
    layer = tech.findRoutingLayer(tech.findLayer(targets["supply_layer"]).getRoutingLevel() + 1)
    die = block.getDieArea()
    swire = odb.dbSWire.create(block.findNet("VDD"), "ROUTED")
    odb.dbSBox.create(swire, layer, die.xCenter(), die.yCenter(), die.xCenter() + 2 * dbu, die.yCenter() + dbu, "STRIPE")


def spoil_routing(block, options):
    for net in signal_nets(block):
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
    options["final"] = True


def self_test_folder():
    folder = os.path.join("build", "targets", "self_test")
    os.makedirs(folder, exist_ok=True)
    return folder


def spoilt_table(options, name, change):
    # a copy of the pin table with one change, which the check then reads
    with open(args.pin_table) as handle:
        lines = handle.read().splitlines()
    path = os.path.join(self_test_folder(), name)
    with open(path, "w") as handle:
        handle.write("\n".join(change(lines)) + "\n")
    options["pin_table"] = path


def spoil_table_order(block, options):
    _, lanes, _ = targets["stream_pins"]
    first, second = (f"{name}[{LANE_BITS}]" for name in lanes)

    def swap(lines):
        names = {line.split()[0]: index for index, line in enumerate(lines) if line.split() and line.split()[0] in (first, second)}
        a, b = names[first], names[second]
        lines[a], lines[b] = (lines[b].replace(second, first, 1).ljust(len(lines[a])),
                              lines[a].replace(first, second, 1).ljust(len(lines[b])))
        return lines
    spoilt_table(options, "pin_table_order.txt", swap)


def spoil_table_moved(block, options):
    def move(lines):
        index = next(index for index, line in enumerate(lines) if line.split() and not line.startswith("#")
                     and line.split()[0] != "name")
        name, edge, layer, x, y = lines[index].split()
        lines[index] = f"{name:<16} {edge:<6} {layer:<5} {float(x) + 1.0:9.3f} {float(y):9.3f}"
        return lines
    spoilt_table(options, "pin_table_moved.txt", move)


def spoil_table_missing(block, options):
    options["pin_table"] = os.path.join(self_test_folder(), "no_pin_table.txt")


def chain_record():
    return read_chains(Check(quiet=True), args.chains)


def write_record(options, name, chains):
    path = os.path.join(self_test_folder(), f"{args.level}_{name}.txt")
    with open(path, "w") as handle:
        for chain, members in sorted(chains.items()):
            for position, flop in enumerate(members):
                handle.write(f"{chain} {position} {flop}\n")
    options["chains"] = path


def find_port(block, name):
    return next((bterm for bterm in block.getBTerms() if plain(bterm.getName()) == name), None)


def find_flop(block, name):
    return next(inst for inst in block.getInsts() if plain(inst.getName()) == name)


# reconnects SI and scan_out so that the chain runs through the flops in the given order
def restitch(block, chain, order):
    net = find_port(block, f"scan_in[{chain}]").getNet()
    insts = {plain(inst.getName()): inst for inst in block.getInsts()}
    for name in order:
        inst = insts[name]
        scan_in = inst.findITerm("SI")
        if scan_in.getNet() is None or scan_in.getNet().getId() != net.getId():
            scan_in.disconnect()
            scan_in.connect(net)
        output = inst.findITerm("QN")
        if output.getNet() is None:
            output.connect(odb.dbNet.create(block, f"{inst.getName()}_scan_qn"))
        net = output.getNet()
    scan_out = find_port(block, f"scan_out[{chain}]")
    if scan_out.getNet() is None or not reaches(net, scan_out.getNet()):
        scan_out.disconnect()
        scan_out.connect(net)


def spoil_chain_missing(block, options):
    options["chains"] = os.path.join(self_test_folder(), f"{args.level}_no_such_record.txt")


def spoil_chain_garbled(block, options):
    with open(args.chains) as handle:
        lines = handle.readlines()
    middle = len(lines) // 2
    lines[middle] = " ".join(lines[middle].split()[:2]) + "\n"
    path = os.path.join(self_test_folder(), f"{args.level}_garbled.txt")
    with open(path, "w") as handle:
        handle.writelines(lines)
    options["chains"] = path


def spoil_chain_count(block, options):
    chains = chain_record()
    del chains[max(chains)]
    write_record(options, "count", chains)


def spoil_chain_twice(block, options):
    chains = chain_record()
    first = min(chains)
    chains[first].append(chains[first][-1])
    write_record(options, "twice", chains)


def spoil_chain_spare(block, options):
    chains = chain_record()
    flop = find_flop(block, chains[min(chains)][0])
    odb.dbInst.create(block, flop.getMaster(), "self_test_spare")


def spoil_chain_long(block, options):
    # the head of the second chain moves to the tail of the first, one flop past the limit
    chains = chain_record()
    first, second = sorted(chains)[:2]
    moved = targets["chain_limit"] + 1 - len(chains[first])
    chains[first] += chains[second][:moved]
    chains[second] = chains[second][moved:]
    restitch(block, first, chains[first])
    restitch(block, second, chains[second])
    write_record(options, "long", chains)


def spoil_chain_port(block, options):
    chains = chain_record()
    chains[999] = chains.pop(min(chains))
    write_record(options, "port", chains)


def spoil_chain_gone(block, options):
    chains = chain_record()
    members = chains[min(chains)]
    odb.dbInst.destroy(find_flop(block, members[len(members) // 2]))


def spoil_chain_plain_flop(block, options):
    chains = chain_record()
    members = chains[min(chains)]
    flop = find_flop(block, members[len(members) // 2])
    twin = block.getDataBase().findMaster(flop.getMaster().getName().replace(SCAN_FLOP, "DFFHQN"))
    name = flop.getName()
    nets = {pin: flop.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
    x, y = flop.getLocation()
    odb.dbInst.destroy(flop)
    plain_flop = odb.dbInst.create(block, twin, name)
    for pin, net in nets.items():
        if net is not None:
            plain_flop.findITerm(pin).connect(net)
    plain_flop.setLocation(x, y)
    plain_flop.setPlacementStatus("PLACED")


def spoil_chain_break(block, options):
    chains = chain_record()
    members = chains[min(chains)]
    find_flop(block, members[len(members) // 2]).findITerm("SI").disconnect()


def spoil_chain_end(block, options):
    chains = chain_record()
    scan_out = find_port(block, f"scan_out[{min(chains)}]")
    scan_out.disconnect()
    scan_out.connect(odb.dbNet.create(block, "self_test_scan_out"))


def spoil_chain_domain(block, options):
    chains = chain_record()
    members = chains[min(chains)]
    flop = find_flop(block, members[len(members) // 2])
    domain = source_of(flop.findITerm("CLK"), CLOCK_PASSES)
    other = next(clock for clock in targets["clocks"] if clock != domain)
    clock = flop.findITerm("CLK")
    clock.disconnect()
    clock.connect(find_port(block, other).getNet())


def spoil_chain_clock(block, options):
    # the last chain, which holds the second clock's flops, is clocked by the first clock
    chains = chain_record()
    net = find_port(block, targets["clocks"][0]).getNet()
    insts = {plain(inst.getName()): inst for inst in block.getInsts()}
    for name in chains[max(chains)]:
        clock = insts[name].findITerm("CLK")
        clock.disconnect()
        clock.connect(net)


def spoil_chain_sync_end(block, options):
    # the first synchronizer stage found in the record goes to the end of its chain
    chains = chain_record()
    insts = {plain(inst.getName()): inst for inst in block.getInsts()}
    stages = first_stages(insts, clock_domains(insts))
    for chain, members in sorted(chains.items()):
        stage = next((name for name in members[:-1] if name in stages), None)
        if stage is not None:
            members.remove(stage)
            members.append(stage)
            restitch(block, chain, members)
            write_record(options, "sync_end", chains)
            return


def spoil_outside_core(block, options):
    die = block.getDieArea()
    cell = next(inst for inst in block.getInsts() if inst.getMaster().isCore() and inst.isPlaced()
                and inst.getMaster().getType() != "CORE_WELLTAP")
    cell.setLocation(die.xMin(), die.yMin())


def spoil_orientation(block, options):
    tile = next(inst for inst in block.getInsts() if plain(inst.getName()).startswith("g_tile[0]"))
    x, y = tile.getLocation()
    tile.setPlacementStatus("PLACED")
    tile.setOrient("MX")

    # the mirror turns about the origin, so the tile is moved back onto its own footprint
    tile.setLocation(x, y)


def drop_report(folder, name, level, drops):
    report = {"top": f"abe_{level}", "figures": {}, "checks": {"ir": {"items": []}}}
    if drops:
        report["figures"]["ir_drop_pct"] = max(drops.values())
        report["checks"]["ir"]["items"] = [{"name": f"drop/{rail}", "status": "pass", "text": f"{drop:.5g} % (at most 5)"}
                                           for rail, drop in drops.items()]
    path = os.path.join(folder, f"{name}.json")
    with open(path, "w") as handle:
        json.dump(report, handle)
    return path


def self_test(block):
    cases = [("slvt", "SLVT share one cell over the limit", spoil_slvt),
             ("aspect", "die 10% wider", spoil_die),
             ("pin_north", "first port moved to the north edge", lambda block, options: move_pin(block, ".", "north")),
             ("signal_wire", f"a signal wire one layer above {targets['signal_layer']}", spoil_signal_wire),
             ("supply_wire", f"a VDD wire one layer above {targets['supply_layer']}", spoil_supply_wire),
             ("unrouted", "a final database stripped of its signal wires", spoil_routing)]
    if targets["start_utilization"] is not None and record is not None:
        cases.append(("utilization", "synthesised area 5% larger in the record", spoil_utilization))
    if targets["channel_max_um"] is not None:
        cases.append(("channel", "tile 0 moved 3 um west", spoil_channel))
        cases.append(("pin_west", "a stream port moved to the west edge", lambda block, options: move_pin(block, "in_data", "west")))
    if targets["stream_pins"] is not None:
        cases.append(("pin_order", "two stream pins of the second byte lane swapped", spoil_pin_order))
    cases.append(("outside_core", "a standard cell moved to the die corner", spoil_outside_core))
    if targets["macro_orientations"]:
        cases.append(("orientation", "tile 0 mirrored to MX", spoil_orientation))

    # scan chains, with spoilt copies of the order record where it has to change
    if args.chains and os.path.exists(args.chains):
        cases += [("chain_missing", "no order record", spoil_chain_missing),
                  ("chain_garbled", "a record line without its flop", spoil_chain_garbled),
                  ("chain_count", "the last chain dropped from the record", spoil_chain_count),
                  ("chain_twice", "the end flop of the first chain listed again", spoil_chain_twice),
                  ("chain_spare", "a scan flop added outside every chain", spoil_chain_spare),
                  ("chain_long", f"the first chain restitched to {targets['chain_limit'] + 1} flops", spoil_chain_long),
                  ("chain_port", "the first chain renumbered 999, which has no ports", spoil_chain_port),
                  ("chain_gone", "a flop of the first chain deleted", spoil_chain_gone),
                  ("chain_plain_flop", "a flop of the first chain without scan", spoil_chain_plain_flop),
                  ("chain_break", "SI of a flop in the first chain left open", spoil_chain_break),
                  ("chain_end", "scan_out of the first chain moved to an empty net", spoil_chain_end)]
        if len(targets["clocks"]) > 1:
            cases += [("chain_domain", "a flop of the first chain moved to the other clock", spoil_chain_domain),
                      ("chain_clock", f"the {targets['clocks'][-1]} chain moved to {targets['clocks'][0]}", spoil_chain_clock),
                      ("chain_sync_end", "a synchronizer's first stage moved to the end of its chain", spoil_chain_sync_end)]

    if args.pin_table:
        cases += [("pin_table_order", "two stream pins of the second byte lane swapped in the pin table", spoil_table_order),
                  ("pin_table_moved", "a pin of the pin table 1 um east of its place", spoil_table_moved),
                  ("pin_table_missing", "no pin table", spoil_table_missing)]

    baseline = set(run_checks(block, {"record": record, "final": False, "chains": args.chains,
                                      "pin_table": args.pin_table}, quiet=True).misses)
    print(f"self_test: {args.level} {args.database} has {len(baseline)} misses of its own, which are left out below")
    caught = 0
    for name, text, spoil in cases:
        spoilt = load(args.database)
        options = {"record": record, "final": False, "chains": args.chains, "pin_table": args.pin_table}
        # a spoil or a check that throws counts as not caught
        try:
            spoil(spoilt, options)
            misses = [miss for miss in run_checks(spoilt, options, quiet=True).misses if miss not in baseline]
        except Exception as error:
            print(f"self_test: {name} ({text}): NOT caught, {type(error).__name__} {error}")
            continue
        caught += bool(misses)
        print(f"self_test: {name} ({text}): {'caught, ' + misses[0] if misses else 'NOT caught'}"
              + (f" (and {len(misses) - 1} more)" if len(misses) > 1 else ""))

    # drop figures are made up, in the layout of signoff's report.json
    folder = self_test_folder()
    tile_good = drop_report(folder, "tile_good", "tile", {"VDD": 0.42, "VSS": 0.31})
    top_good = drop_report(folder, "top_good", "top", {"VDD": 1.2, "VSS": 0.9})
    drop_cases = [("drop_tile", "tile VDD at 0.6%", drop_report(folder, "tile_high", "tile", {"VDD": 0.6, "VSS": 0.31}), top_good),
                  ("drop_top", "top VSS at 1.6%", tile_good, drop_report(folder, "top_high", "top", {"VDD": 1.2, "VSS": 1.6})),
                  ("drop_total", "VDD at 0.55% and 1.5%", drop_report(folder, "tile_over", "tile", {"VDD": 0.55, "VSS": 0.31}),
                   drop_report(folder, "top_full", "top", {"VDD": 1.5, "VSS": 0.9})),
                  ("drop_no_report", "no tile report", os.path.join(folder, "missing.json"), top_good),
                  ("drop_no_figure", "top report without ir_drop_pct", tile_good, drop_report(folder, "top_empty", "top", {})),
                  ("drop_swapped", "the reports given the other way round", top_good, tile_good)]
    good = Check(quiet=True)
    check_drop(good, tile_good, top_good)
    print(f"self_test: drop reports within their shares give {len(good.misses)} misses")
    for name, text, tile_report, top_report in drop_cases:
        check = Check(quiet=True)
        check_drop(check, tile_report, top_report)
        caught += bool(check.misses)
        print(f"self_test: {name} ({text}): {'caught, ' + '; '.join(check.misses) if check.misses else 'NOT caught'}")

    total = len(cases) + len(drop_cases)
    print(f"self_test: {caught} of {total} bad inputs caught")
    return caught == total and not good.misses


parser = argparse.ArgumentParser()
parser.add_argument("level", choices=sorted(TARGETS))
parser.add_argument("database")
parser.add_argument("--settings")
parser.add_argument("--record")
parser.add_argument("--chains")
parser.add_argument("--final", action="store_true", help="the database must be routed")
parser.add_argument("--drop", nargs=2, metavar=("TILE_REPORT", "TOP_REPORT"), help="signoff reports of both levels")
parser.add_argument("--pin-table", help="pin table of scripts/pin_table.py, compared with the layout and the planned order")
parser.add_argument("--self-test", action="store_true")
args = parser.parse_args()

targets = TARGETS[args.level]
settings = read_settings(args.settings) if args.settings else None
record = None
if args.record and os.path.exists(args.record):
    with open(args.record) as handle:
        record = json.load(handle)

block = load(args.database)
dbu = block.getDbUnitsPerMicron()
if args.self_test:
    passed = self_test(block)
    sys.stdout.flush()
    os._exit(0 if passed else 1)

check = run_checks(block, {"record": record, "final": args.final, "chains": args.chains, "pin_table": args.pin_table})
if args.drop:
    check_drop(check, *args.drop)

for text in check.misses:
    print(f"check_floorplan: MISS {text}")
print(f"check_floorplan: {args.level} {'fails' if check.misses else 'passes'} with {len(check.misses)} misses")
sys.stdout.flush()
os._exit(1 if check.misses else 0)
