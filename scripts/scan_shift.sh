#!/usr/bin/env bash
set -euo pipefail

netlist=$1
work=$2

fail() {
  echo "scan shift on $netlist: FAIL ($1)"
  exit 1
}

[ -f "$netlist" ] || fail "netlist not found"
netlist_path=$(realpath "$netlist")
root=${PROJECT_ROOT:-$(pwd)}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
chains=$((${SCAN_CHAINS_CORE:-16} + ${SCAN_CHAINS_CONFIG:-1}))
rm -rf "$work"
mkdir -p "$work"

# cell models
python3 "$root/tests/gate/cell_library.py" --kit "$platform/verilog/stdcell" "$netlist_path" "$work/cells.v" \
  || fail "no simulation model for every cell"

# chains traced in the netlist
status=0
NETLIST=$netlist_path CHAINS=$work/chains.txt SCAN_CHAINS=$chains PLATFORM_DIR=$platform \
  timeout 600 openroad -no_init -exit -threads 1 "$root/scripts/scan_shift_chains.tcl" > "$work/chains.log" 2>&1 || status=$?
grep -E '^(scan |FAIL)' "$work/chains.log" || tail -20 "$work/chains.log"
[ "$status" -eq 0 ] || fail "chains do not trace from scan_in to scan_out"
cut -d ' ' -f 1-3 "$work/chains.txt" > "$work/lengths.txt"

# shift simulation
# Icarus keeps four states, so a chain that picks up an unknown or a second driver shows X
# at scan_out. Verilator would resolve both silently.
timeout 600 iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb "$work/cells.v" \
  "$root/rtl/sim/fakeram7_128x64.sv" "$netlist_path" "$root/tests/gate/scan_shift_tb.sv" > "$work/compile.log" 2>&1 \
  || { tail -20 "$work/compile.log"; fail "simulation does not compile"; }
status=0
timeout 1200 vvp -n "$work/shift.vvp" +chains="$work/lengths.txt" > "$work/shift.log" 2>&1 || status=$?
grep -E '^(scan chain|SCAN)' "$work/shift.log" || tail -20 "$work/shift.log"
[ "$status" -eq 0 ] || fail "simulation stopped with status $status"
[ "$(grep -c '^scan chain .*, PASS$' "$work/shift.log")" -eq "$chains" ] || fail "a chain does not shift its pattern"
grep -q '^SCAN PASS' "$work/shift.log" || fail "no verdict from the simulation"
echo "scan shift on $netlist: PASS ($chains chains)"
