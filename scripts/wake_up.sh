#!/usr/bin/env bash
# ============================================================================
# wake_up.sh
# Region wake-up on the netlist, counted and timed
# ============================================================================

set -u
cd "$(dirname "$0")/.."

DATABASE=${WAKE_DB:-build/boerne_hpu/6_final.odb}
OUT=${WAKE_OUT:-build/measure/wake_up}
JOBS=${JOBS:-3}
PERIOD_NS=${PERIOD_NS:-13.333}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
LIMIT_EDGES=2

fail() {
    echo "RESULT FAIL $*"
    exit 1
}

[ -r "$DATABASE" ] || fail "no readable database $DATABASE"
mkdir -p "$OUT"

# ---------------------------------------------------------------- timing

WAKE_DB=$DATABASE WAKE_NETLIST=$OUT/netlist.v WAKE_PROBES=$OUT/probes.sv \
    openroad -no_init -exit scripts/wake_up.tcl > "$OUT/timing.log" 2>&1 \
    || { tail -n 20 "$OUT/timing.log"; fail "enable timing not measured"; }
grep "^INFO" "$OUT/timing.log"
[ "$(grep -c '^SLACK ' "$OUT/timing.log")" -eq 11 ] || fail "enable slack of 11 gates not found"

# ---------------------------------------------------------------- build

CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Flops and latches must switch 1 ns after their clock, because the clock
# buffers have no delay and a flop behind a shallower tree would otherwise
# update before a flop behind a deeper tree samples it. Verilator ignores
# the kit's `UNIT_DELAY on a primitive instance, so a run-time copy of the
# cell models puts the delay on the primitive's output net instead.
DELAYED=$OUT/sky130_fd_sc_hd_delayed.v
sed -E 's/^(\s*)(sky130_fd_sc_hd__udp_\S+)\s+`UNIT_DELAY\s+(\w+)\s*\(\s*buf_Q\s*,/\1wire buf_Q_undelayed;\n\1assign #1 buf_Q = buf_Q_undelayed;\n\1\2 \3 (buf_Q_undelayed,/' \
    "$CELLS/sky130_fd_sc_hd.v" > "$DELAYED" || fail "cell models not copied"
expected=$(grep -c '`UNIT_DELAY' "$CELLS/sky130_fd_sc_hd.v")
delayed=$(grep -c '^\s*assign #1 buf_Q = buf_Q_undelayed;$' "$DELAYED")
[ "$expected" -gt 0 ] && [ "$delayed" -eq "$expected" ] \
    || fail "$delayed of $expected flop and latch outputs delayed in $DELAYED"
MODELS=(tb/models/*.v "$CELLS/primitives.v" "$DELAYED")

if ! verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL -DWAKE_PROBES --timescale 1ns/1ps \
        --top-module boerne_hpu_activity -Mdir "$OUT/obj" -o simulation \
        "${MODELS[@]}" "$OUT/netlist.v" tb/boerne_hpu_tb.sv tb/boerne_hpu_activity.sv "$OUT/probes.sv" \
        > "$OUT/build.log" 2>&1; then
    tail -n 30 "$OUT/build.log"
    fail "netlist bench not built"
fi

# ---------------------------------------------------------------- idle run

"$OUT/obj/simulation" +test=idle "+period_ns=$PERIOD_NS" > "$OUT/idle.log" 2>&1
[ "$(grep -c '^WAKE link ' "$OUT/idle.log")" -eq 8 ] || fail "wake-up counts of 8 links not found"

# ---------------------------------------------------------------- figures

# A failing run still shows its counts, but fails the measurement.
missed=0
last=$(grep -v '^- \|^$\|^WAKE ' "$OUT/idle.log" | tail -n 1)
if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$OUT/idle.log"; then
    echo "INFO idle run fails on the netlist: $(grep -m 1 'BENCH FAIL' "$OUT/idle.log" || echo "$last")"
    missed=1
fi
verdict() {
    if [ "$1" -eq 1 ]; then
        result=pass
    else
        result=FAIL
        missed=$((missed + 1))
    fi
}

while read -r _ _ link _ events _ worst _ open; do
    if [ "$events" -eq 0 ] || [ "$open" -ne 0 ]; then
        ok=0
        echo "INFO link $link: $events wake-ups from a closed gate, $open still waiting at the end"
    else
        ok=$(( worst <= LIMIT_EDGES ))
    fi
    verdict $ok
    printf "FIGURE %-38s %7d  %-6s %-10s %s\n" "wake_link${link}_edges" "$worst" max "$LIMIT_EDGES" $result
done < <(grep '^WAKE link ' "$OUT/idle.log")

while read -r _ region slack; do
    verdict "$(echo "$slack > 0" | bc)"
    printf "FIGURE %-38s %7.3f  %-6s %-10s %s\n" "wake_${region}_enable_slack_ns" "$slack" min "0.00" $result
done < <(grep '^SLACK ' "$OUT/timing.log")

if [ $missed -ne 0 ]; then
    echo "RESULT FAIL $missed wake-up checks failed"
    exit 1
fi
echo "RESULT PASS"
