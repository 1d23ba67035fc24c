#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/unit_size
flat=build/abe_top/synth
mkdir -p "$out"

if [ -z "${FLOW_HOME:-}" ]; then
  echo "unit_size: FLOW_HOME is not set" >&2
  exit 1
fi
for file in "$flat/synth_stat.txt" "$flat/abe_top.v"; do
  if [ ! -f "$file" ]; then
    echo "unit_size: $file is missing, run make top-synth first" >&2
    exit 1
  fi
done

# design files, package first
mapfile -t design < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
export DESIGN_FILES="${design[*]}"

# settings as the top's synthesis sees them
# The dont-use list is given on make's command line by flow/top.mk, so it is passed the same way.
dont_use=$(sed -n 's/^TOP_DONT_USE := //p' flow/top.mk)
if [ -z "$dont_use" ]; then
  echo "unit_size: no TOP_DONT_USE in flow/top.mk" >&2
  exit 1
fi
settings=(DESIGN_NAME LIB_FILES ADDITIONAL_LIBS DONT_USE_CELLS CLKGATE_MAP_FILE LATCH_MAP_FILE ADDER_MAP_FILE
  SYNTH_HDL_FRONTEND SYNTH_ARGS SYNTH_BLACKBOXES SYNTH_HIERARCHICAL ABC_AREA ABC_CLOCK_PERIOD_IN_PS
  ABC_DRIVER_CELL ABC_LOAD_IN_FF TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS)
