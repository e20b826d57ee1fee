#!/usr/bin/env bash
# Four-state reset check in Icarus, on the RTL or on a netlist.
#   scripts/four_state.sh rtl
#   scripts/four_state.sh NETLIST.v
set -euo pipefail

cd "$(dirname "$0")/.."

source="${1:-rtl}"
# OWN_OUT gives checks that run side by side folders of their own.
out="${OWN_OUT:-build}/four_state/$(basename "$source" .v)"
mkdir -p "$out"

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v")

if [ "$source" = rtl ]; then
    description="${DESIGN_JSON:-design.json}"
    design=($(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$description"))
    defines=($(python3 -c 'import json, sys; print(" ".join(f"-D{name}={value}" for name, value in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' "$description"))
else
    design=("$source")
    defines=()
fi

iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -gno-specify -o "$out/sim.vvp" -s four_state_tb \
    tests/four_state/four_state_tb.v "${design[@]}" "${models[@]}" 2>"$out/compile.log" || {
    cat "$out/compile.log"
    echo "FOUR-STATE FAIL: compile"
    exit 1
}
vvp -n "$out/sim.vvp" | tee "$out/sim.log"
grep -q '^FOUR-STATE PASS' "$out/sim.log"
