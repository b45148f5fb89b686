#!/usr/bin/env bash
# ==============================================================================
# scan_shift.sh   Scan shift simulation of a netlist in Icarus
# ==============================================================================
set -euo pipefail

fail() {
    echo "scan shift: $1"
    echo "SCAN FAIL"
    exit 1
}

[ $# -eq 3 ] || fail "usage: scan_shift.sh NETLIST CHAIN_LIST FOLDER"
netlist=$1
chain_list=$2
folder=$3
here=$(dirname "$0")

for file in "$netlist" "$chain_list"; do
    [ -r "$file" ] || fail "$file cannot be read"
done
mkdir -p "$folder"

# ------------------------------------------------------------------------------
# Chain list and cell models
# ------------------------------------------------------------------------------

tclsh "$here/chain_list.tcl" "$chain_list" "$folder/chains.svh" \
    || fail "chain list $chain_list rejected"

NETLIST=$netlist MODELS=$folder/cells.v timeout 300 \
    yosys -q -l "$folder/cells.log" -c "$here/cell_models.tcl" \
    || fail "cell models failed, see $folder/cells.log"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

timeout 600 iverilog -g2012 -o "$folder/scan_shift.vvp" -s scan_shift_tb \
    -I "$folder" -I "$here/.." \
    "$here/scan_shift_tb.sv" "$netlist" "$folder/cells.v" \
    rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv \
    > "$folder/compile.log" 2>&1 \
    || fail "compilation failed, see $folder/compile.log"

# The run takes about a minute at 47,000 cells
status=0
timeout 1200 vvp -n "$folder/scan_shift.vvp" > "$folder/scan_shift.log" 2>&1 || status=$?
grep -v '\$finish called' "$folder/scan_shift.log" | sed '/^SCAN /d'
if [ $status -ne 0 ]; then
    fail "simulation ended with status $status, see $folder/scan_shift.log"
fi
verdict=$(grep '^SCAN ' "$folder/scan_shift.log" | tail -n 1)
[ "$verdict" = "SCAN PASS" ] || fail "$netlist"
echo "SCAN PASS"
