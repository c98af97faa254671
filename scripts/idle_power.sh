#!/usr/bin/env bash
# ============================================================================
# idle_power.sh
# Idle against workload power from netlist simulation
# ============================================================================

set -u
cd "$(dirname "$0")/.."

DATABASE=${POWER_DB:-build/boerne_hpu/6_final.odb}
OUT=${POWER_OUT:-build/measure/idle_power}
JOBS=${JOBS:-3}
PERIOD_NS=${PERIOD_NS:-13.333}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
OPENROAD="openroad -no_init -exit"

fail() {
    echo "RESULT FAIL $*"
    exit 1
}

[ -r "$DATABASE" ] || fail "no readable database $DATABASE"
mkdir -p "$OUT"

# ---------------------------------------------------------------- netlist

POWER_DB=$DATABASE POWER_NETLIST=$OUT/netlist.v $OPENROAD scripts/idle_power.tcl > "$OUT/netlist.log" 2>&1 \
    || { tail -n 20 "$OUT/netlist.log"; fail "netlist not written"; }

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

# Cell and net names of the netlist begin with an underscore, which
# Verilator leaves out of its trace unless told.
if ! verilator --binary --timing -j "$JOBS" -Wno-fatal -Wno-lint -Wno-style \
        -DFUNCTIONAL --timescale 1ns/1ps --trace --trace-underscore \
        --top-module boerne_hpu_activity -Mdir "$OUT/obj" -o simulation \
        "${MODELS[@]}" "$OUT/netlist.v" tb/boerne_hpu_tb.sv tb/boerne_hpu_activity.sv \
        > "$OUT/build.log" 2>&1; then
    tail -n 30 "$OUT/build.log"
    fail "netlist bench not built"
fi

# ---------------------------------------------------------------- windows

# The workload run must pass on the netlist, and it gives both windows.
"$OUT/obj/simulation" +test=workload "+period_ns=$PERIOD_NS" > "$OUT/workload.log" 2>&1
last=$(grep -v '^- \|^$' "$OUT/workload.log" | tail -n 1)
if [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$OUT/workload.log"; then
    tail -n 20 "$OUT/workload.log"
    fail "workload run fails on the netlist"
fi

figure() {
    grep -o "^FIGURE $1 [0-9.]*" "$OUT/workload.log" | head -n 1 | cut -d' ' -f3
}
steady_start=$(figure steady_start_ns)
steady_end=$(figure steady_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
for value in "$steady_start" "$steady_end" "$idle_start" "$idle_end"; do
    [ -n "$value" ] || fail "workload run printed no window"
done
echo "INFO steady window $steady_start to $steady_end ns, idle window $idle_start to $idle_end ns"

# ---------------------------------------------------------------- activity

rm -f "$OUT/full.vcd" "$OUT/idle.vcd"
"$OUT/obj/simulation" +test=workload "+period_ns=$PERIOD_NS" +dump_file="$OUT/full.vcd" \
    +dump_from_ns="$steady_start" +dump_to_ns="$steady_end" > "$OUT/full.log" 2>&1 &
full_job=$!
"$OUT/obj/simulation" +test=workload "+period_ns=$PERIOD_NS" +dump_file="$OUT/idle.vcd" \
    +dump_from_ns="$idle_start" +dump_to_ns="$idle_end" > "$OUT/idle.log" 2>&1 &
idle_job=$!
wait $full_job
wait $idle_job
for window in full idle; do
    grep -q "^ACTIVITY window" "$OUT/$window.log" && [ -s "$OUT/$window.vcd" ] \
        || fail "no activity for the $window window"
done

# ---------------------------------------------------------------- power

POWER_DB=$DATABASE POWER_VCD_FULL=$OUT/full.vcd POWER_VCD_IDLE=$OUT/idle.vcd \
    $OPENROAD scripts/idle_power.tcl > "$OUT/power.log" 2>&1
status=$?
grep "^INFO\|^FIGURE\|^RESULT" "$OUT/power.log"
if [ $status -ne 0 ]; then
    grep -q "^RESULT" "$OUT/power.log" || { tail -n 20 "$OUT/power.log"; fail "power not measured"; }
    exit 1
fi
