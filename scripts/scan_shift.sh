#!/bin/bash
set -euo pipefail

usage() {
    cat >&2 <<'EOF'
usage: scripts/scan_shift.sh rht_subch PARTITION_NETLIST
       scripts/scan_shift.sh rht_tile TILE_NETLIST PARTITION_NETLIST
A netlist may also be a placed or routed .odb, from which one is written.
The arguments can be given as SCAN_LEVEL, SCAN_NETLIST and SCAN_PARTITION_NETLIST.
Other variables: SCAN_OUT (output folder), SCAN_SIM (verilator or icarus),
SCAN_SEED, SCAN_EDIT (a .sed or .awk edit applied to a copy of the partition
netlist), SCAN_COMPILE_TIMEOUT and SCAN_RUN_TIMEOUT (seconds).
EOF
    exit 2
}

# Exit 2 means that the simulation could not be run or judged, exit 1 that it ran and failed.
error() {
    echo "SCAN ERROR $*"
    exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
level=${1:-${SCAN_LEVEL:-}}
netlist=${2:-${SCAN_NETLIST:-}}
partition_netlist=${3:-${SCAN_PARTITION_NETLIST:-}}
simulator=${SCAN_SIM:-verilator}
seed=${SCAN_SEED:-1}
edit=${SCAN_EDIT:-}
compile_timeout=${SCAN_COMPILE_TIMEOUT:-3600}

case $level in
    rht_subch)
        [ -n "$netlist" ] || usage
        partition_netlist=$netlist
        ;;
    rht_tile)
        [ -n "$netlist" ] && [ -n "$partition_netlist" ] || usage
        ;;
    *)
        usage
        ;;
esac

case $simulator in
    verilator) run_timeout=${SCAN_RUN_TIMEOUT:-600} ;;
    icarus) run_timeout=${SCAN_RUN_TIMEOUT:-7200} ;;
    *) error "SCAN_SIM must be verilator or icarus, not $simulator" ;;
esac

out=${SCAN_OUT:-$root/build/scansim/$level}
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/netlists" "$out"/*.log "$out/summary.txt"
mkdir -p "$out/netlists"

# TOOLS
[ -n "${FLOW_HOME:-}" ] || error "FLOW_HOME is not set"
command -v yosys >/dev/null || error "yosys not found"
case $simulator in
    verilator) command -v verilator >/dev/null || error "verilator not found" ;;
    icarus) command -v iverilog >/dev/null && command -v vvp >/dev/null || error "iverilog or vvp not found" ;;
esac
for file in tb/fakeram_256x64.v tb/cells/ICGx1_ASAP7_75t_R.v tb/cells/ICG_sizes.v tests/scan/scan_shift_tb.sv tests/scan/cell_models.tcl; do
    [ -s "$root/$file" ] || error "$file is missing"
done

# NETLISTS
# A database is written out as the flow writes its final netlist.
prepare_netlist() {
    local source=$1
    local target=$2
    [ -s "$source" ] || error "netlist $source is missing or empty"
    case $source in
        *.odb)
            command -v openroad >/dev/null || error "openroad not found"
            SCAN_ODB=$(realpath "$source") SCAN_NETLIST=$target \
                timeout "$compile_timeout" openroad -no_init -no_splash -threads 1 -exit \
                "$root/tests/scan/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
                || error "no netlist written from $source (see $out/write_netlist.log)"
            [ -s "$target" ] || error "no netlist written from $source"
            ;;
        *)
            cp "$source" "$target"
            ;;
    esac
}

prepare_netlist "$partition_netlist" "$out/netlists/rht_subch.v"
if [ "$level" = rht_tile ]; then
    prepare_netlist "$netlist" "$out/netlists/rht_tile.v"
fi

