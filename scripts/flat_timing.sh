#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=${FLAT_OUT:-build/flat_timing}
runs=${FLAT_RUNS:-func:ss func:ff shift:ss shift:ff}
threads=${FLAT_THREADS:-4}
dev=0
sessions=1

usage() {
    echo "usage: $0 [--no-spef] [--dev] [--ideal-clock-ports] [--summary]" >&2
    echo "  --no-spef            take every wire as zero" >&2
    echo "  --dev                time netlists written from the build/abe_tile and build/abe_top databases, without parasitics" >&2
    echo "  --ideal-clock-ports  no driving cell on clk and hclk, for a top without a clock tree" >&2
    echo "  --summary            write the summary of the last sessions again" >&2
    echo "environment: FLAT_TOP_OUT, FLAT_TILE_OUT (signoff folders, default build/signoff/abe_top and abe_tile)," >&2
    echo "  FLAT_TOP_NETLIST, FLAT_TILE_NETLIST, FLAT_TOP_SPEF, FLAT_TILE_SPEF, FLAT_TILE_SYNTH," >&2
    echo "  FLAT_RUNS (default \"$runs\"), FLAT_OUT (default $out), FLAT_THREADS (default $threads)" >&2
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --no-spef) export FLAT_NO_SPEF=1 ;;
        --dev) dev=1; export FLAT_NO_SPEF=1 ;;
        --ideal-clock-ports) export FLAT_IDEAL_CLOCK_PORTS="clk hclk" ;;
        --summary) sessions=0 ;;
        *) usage ;;
    esac
    shift
done

run_name() {
    echo "${1%:*}_${1#*:}"
}

# development netlists from the databases
# The tile's tree database is taken when it exists.
write_netlists() {
    local tile_db=${FLAT_TILE_DB:-build/abe_tile/4_cts.odb}
    [ -f "$tile_db" ] || tile_db=build/abe_tile/3_place.odb
    local top_db=${FLAT_TOP_DB:-build/abe_top/3_place.odb}
    mkdir -p "$out/dev"
    for level in tile top; do
        local db=$tile_db
        [ $level = top ] && db=$top_db
        if ! FLAT_DB=$db FLAT_NETLIST=$out/dev/abe_$level.v openroad -no_init -no_splash -threads "$threads" -exit \
                scripts/flat_netlist.tcl > "$out/dev/abe_$level.log" 2>&1; then
            tail -5 "$out/dev/abe_$level.log" >&2
            echo "flat_timing: no netlist written from $db" >&2
            exit 1
        fi
        echo "abe_$level netlist from $db"
    done
    echo "$tile_db and $top_db" > "$out/dev/databases.txt"
}

# sessions, func at ss first for the loop report
run_sessions() {
    for run in $runs; do
        local mode=${run%:*} corner=${run#*:}
        local dir=$out/$(run_name "$run")
        local start=$SECONDS status=0
        mkdir -p "$dir"
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out FLAT_THREADS=$threads \
            sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl > "$dir/session.log" 2>&1 || status=$?
        if [ $status = 0 ] && grep -q '^Error' "$dir/session.log"; then
            status=1
        fi
        if [ $status != 0 ]; then
            tail -5 "$dir/session.log" >&2
            echo "flat_timing: $mode at $corner failed (exit $status), see $dir/session.log" >&2
            exit 1
        fi
        echo "$((SECONDS - start))" > "$dir/wall_seconds"
        echo "$mode $corner: $((SECONDS - start)) s"
    done
}

figure() {
    awk -v key="$2" '$1 == key {print $2}' "$out/$1/figures.txt"
}

estimate() {
    local value
    value=$(figure "$1" "$2")
    if [ "$(figure "$1" "$3")" = 1 ]; then
        value="$value*"
    fi
    echo "$value"
}

write_summary() {
    local first
    first=$out/$(run_name "${runs%% *}")
    echo "Flat timing of abe_top with every abe_tile instance"
    echo
    sed -n 2p "$first/timing.rpt"
    { grep -h '^IDEAL CLOCK PORTS' "$first/timing.rpt" || true; }
    if [ -f "$out/dev/databases.txt" ]; then
        echo "Netlists written from $(cat "$out/dev/databases.txt")."
    fi
    echo
    if [ -f "$out/accumulate_loops.rpt" ]; then
        echo "Accumulate loops, func mode, SS corner, setup slack (ps)"
        echo
        awk '/^instance / {on = 1} on && /^$/ {blank++} on && blank < 2' "$out/accumulate_loops.rpt"
        echo
    fi
    echo "Slack by mode and corner (ps)"
    echo
    local row="%-10s %9s %12s %7s %9s %12s %7s %11s %11s %11s %11s %11s %11s %7s\n"
    printf "$row" run "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing \
        "into setup" "out setup" "into hold" "out hold" "mem setup" "mem hold" seconds
    for run in $runs; do
        local name
        name=$(run_name "$run")
        printf "$row" "$name" \
            "$(estimate "$name" setup_wns_ps setup_worst_memory)" "$(figure "$name" setup_tns_ps)" "$(figure "$name" setup_failing)" \
            "$(estimate "$name" hold_wns_ps hold_worst_memory)" "$(figure "$name" hold_tns_ps)" "$(figure "$name" hold_failing)" \
            "$(figure "$name" into_tiles_setup_ps)" "$(figure "$name" out_of_tiles_setup_ps)" \
            "$(figure "$name" into_tiles_hold_ps)" "$(figure "$name" out_of_tiles_hold_ps)" \
            "$(figure "$name" memory_setup_ps)" "$(figure "$name" memory_hold_ps)" "$(cat "$out/$name/wall_seconds")"
    done
    echo
    echo "A WNS marked * is on a path to or from a memory. Every memory figure is an estimate,"
    echo "because the memories have a typical view alone. Into and out of are the worst paths"
    echo "through the tiles' input and output pins. Seconds are the wall time of the session."
    for run in $runs; do
        local name
        name=$(run_name "$run")
        echo
        echo "Worst paths, $name (slack in ps)"
        cat "$out/$name/paths.txt"
        echo "warnings in the session: $(grep -c '^Warning' "$out/$name/session.log" || true), of which $(figure "$name" sdc_warnings) while reading the constraints"
        { grep '^Warning' "$out/$name/session.log" || true; } | sort | uniq -c | sort -rn | head -5
        echo "constraint check: $(grep -c '^Warning' "$out/$name/check_setup.rpt" || true) warnings in check_setup.rpt"
    done
}

mkdir -p "$out"
if [ $sessions = 1 ]; then
    rm -rf "$out"/func_* "$out"/shift_* "$out/accumulate_loops.rpt" "$out/summary.txt" "$out/dev/databases.txt"
    if [ $dev = 1 ]; then
        write_netlists
        export FLAT_TILE_NETLIST=$out/dev/abe_tile.v FLAT_TOP_NETLIST=$out/dev/abe_top.v
    fi
    run_sessions
fi
write_summary > "$out/summary.txt"
echo "summary in $out/summary.txt, loops in $out/accumulate_loops.rpt"
