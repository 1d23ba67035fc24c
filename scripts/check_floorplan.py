#!/usr/bin/env python3
# Run under OpenROAD for its database module:
#   openroad -python scripts/check_floorplan.py LEVEL DATABASE --settings FILE [options]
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
        "pin_sides": {"south"},
        "pin_layers": {"M5"},
        "signal_layer": "M5",
        "supply_layer": "M5",
        "chains": 6,
        "chain_limit": 1600,
        "macro_orientations": set(),
        "channel_max_um": None,
    },
    "top": {
        "aspect": 1.8,
        "start_utilization": None,
        "utilization_tolerance": 0.01,
        "pin_sides": {"south", "west"},
        "pin_layers": {"M4", "M5", "M6", "M7"},
        "signal_layer": "M7",
        "supply_layer": "M9",
        "chains": 12,
        "chain_limit": 1600,
        "macro_orientations": {"abe_tile": {"R0"}},
        "channel_max_um": 10.0,
    },
}

ASPECT_TOLERANCE = 0.01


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


def wire_top_layer(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    top = 0
    operation = decoder.next()
    while operation != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None:
            top = max(top, layer_number(layer.getName()))
        if operation == odb.dbWireDecoder.TECH_VIA:
            top = max(top, layer_number(decoder.getTechVia().getTopLayer().getName()))
        elif operation == odb.dbWireDecoder.VIA:
            top = max(top, layer_number(decoder.getVia().getTopLayer().getName()))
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
    def __init__(self):
        self.misses = []

    def miss(self, text):
        self.misses.append(text)

    def report(self, name, value):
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
                if not set(edge_of(box, die)) & targets["pin_sides"]:
                    check.miss(f"port {plain(bterm.getName())} is not on the {' or '.join(sorted(targets['pin_sides']))} edge")
    check.report("signal_pins", count)


def check_layers(check, block, targets, settings):
    signal_limit = layer_number(targets["signal_layer"])
    supply_limit = layer_number(targets["supply_layer"])
    routing = settings.get("max_routing_layer")
    if routing is None:
        check.miss("the flow settings give no max_routing_layer")
    elif layer_number(routing) > signal_limit:
        check.miss(f"max_routing_layer {routing}, limit {targets['signal_layer']}")

    top_supply = 0
    top_signal = 0
    for net in block.getNets():
        if net.isSpecial():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        via = box.getBlockVia() or box.getTechVia()
                        layer = via.getTopLayer()
                    else:
                        layer = box.getTechLayer()
                    top_supply = max(top_supply, layer_number(layer.getName()))
        elif net.getWire() is not None:
            top_signal = max(top_signal, wire_top_layer(net.getWire()))
    check.report("top_supply_layer", f"M{top_supply}")
    if top_supply > supply_limit:
        check.miss(f"supply wiring on M{top_supply}, limit {targets['supply_layer']}")
    if top_signal > signal_limit:
        check.miss(f"signal wiring on M{top_signal}, limit {targets['signal_layer']}")


def check_chains(check, block, targets, chain_file):
    if chain_file is None or not os.path.exists(chain_file):
        check.miss("no scan chain order file")
        return
    chains = {}
    with open(chain_file) as handle:
        for line in handle:
            chain, position, name = line.split()
            chains.setdefault(int(chain), []).append((int(position), plain(name)))

    insts = {plain(inst.getName()): inst for inst in block.getInsts()}
    scan_flops = [name for name, inst in insts.items() if inst.getMaster().getName().startswith("SDFH")]
    listed = [name for members in chains.values() for _, name in members]
    check.report("scan_chains", len(chains))
    check.report("scan_chain_longest", max((len(members) for members in chains.values()), default=0))
    if len(chains) != targets["chains"]:
        check.miss(f"{len(chains)} scan chains, target {targets['chains']}")
    if len(set(listed)) != len(listed):
        check.miss("a flop appears twice in the scan chains")
    unlisted = set(scan_flops) - set(listed)
    if unlisted:
        check.miss(f"{len(unlisted)} scan flops are in no chain, first {sorted(unlisted)[0]}")

    for chain, members in sorted(chains.items()):
        members.sort()
        if len(members) > targets["chain_limit"]:
            check.miss(f"chain {chain} has {len(members)} flops, limit {targets['chain_limit']}")
        net = find_port_net(block, f"scan_in[{chain}]")
        for position, name in members:
            inst = insts.get(name)
            if inst is None:
                check.miss(f"chain {chain} flop {name} is not in the design")
                break
            si_net = inst.findITerm("SI").getNet()
            if net is None or si_net is None or not reaches(net, si_net):
                check.miss(f"chain {chain} breaks at position {position} ({name})")
                break
            net = inst.findITerm("QN").getNet()
        else:
            out_net = find_port_net(block, f"scan_out[{chain}]")
            if out_net is None or net is None or not reaches(net, out_net):
                check.miss(f"chain {chain} does not end on scan_out[{chain}]")


def find_port_net(block, name):
    for bterm in block.getBTerms():
        if plain(bterm.getName()) == name:
            return bterm.getNet()
    return None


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
    for inst in tiles:
        box = inst.getBBox()
        gaps = []
        for other in tiles:
            if other is inst:
                continue
            obox = other.getBBox()
            if obox.xMin() >= box.xMax() and obox.yMin() < box.yMax() and box.yMin() < obox.yMax():
                gaps.append((obox.xMin() - box.xMax()) / dbu)
            if obox.yMin() >= box.yMax() and obox.xMin() < box.xMax() and box.xMin() < obox.xMax():
                gaps.append((obox.yMin() - box.yMax()) / dbu)
        if gaps:
            widest = max(widest, min(gaps))
    check.report("widest_channel_um", f"{widest:.3f}")
    if widest > limit:
        check.miss(f"a channel between tiles is {widest:.3f} um, limit {limit}")


parser = argparse.ArgumentParser()
parser.add_argument("level", choices=sorted(TARGETS))
parser.add_argument("database")
parser.add_argument("--settings", required=True)
parser.add_argument("--record")
parser.add_argument("--chains")
args = parser.parse_args()

targets = TARGETS[args.level]
database = odb.dbDatabase.create()
odb.read_db(database, args.database)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
settings = read_settings(args.settings)
record = None
if args.record and os.path.exists(args.record):
    with open(args.record) as handle:
        record = json.load(handle)

check = Check()
check_die(check, block, targets, record)
check_pins(check, block, targets)
check_layers(check, block, targets, settings)
check_chains(check, block, targets, args.chains)
check_keepouts(check, block, targets)

for text in check.misses:
    print(f"check_floorplan: MISS {text}")
print(f"check_floorplan: {args.level} {'fails' if check.misses else 'passes'} with {len(check.misses)} misses")
sys.stdout.flush()
os._exit(1 if check.misses else 0)
