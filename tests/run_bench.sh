#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Build the testbench and run every bench run
# ============================================================================

set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build/bench}
JOBS=${JOBS:-3}
PERIOD_NS=${PERIOD_NS:-13.333}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}

RUNS=(
    "+test=workload"
    "+test=reset_core"
    "+test=reset_col"
    "+test=reset_ahb"
    "+test=idle"
    "+test=flush"
    "+test=backpressure"
    "+test=rollover"
    "+test=rewrite"
    "+test=bus"
    "+test=slots"
    "+test=members"
)

# These force signals inside the block, so they run only when named.
# spurious_step fails on every design and stays listed as a miss. It shows the
# read side a one-step pointer change before its hold, which cannot be told
# from a write, and the write side no longer makes one, because no reset moves
# its pointer.
FAULT_RUNS=(
    "+test=gray_step"
    "+test=link_up_skew"
    "+test=spurious_step"
)

# ---------------------------------------------------------------- selection

if [ $# -gt 0 ]; then
    selected=()
    for name in "$@"; do
        match=""
        for plusargs in "${RUNS[@]}" "${FAULT_RUNS[@]}"; do
            [ "$plusargs" = "+test=$name" ] && match=$plusargs
        done
        if [ -z "$match" ]; then
            echo "unknown run $name"
            exit 2
        fi
        selected+=("$match")
    done
    RUNS=("${selected[@]}")
fi

is_fault_run() {
    local plusargs
    for plusargs in "${FAULT_RUNS[@]}"; do
        [ "$plusargs" = "$1" ] && return 0
    done
    return 1
}

need_bench=0
need_fault=0
for plusargs in "${RUNS[@]}"; do
    if is_fault_run "$plusargs"; then
        need_fault=1
    else
        need_bench=1
    fi
done

# ---------------------------------------------------------------- sources

RTL=(rtl/boerne_pkg.sv)
for file in rtl/*.sv; do
    [ "$file" = rtl/boerne_pkg.sv ] || RTL+=("$file")
done

# The SRAM models corrupt a word read while it is written, which the kit's do not
MODELS=(
    tb/models/*.v
    "$PDK_ROOT"/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v
    "$PDK_ROOT"/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
)

# ---------------------------------------------------------------- build

build() {
    local top=$1
    local folder=$2
    shift 2
    if ! verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
            -DFUNCTIONAL -DUNIT_DELAY= --timescale 1ns/1ps \
            --top-module "$top" -Mdir "$folder" -o "$top" \
            "${MODELS[@]}" "${RTL[@]}" "$@" > "$folder.log" 2>&1; then
        tail -n 30 "$folder.log"
        echo "0 passed, ${#RUNS[@]} failed"
        exit 1
    fi
}

mkdir -p "$BUILD"
if [ "$need_bench" -eq 1 ]; then
    build boerne_hpu_tb "$BUILD/obj" tb/boerne_hpu_tb.sv
fi
if [ "$need_fault" -eq 1 ]; then
    build boerne_fault_tb "$BUILD/fault" tb/boerne_hpu_tb.sv tb/boerne_fault_tb.sv
fi

# ---------------------------------------------------------------- runs

passed=0
failed=0
for plusargs in "${RUNS[@]}"; do
    name=${plusargs#+}
    name=${name// +/,}
    log="$BUILD/${name//[=,]/_}.log"
    binary="$BUILD/obj/boerne_hpu_tb"
    is_fault_run "$plusargs" && binary="$BUILD/fault/boerne_fault_tb"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$binary" $plusargs "+period_ns=$PERIOD_NS" > "$log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- \|^$' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        verdict="pass"
    else
        failed=$((failed + 1))
        verdict="FAIL"
    fi
    figure=$(grep -o "FIGURE sustained_mhits .*" "$log" | head -n 1)
    printf "%-28s %-4s %6.1f s  %s\n" "$name" "$verdict" "$seconds" "${figure:-$last}"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
