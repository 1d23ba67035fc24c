#!/usr/bin/env python3
"""Counts the detailed router's violations by type, layer and region.

Reads the report that detailed_route writes with -output_drc and, optionally, the
DEF of the same database for its die and its block instances. It prints counts by
type and layer, the share that lies over each block instance (such as a tile or a
memory) and in the standard-cell area around them, and the densest windows of a grid
over the die. With --png it draws the violations over the die, one dot each, with the
block instances outlined.

A report line that it does not understand stops it with an error, and so does a
report without violations in it unless --allow-empty is given, so that a missing or
truncated report is never read as a clean route.
"""
import argparse
import collections
import re
import struct
import sys
import zlib

TYPE_RE = re.compile(r"^\s*violation type:\s*(.+?)\s*$")
SRCS_RE = re.compile(r"^\s*srcs:\s*(.*)$")
BBOX_RE = re.compile(
    r"^\s*bbox\s*=\s*\(\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\)\s*-\s*\(\s*(-?[\d.]+)\s*,\s*(-?[\d.]+)\s*\)\s*on Layer\s*(\S+)\s*$")
NOTE_RE = re.compile(r"^\s*(comment|congestion information):")


def read_report(path):
    violations = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = TYPE_RE.match(line)
            if match:
                current = {"type": match.group(1), "srcs": ""}
                continue
            if current is None:
                raise SystemExit(f"{path}:{number}: line before any violation: {line.rstrip()}")
            match = SRCS_RE.match(line)
            if match:
                current["srcs"] = match.group(1)
                continue
            if NOTE_RE.match(line):
                continue
            match = BBOX_RE.match(line)
            if match:
                x1, y1, x2, y2 = (float(v) for v in match.group(1, 2, 3, 4))
                current.update(x=(x1 + x2) / 2, y=(y1 + y2) / 2, layer=match.group(5))
                violations.append(current)
                current = None
                continue
            raise SystemExit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if current is not None:
        raise SystemExit(f"{path}: the last violation has no bbox line")
    return violations


def read_def(path):
    """Die box and block instances (those whose master is not a standard cell) in um."""
    units = None
    die = None
    blocks = []
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise SystemExit(f"{path}: no UNITS line")
    units = float(match.group(1))
    match = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        raise SystemExit(f"{path}: no DIEAREA line")
    die = tuple(int(v) / units for v in match.groups())
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"{path}: no COMPONENTS section")
    for item in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")):
            continue
        blocks.append({"name": name, "master": master, "x": int(x) / units, "y": int(y) / units, "orient": orient})
    return die, blocks


def block_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
                continue
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
                macro = None
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("report", help="route_drc.rpt from detailed_route -output_drc")
    parser.add_argument("--def", dest="def_file", help="DEF of the routed database, for die and blocks")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the blocks' sizes (repeat)")
    parser.add_argument("--grid", type=float, default=10.0, help="window side in um (default 10)")
    parser.add_argument("--top", type=int, default=10, help="windows to list (default 10)")
    parser.add_argument("--png", help="draw the violations into this PNG")
    parser.add_argument("--allow-empty", action="store_true", help="accept a report without violations")
    args = parser.parse_args()

    violations = read_report(args.report)
    if not violations and not args.allow_empty:
        raise SystemExit(f"{args.report}: no violations in the report (use --allow-empty for a clean route)")
    print(f"{len(violations)} violations in {args.report}")

    by_type = collections.Counter(v["type"] for v in violations)
    by_layer = collections.Counter(v["layer"] for v in violations)
    print("by type:  " + ", ".join(f"{k} {n}" for k, n in by_type.most_common()))
    print("by layer: " + ", ".join(f"{k} {n}" for k, n in by_layer.most_common()))

    blocks = []
    die = None
    if args.def_file:
        die, blocks = read_def(args.def_file)
        sizes = block_sizes(args.lef) if args.lef else {}
        for block in blocks:
            if block["master"] not in sizes:
                raise SystemExit(f"no size for {block['master']}: give its LEF with --lef")
            width, height = sizes[block["master"]]
            if block["orient"] in ("E", "W", "FE", "FW"):
                width, height = height, width
            block["box"] = (block["x"], block["y"], block["x"] + width, block["y"] + height)
        region = collections.Counter()
        for v in violations:
            where = "standard-cell area"
            for block in blocks:
                x1, y1, x2, y2 = block["box"]
                if x1 <= v["x"] <= x2 and y1 <= v["y"] <= y2:
                    where = f"over {block['master']}"
                    break
            region[where] += 1
        print("by region: " + ", ".join(f"{k} {n}" for k, n in region.most_common()))

    windows = collections.Counter((int(v["x"] // args.grid), int(v["y"] // args.grid)) for v in violations)
    print(f"densest {args.grid:g} um windows (x0, y0: count):")
    for (i, j), n in windows.most_common(args.top):
        print(f"  {i * args.grid:8.1f} {j * args.grid:8.1f}: {n}")

    if args.png:
        if not die:
            raise SystemExit("--png needs --def for the die")
        write_png(args.png, die, blocks, violations, sorted(by_layer))
        print(f"wrote {args.png}")


# one colour a layer, in the order the layers sort
PALETTE = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
           (140, 86, 75), (227, 119, 194), (127, 127, 127), (188, 189, 34), (23, 190, 207)]


def write_png(path, die, blocks, violations, layers, width=1600):
    """Block outlines in grey and a 3-pixel dot for each violation, coloured by layer,
    with a key of colour swatches in layer order at the top left."""
    x0, y0, x1, y1 = die
    scale = width / (x1 - x0)
    height = max(1, int(round((y1 - y0) * scale)))
    pixels = bytearray(b"\xff" * (width * height * 3))

    def dot(px, py, colour, radius=1):
        for dy in range(-radius, radius + 1):
            for dx in range(-radius, radius + 1):
                x, y = px + dx, py + dy
                if 0 <= x < width and 0 <= y < height:
                    i = (y * width + x) * 3
                    pixels[i:i + 3] = bytes(colour)

    def to_pixel(x, y):
        return int((x - x0) * scale), height - 1 - int((y - y0) * scale)

    for block in blocks:
        bx1, by1, bx2, by2 = block["box"]
        left, top = to_pixel(bx1, by2)
        right, bottom = to_pixel(bx2, by1)
        for x in range(left, right + 1):
            dot(x, top, (128, 128, 128), 0)
            dot(x, bottom, (128, 128, 128), 0)
        for y in range(top, bottom + 1):
            dot(left, y, (128, 128, 128), 0)
            dot(right, y, (128, 128, 128), 0)
    colour_of = {layer: PALETTE[i % len(PALETTE)] for i, layer in enumerate(layers)}
    for v in violations:
        dot(*to_pixel(v["x"], v["y"]), colour_of[v["layer"]])
    for i, layer in enumerate(layers):
        for y in range(4, 14):
            for x in range(4 + 14 * i, 14 + 14 * i):
                dot(x, y, colour_of[layer], 0)

    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))
    print("layer colours, left to right in the key: " + ", ".join(layers))

if __name__ == "__main__":
    sys.exit(main())