MAKEFLAGS= make --no-print-directory -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/abe_top/config.mk" \
  WORK_HOME="$PWD/$out/orfs" DONT_USE_CELLS="$dont_use" "${settings[@]/#/print-}" > "$out/settings.txt"
for name in "${settings[@]}"; do
  line=$(grep "^$name: " "$out/settings.txt" || true)
  if [ -z "$line" ]; then
    echo "unit_size: the flow does not report $name" >&2
    exit 1
  fi
  value=${line#"$name: "}
  read -r -a words <<< "$value"
  export "$name=${words[*]}"
done

# The yosys script follows the flow's flat path only, so other settings stop the run.
if [ "$SYNTH_HDL_FRONTEND" != slang ] || [ -n "$ADDER_MAP_FILE" ] || [ "$ABC_AREA" != 0 ] || [ "$SYNTH_HIERARCHICAL" != 0 ]; then
  echo "unit_size: the flow's synthesis settings changed, see $out/settings.txt and scripts/unit_size.tcl" >&2
  exit 1
fi

# synthesis with the top's instances kept
# Yosys is held to one thread, so the run takes a single core.
export UNIT_SIZE_OUT=$out
export YOSYS_MAX_THREADS=1
if ! /usr/bin/time -f 'run time %e s, peak memory %M kB' \
    yosys -c scripts/unit_size.tcl > "$out/yosys.log" 2>&1; then
  tail -n 20 "$out/yosys.log" >&2
  echo "unit_size: synthesis failed, see $out/yosys.log" >&2
  exit 1
fi

# table by instance, against the flat run
python3 - "$out" "$flat" <<'EOF'
import json
import os
import re
import sys

out, flat = sys.argv[1:]
flop_types = ("DFF", "ASYNC_DFF", "SDF")

# yosys writes its liberty messages ahead of the JSON
text = open(f"{out}/stat.json").read()
stat = {name.lstrip("\\"): module for name, module in json.loads(text[text.index("{"):])["modules"].items()}
top_name, top = next(iter(json.load(open(f"{out}/top.json"))["modules"].items()))

# memory areas from their liberty
macro_area = {}
for lib in os.environ["ADDITIONAL_LIBS"].split():
    for name, area in re.findall(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{.*?\barea\s*:\s*([\d.]+)", open(lib).read(), re.S):
        macro_area[name] = float(area)


def count(types):
    flops = sum(n for kind, n in types.items() if kind.startswith(flop_types))
    macros = sum(n for kind, n in types.items() if kind in macro_area)
    return sum(types.values()), flops, macros


def cell_area(area, types):
    return area - sum(macro_area.get(kind, 0.0) * n for kind, n in types.items())


# the top's cells: unit instances in source order, black boxes and its own cells
units = []
own = {}
boxes = {}
for name, cell in top["cells"].items():
    kind = cell["type"]
    if kind in stat:
        source_line = re.match(r"[^:]*:(\d+)", cell["attributes"].get("src", "")).group(1)
        index = [int(n) for n in re.findall(r"\[(\d+)\]", name)]
        units.append((int(source_line), index, name, stat[kind]))
    elif "ASAP7" in kind:
        own[kind] = own.get(kind, 0) + 1
    else:
        boxes[kind] = boxes.get(kind, 0) + 1
units.sort()
names = [name for _, _, name, _ in units]

# flops of the flat netlist by the instance in their names
flat_flops = {}
for kind, name in re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\(", open(f"{flat}/abe_top.v").read(), re.M):
    if kind.startswith(flop_types):
        owner = next((unit for unit in names if name.startswith(unit + ".")), None)
        if owner is None:
            owner = "unnamed" if re.fullmatch(r"_\d+_", name) else top_name
        flat_flops[owner] = flat_flops.get(owner, 0) + 1

rows = []
for _, _, name, module in units:
    types = module["num_cells_by_type"]
    rows.append([name, *count(types), cell_area(module["area"], types), flat_flops.get(name, 0)])
for kind, number in sorted(boxes.items()):
    rows.append([f"{kind} (black boxes)", number, 0, 0, 0.0, 0])

# the top's area includes its units
own_area = stat[top_name]["area"] - sum(module["area"] for _, _, _, module in units)
rows.append([f"{top_name} glue", *count(own), own_area, flat_flops.get(top_name, 0)])
rows.append(["flat flops without a name", 0, 0, 0, 0.0, flat_flops.get("unnamed", 0)])

# the flat run's own statistics
flat_stat = open(f"{flat}/synth_stat.txt").read()
flat_cells = int(re.search(r"^\s*(\d+)\s+\S+\s+cells$", flat_stat, re.M).group(1))
flat_types = {kind: int(n) for n, kind in re.findall(r"^\s*(\d+)\s+\S+\s+(\w+)$", flat_stat, re.M)}
flat_area = float(re.search(r"Chip area for module '\\\w+': ([\d.]+)", flat_stat).group(1))
_, flat_flop_count, flat_macros = count(flat_types)

total = [sum(row[k] for row in rows) for k in range(1, 6)]
flat_row = [flat_cells, flat_flop_count, flat_macros, cell_area(flat_area, flat_types), flat_flop_count]
if sum(flat_flops.values()) != flat_flop_count:
    print("unit_size: the flat netlist's flops do not match its stat", file=sys.stderr)
    sys.exit(1)

header = ["instance", "cells", "share", "flops", "flat flops", "memories", "area (um2)"]


def line(name, cells, flops, macros, area, flops_flat, share=None):
    if share is None:
        share = f"{100 * cells / total[0]:.1f}%"
    return [name, f"{cells:,}", share, f"{flops:,}", f"{flops_flat:,}", f"{macros}", f"{area:,.0f}"]


table = [line(*row) for row in rows]
sums = [line("total", *total, share=""), line("flat synthesis", *flat_row, share="")]
widths = [max(len(row[k]) for row in table + sums + [header]) for k in range(len(header))]
rule = "  ".join("=" * width for width in widths)


def text(row):
    cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
    return "  ".join(cells).rstrip()


lines = [rule, text(header), rule, *map(text, table), *map(text, sums), rule]
with open(f"{out}/units.rst", "w") as file:
    file.write(".. generated by scripts/unit_size.sh, do not edit\n\n" + "\n".join(lines) + "\n")
print("\n".join(lines))
print(f"{total[0]:,} cells against {flat_cells:,} in the flat run ({total[0] - flat_cells:+,})")
EOF