if [ -n "$edit" ]; then
    [ -s "$edit" ] || error "edit $edit is missing"
    case $edit in
        *.sed) editor="sed -E -f" ;;
        *.awk) editor="awk -f" ;;
        *) error "an edit must be a .sed or .awk file, not $edit" ;;
    esac
    original=$out/netlists/rht_subch.original.v
    mv "$out/netlists/rht_subch.v" "$original"
    {
        echo "// Copy of $partition_netlist edited by $edit for a bad case."
        $editor "$edit" "$original"
    } > "$out/netlists/rht_subch.v" || error "edit $edit failed"
    changed=$(diff "$original" <(tail -n +2 "$out/netlists/rht_subch.v") | grep -c '^>' || true)
    [ "$changed" -gt 0 ] || error "edit $edit changed nothing"
    rm "$original"
    echo "SCAN edit $(basename "$edit") changed $changed lines of the partition netlist"
fi

# FLOP COUNTS
# Every flop must be on a chain, so the chains together must hold all of them.
# No chain can be longer than the flops of the netlist that it runs through.
sequential='(SDF[HL]|DFF[HL]QN?|DFFASRHQN|DHL|DLL)x[0-9]+_ASAP7_75t_(R|L|SL)'
count_cells() {
    grep -cE "^[[:space:]]*$1[[:space:]]" "$2" || true
}
check_module() {
    local file=$1
    local module=$2
    local modules
    modules=$(grep -oE '^module [A-Za-z0-9_]+' "$file" | awk '{ print $2 }' | tr '\n' ' ')
    [ "$modules" = "$module " ] || error "$file must hold exactly module $module (a flat netlist), found: $modules"
}

check_module "$out/netlists/rht_subch.v" rht_subch
partition_flops=$(count_cells "$sequential" "$out/netlists/rht_subch.v")
partition_scan=$(count_cells 'SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL)' "$out/netlists/rht_subch.v")
[ "$partition_flops" -gt 0 ] || error "no flops found in the partition netlist"
flops=$partition_flops
bound=$partition_flops
models="$out/netlists/rht_subch.v"
define=
if [ "$level" = rht_tile ]; then
    check_module "$out/netlists/rht_tile.v" rht_tile
    tile_flops=$(count_cells "$sequential" "$out/netlists/rht_tile.v")
    partitions=$(count_cells rht_subch "$out/netlists/rht_tile.v")
    [ "$partitions" -eq 8 ] || error "the tile netlist has $partitions partition instances, not 8"
    flops=$((tile_flops + partitions * partition_flops))
    if [ "$tile_flops" -gt "$bound" ]; then
        bound=$tile_flops
    fi
    models="$models $out/netlists/rht_tile.v"
    define=SCAN_TILE
    echo "SCAN netlist: $tile_flops tile flops, $partitions partitions of $partition_flops flops ($partition_scan scan flops)"
else
    echo "SCAN netlist: $partition_flops partition flops ($partition_scan scan flops)"
fi

# CELL MODELS
cell_models=$out/netlists/asap7_cells.v
SCAN_CELL_MODELS=$cell_models timeout "$compile_timeout" yosys -q -c "$root/tests/scan/cell_models.tcl" \
    > "$out/cell_models.log" 2>&1 || error "cell models not generated (see $out/cell_models.log)"
sources="$cell_models $root/tb/cells/ICGx1_ASAP7_75t_R.v $root/tb/cells/ICG_sizes.v $root/tb/fakeram_256x64.v $models $root/tests/scan/scan_shift_tb.sv"

# COMPILE
start=$(date +%s)
case $simulator in
    verilator)
        rm -rf "$out/obj"
        timeout "$compile_timeout" verilator --binary --timing -j 1 --build-jobs 1 \
            -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
            --x-initial unique --x-assign unique \
            ${define:+-D$define} --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift \
            $sources > "$out/compile.log" 2>&1 || error "compile failed (see $out/compile.log)"
        ;;
    icarus)
        timeout "$compile_timeout" iverilog -g2012 ${define:+-D$define} -s scan_shift_tb -o "$out/scan_shift.vvp" \
            $sources > "$out/compile.log" 2>&1 || error "compile failed (see $out/compile.log)"
        ;;
esac
compiled=$(date +%s)

