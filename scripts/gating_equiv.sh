#!/usr/bin/env bash
# Register equivalence of the grade's RTL against release 1.1's, with every clock gate as a load enable.
#   scripts/gating_equiv.sh real     the working tree's grade RTL
#   scripts/gating_equiv.sh fault    the same with the parity gate's enable missing its clear
# Exit status: 0 proven, 1 not equivalent, 2 the comparison could not run.
set -uo pipefail

cd "$(dirname "$0")/.."

case_name="${1:-real}"
release=180d049
out=build/gating_equiv
work="$out/$case_name"
seconds=300
begin=$SECONDS

fail_run() {
    echo "gating_equiv: $case_name: $*"
    echo "gating_equiv: $case_name: ERROR, the comparison did not run"
    exit 2
}

case "$case_name" in
    real | fault) ;;
    *) fail_run "unknown case, give real or fault" ;;
esac
for tool in yosys python3 git timeout; do
    command -v "$tool" >/dev/null || fail_run "$tool is not installed"
done

rm -rf "$work"
mkdir -p "$work/gold" "$work/gate" || fail_run "cannot create $work"

# Release 1.1's grade
git rev-parse --quiet --verify "$release^{commit}" >/dev/null ||
    fail_run "commit $release (release 1.1) is not in this clone, fetch the full history"
git archive "$release" design_mu4.json rtl | tar -x -C "$work/gold" ||
    fail_run "git archive $release failed"
# The AXI front end, which has no clock gate, is compared as it is now on both sides, since its
# later change (writes across a core reset) is not part of the gating.
cp rtl/gt_axi_frontend.v "$work/gold/rtl/gt_axi_frontend.v" || fail_run "cannot copy rtl/gt_axi_frontend.v"

# Release 1.2's grade, copied so that the files cannot change under the run
design_files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design_mu4.json) ||
    fail_run "cannot read design_mu4.json"
cp design_mu4.json "$work/gate/" || fail_run "cannot copy design_mu4.json"
cp --parents $design_files "$work/gate/" || fail_run "a file of design_mu4.json is missing"

# The fault drops the clear from the parity gate's enable, so a clear without a parity error
# leaves the count standing.
if [ "$case_name" = fault ]; then
    lane="$work/gate/rtl/mu4/gt_lane.v"
    [ -f "$lane" ] || fail_run "rtl/mu4/gt_lane.v is not in the grade's file list"
    cp "$lane" "$work/gt_lane.orig.v"
    sed -i 's/\.enable *(reset | clear_b | (vote_parity_error/.enable      (reset | (vote_parity_error/' "$lane"
    cmp -s "$lane" "$work/gt_lane.orig.v" && fail_run "the parity gate's enable was not found in rtl/mu4/gt_lane.v"
    diff "$work/gt_lane.orig.v" "$lane" | sed "s/^/gating_equiv: $case_name: /"
fi

# Kit cells as black boxes, with the ports that rtl/gt_clock_gate.v and rtl/gt_sram_512x64.v use
cat >"$work/blackboxes.v" <<'EOF'
(* blackbox *)
module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);
endmodule

(* blackbox *)
module RM_IHPSG13_1P_512x64_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [63:0] A_DIN,
    input         A_DLY,
    output [63:0] A_DOUT,
    input  [63:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [63:0] A_BIST_DIN,
    input  [63:0] A_BIST_BM
);
endmodule
EOF

# Flat netlist of each side
# Every flop is kept, also one without a load, so that every register of the RTL is compared.
for side in gold gate; do
    description="$work/$side/design_mu4.json"
    read -r top defines files < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
defines = ",".join("-D{}={}".format(name, value) for name, value in (design.get("defines") or {}).items())
print(design["top"], defines or "-", " ".join(design["files"]))' "$description") ||
        fail_run "cannot read $description"
    [ "$defines" = - ] && defines=""
    cat >"$work/$side/read.ys" <<EOF
read_verilog -lib ../blackboxes.v
read_slang --top $top ${defines//,/ } $files
hierarchy -check -top $top
chformal -remove
proc
flatten
setattr -set keep 1 t:\$*dff*
opt_clean
write_json ../$side.json
EOF
    (cd "$work/$side" && timeout "$seconds" yosys -q -l ../$side.read.log read.ys >/dev/null) ||
        fail_run "yosys could not read the $side side, see $work/$side.read.log"
done

# Gates as load enables
python3 scripts/gating_equiv.py "$work/gold.json" "$work/gate.json" \
    "$work/gold.enabled.json" "$work/gate.enabled.json" | tee "$work/registers.log" |
    sed "s/^gating_equiv:/gating_equiv: $case_name:/"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail_run "the gates could not be modelled"

# Comparison
# The SRAM macros become ports, so both sides read the same data and their inputs are compared.
# scan_mode is held low: with it high every gate is open, and a register whose hold condition
# moved into its gate captures its D in scan capture, which release 1.1 did not.
cat >"$work/compare.ys" <<'EOF'
read_verilog -lib blackboxes.v
read_json gold.enabled.json
read_json gate.enabled.json
expose -evert t:RM_IHPSG13_1P_512x64_c2_bm_bist
delete -port gold/scan_mode gate/scan_mode
connect -set scan_mode 1'b0 gold
connect -set scan_mode 1'b0 gate
opt_clean

equiv_make gold gate equiv
hierarchy -top equiv
equiv_struct -fwd -icells
opt_clean
equiv_simple
equiv_induct -seq 1
tee -o unproven.txt equiv_status
equiv_status -assert
EOF
start=$SECONDS
(cd "$work" && timeout "$seconds" yosys -q -l compare.log compare.ys >/dev/null 2>&1)
status=$?
echo "gating_equiv: $case_name: comparison took $((SECONDS - start)) s, log $work/compare.log"

points=$(sed -nE 's/.*Of those cells ([0-9]+) are proven and ([0-9]+) are unproven.*/\1 proven, \2 unproven/p' \
    "$work/unproven.txt" 2>/dev/null | tail -n 1)
if [ "$status" -eq 0 ] && grep -q 'Equivalence successfully proven' "$work/unproven.txt"; then
    echo "gating_equiv: $case_name: comparison points: $points"
    echo "gating_equiv: $case_name: PASS in $((SECONDS - begin)) s, every register loads as in release 1.1 (scan_mode low)"
    exit 0
fi
if grep -Eq "ERROR: Found [0-9]+ unproven \\\$equiv cells in 'equiv_status -assert'" "$work/compare.log"; then
    echo "gating_equiv: $case_name: comparison points: $points"
    grep -E '^ *Unproven \$equiv' "$work/unproven.txt" |
        sed -E 's/.*: \\?([^ ]+)_gold( \[[0-9]+\])? .*/\1/' | sort | uniq -c |
        awk -v name="$case_name" '{ printf "gating_equiv: %s: unproven %s (%d bits)\n", name, $2, $1 }'
    echo "gating_equiv: $case_name: FAIL in $((SECONDS - begin)) s, registers differ from release 1.1"
    exit 1
fi
[ "$status" -eq 124 ] && fail_run "the comparison ran past $seconds s"
tail -n 5 "$work/compare.log"
fail_run "yosys stopped with status $status"
