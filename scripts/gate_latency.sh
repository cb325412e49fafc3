#!/usr/bin/env bash
set -euo pipefail

netlist=$1
work=$2
limit=${3:-23}

fail() {
  echo "arm latency on $netlist: FAIL ($1)"
  exit 1
}

[ -f "$netlist" ] || fail "netlist not found"
netlist_path=$(realpath "$netlist")
root=${PROJECT_ROOT:-$(pwd)}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
jobs=${JOBS:-3}
rm -rf "$work"
mkdir -p "$work"

# cell models
python3 "$root/tests/gate/cell_library.py" --kit "$platform/verilog/stdcell" "$netlist_path" "$work/cells.v" \
  || fail "no simulation model for every cell"

# bench on the netlist
# The bench ties scan_en and test_mode low. Cycles are what count here, so the cells
# have no delay, and the C++ is built without optimization, which saves minutes of build
# for a run of a few seconds.
timeout 1800 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique --cc --main --exe --build -j "$jobs" \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --Mdir "$work/obj" --top-module mmcs_tb -o bench -I"$root/tb" \
  "$work/cells.v" "$root/rtl/sim/fakeram7_128x64.sv" "$netlist_path" "$root/tb/mmcs_ref_pkg.sv" "$root/tb/mmcs_tb.sv" \
  > "$work/build.log" 2>&1 || { grep -m 10 '%Error' "$work/build.log" || tail -20 "$work/build.log"; fail "bench does not build"; }

# The workload gives the figure, and the vector cases hold the netlist to the model's files.
# The bench reads the vector cases from tests/cases, relative to the project.
run() {
  status=0
  (cd "$root" && timeout 600 "$work/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 +test=$1 +seed=$2) \
    > "$work/$1.log" 2>&1 || status=$?
  grep -E '^(BENCH|test )' "$work/$1.log" | head -5 || true
}

run workload 1
figure=$(sed -n 's/^FIGURE arm_latency_cycles \([0-9][0-9]*\)$/\1/p' "$work/workload.log")
if [ -n "$figure" ]; then
  echo "FIGURE arm_latency_cycles $figure"
fi
[ "$status" -eq 0 ] || fail "workload stopped with status $status"
grep -q '^BENCH PASS' "$work/workload.log" || fail "workload failed"
[ -n "$figure" ] || fail "no arm latency figure from the workload"
[ "$figure" -le "$limit" ] || fail "arm latency $figure cycles, limit $limit"

run vectors 5
[ "$status" -eq 0 ] || fail "vector cases stopped with status $status"
grep -q '^BENCH PASS' "$work/vectors.log" || fail "vector cases failed"
echo "arm latency on $netlist: PASS ($figure cycles, limit $limit)"