# RUNS
# Verilator has two states, so it cannot show an unknown. Its runs start from
# all zeros, all ones and a random state, and a chain whose output depends on
# the start shows as a data error in at least one of them. Icarus runs once,
# with every flop unknown at the start.
arguments="+bound=$bound +flops=$flops +seed=$seed"
case $simulator in
    verilator) starts="zeros ones random" ;;
    icarus) starts="unknown" ;;
esac

# Both clocks have the same edges in shift, so a chain that mixes them could
# still pass. At the tile each clock is therefore also run alone, and every
# chain must pass with one of them.
separate=
if [ "$level" = rht_tile ]; then
    separate="clk_alone axi_clk_alone"
fi

simulate() {
    local log=$out/run_$1.log
    shift
    case $simulator in
        verilator) timeout "$run_timeout" "$out/obj/scan_shift" $arguments "$@" > "$log" 2>&1 || true ;;
        icarus) timeout "$run_timeout" vvp -n "$out/scan_shift.vvp" $arguments "$@" > "$log" 2>&1 || true ;;
    esac
    grep -qE '^SCAN (PASS|FAIL)' "$log" || { tail -5 "$log"; error "run $(basename "$log" .log) ended without a verdict"; }
}

random_start=
if [ "$simulator" = verilator ]; then
    random_start="+verilator+rand+reset+2 +verilator+seed+$seed"
fi
for run in $starts; do
    case $run in
        zeros) simulate zeros +verilator+rand+reset+0 ;;
        ones) simulate ones +verilator+rand+reset+1 ;;
        random|unknown) simulate $run $random_start ;;
    esac
done
for run in $separate; do
    case $run in
        clk_alone) simulate clk_alone +stop_axi_clk $random_start ;;
        axi_clk_alone) simulate axi_clk_alone +stop_clk $random_start ;;
    esac
done
finished=$(date +%s)

# VERDICT
verdict=pass
first=${starts%% *}
for run in $starts; do
    if ! grep -q '^SCAN PASS' "$out/run_$run.log"; then
        verdict=fail
    fi
done

clock_report=
if [ -n "$separate" ]; then
    on_clk=$(sed -nE 's/^SCAN chain ([0-9]+) pass$/\1/p' "$out/run_clk_alone.log" | tr '\n' ' ')
    on_axi_clk=$(sed -nE 's/^SCAN chain ([0-9]+) pass$/\1/p' "$out/run_axi_clk_alone.log" | tr '\n' ' ')
    mixed=
    for chain in $(sed -nE 's/^SCAN chain ([0-9]+) length .*/\1/p' "$out/run_$first.log"); do
        case " $on_clk $on_axi_clk " in
            *" $chain "*) ;;
            *) mixed="$mixed$chain " ;;
        esac
    done
    clock_report="SCAN chains on clk alone: ${on_clk:-none}
SCAN chains on axi_clk alone: ${on_axi_clk:-none}
SCAN chains that need both clocks: ${mixed:-none}"
    if [ -n "$mixed" ]; then
        verdict=fail
    fi
fi

{
    echo "SCAN level $level, $simulator, bound $bound, seed $seed"
    for run in $starts; do
        echo "SCAN start $run: $(grep -E '^SCAN (PASS|FAIL)' "$out/run_$run.log")"
    done
    grep '^SCAN' "$out/run_$first.log" | grep -vE '^SCAN (PASS|FAIL)|^SCAN chain [0-9]+ (pass|fail)$'
    for run in $starts; do
        if [ "$run" != "$first" ] && grep -q '^SCAN FAIL' "$out/run_$run.log"; then
            echo "SCAN from $run state:"
            grep '^SCAN' "$out/run_$run.log" | grep -vE '^SCAN (PASS|FAIL|longest)|^SCAN chain [0-9]+ (pass|fail|length .* errors 0 unknown 0)$'
        fi
    done
    if [ -n "$clock_report" ]; then
        echo "$clock_report"
    fi
    echo "SCAN time: compile $((compiled - start)) s, runs $((finished - compiled)) s"
    if [ $verdict = pass ]; then
        echo "SCAN PASS $level"
    else
        echo "SCAN FAIL $level"
    fi
} | tee "$out/summary.txt"

[ $verdict = pass ] || exit 1
