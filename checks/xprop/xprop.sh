#!/usr/bin/env bash
# ==============================================================================
# xprop.sh   Four-state reset simulation of the RTL in Icarus
# ==============================================================================
set -euo pipefail

fail() {
    echo "xprop: $1"
    echo "XPROP FAIL"
    exit 1
}

[ $# -eq 2 ] || fail "usage: xprop.sh RTL_FOLDER FOLDER"
rtl=$1
folder=$2
here=$(dirname "$0")

sources=("$rtl"/*.sv "$rtl"/models/*.sv)
for file in "${sources[@]}"; do
    [ -r "$file" ] || fail "$file cannot be read"
done
mkdir -p "$folder"

# ------------------------------------------------------------------------------
# Compile
# ------------------------------------------------------------------------------

# Icarus reports each always_comb that reads a constant part select as
# sensitive to the whole vector. That adds evaluations and changes no value.
timeout 300 iverilog -g2012 -o "$folder/xprop.vvp" -s xprop_tb -I "$here/.." \
    "$here/xprop_tb.sv" "${sources[@]}" > "$folder/compile.log" 2>&1 \
    || fail "compilation failed, see $folder/compile.log"

# ------------------------------------------------------------------------------
# Reset cases
# ------------------------------------------------------------------------------

# The release in one cycle meets the clock-crossing handshake at three fclk
# phases, since its outcome depends on where the fclk edges fall.
runs=(
    "together_0ps:+case=together +fclk_offset_ps=0"
    "together_300ps:+case=together +fclk_offset_ps=300"
    "together_600ps:+case=together +fclk_offset_ps=600"
    "offset_phase0:+case=offset +phase=0"
    "offset_phase1:+case=offset +phase=1"
)

failed=0
for run in "${runs[@]}"; do
    name=${run%%:*}
    read -r -a plusargs <<< "${run#*:}"
    status=0
    timeout 300 vvp -n "$folder/xprop.vvp" "${plusargs[@]}" > "$folder/$name.log" 2>&1 || status=$?
    echo "== $name"
    grep -v '\$finish called' "$folder/$name.log" | sed '/^XPROP /d'
    verdict=$(grep '^XPROP ' "$folder/$name.log" | tail -n 1)
    if [ $status -ne 0 ] || [ "$verdict" != "XPROP PASS" ]; then
        echo "$name: failed (status $status)"
        failed=$((failed + 1))
    fi
done

[ $failed -eq 0 ] || fail "$failed of ${#runs[@]} reset cases failed"
echo "XPROP PASS"
