#!/usr/bin/env bash
# Directed testbench in Icarus: scripts/directed.sh
set -uo pipefail

cd "$(dirname "$0")/.."

out="${DIRECTED_OUT:-build/directed}"
mkdir -p "$out"

fail() {
    echo "FAIL $*"
    echo "0 passed, 1 failed"
    exit 1
}

# Sources
# RTL_ROOT points the design file's paths at another copy of the RTL, such as
# one with a fault put in to see the testbench fail.
description="${DESIGN_JSON:-design.json}"
root="${RTL_ROOT:-.}"
design=($(python3 -c 'import json, os, sys; print(" ".join(os.path.join(sys.argv[2], f) for f in json.load(open(sys.argv[1]))["files"]))' "$description" "$root")) \
    || fail "design: cannot read $description"
defines=($(python3 -c 'import json, sys; print(" ".join(f"-D{name}={value}" for name, value in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' "$description"))
for file in "${design[@]}"; do
    [ -f "$file" ] || fail "design: no file $file"
done

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
models=("$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
        "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v")

# Build
# The cell models' specify blocks give Icarus a "sorry" line each, so they are
# left out of the printed log.
rm -f "$out/sim.vvp" "$out/sim.log"
if ! iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -gno-specify -o "$out/sim.vvp" -s directed_tb \
        tests/directed/directed_tb.sv "${design[@]}" "${models[@]}" 2>"$out/compile.log"; then
    grep -v 'sorry: ifnone' "$out/compile.log" | head -n 40
    fail "compile: see $out/compile.log"
fi

# Run
timeout 900 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
status=$?
grep -E '^(PASS|FAIL) |^  ' "$out/sim.log"

passed=$(grep -c '^PASS ' "$out/sim.log")
failed=$(grep -c '^FAIL ' "$out/sim.log")
if [ "$status" -ne 0 ] || ! grep -q '^DONE ' "$out/sim.log"; then
    echo "FAIL simulation: ended with status $status before its last case, see $out/sim.log"
    failed=$((failed + 1))
fi
if [ $((passed + failed)) -eq 0 ]; then
    echo "FAIL simulation: no case ran"
    failed=1
fi
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]
