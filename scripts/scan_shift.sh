#!/usr/bin/env bash
# Scan shift simulation through every chain: scripts/scan_shift.sh [DB_OR_NETLIST] [CHAIN_FILE]
set -uo pipefail

cd "$(dirname "$0")/.."

source="${1:-build/gandak_trg/place/placed.odb}"
chain_file="${2:-build/gandak_trg/place/scan_chains.txt}"
name="$(basename "${source%.*}")"
# OWN_OUT gives checks that run side by side folders of their own.
base="${OWN_OUT:-build/own_checks}/scan"
out="$base/$name"
case "$source" in
    *.v) out="$base/netlist_$name" ;;
esac

fail() {
    echo "FAIL scan_shift: $*"
    exit 1
}

[ -f "$source" ] || fail "no netlist or database $source"
[ -f "$chain_file" ] || fail "no chain file $chain_file"
rm -rf "$out"
mkdir -p "$out"

# Netlist
case "$source" in
    *.odb)
        netlist="$out/$name.v"
        # Verilator refuses an instance that shares its name with a net, as some clock buffers do,
        # so those instances are renamed here, in this session only.
        cat > "$out/write_netlist.tcl" <<EOF
read_db $source
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[\$block findNet [\$inst getName]] ne "NULL"} {
    \$inst rename [\$inst getName]_cell
  }
}
write_verilog $netlist
EOF
        timeout 600 openroad -no_init -no_splash -threads 4 -exit "$out/write_netlist.tcl" \
            > "$out/write_netlist.log" 2>&1 || fail "openroad could not write the netlist, see $out/write_netlist.log"
        ;;
    *.v)
        netlist="$source"
        ;;
    *)
        fail "$source is neither a .odb nor a .v file"
        ;;
esac

# Chain lengths
# The flow writes one row per chain: chain, clock, flops, scan_in, first, last, scan_out.
# Chain 0 must hold the axi_clk flops and chains 1 to 15 the core_clk ones.
awk -v lengths="$out/lengths.hex" '
    /^#/ || NF == 0 { next }
    NF < 3 || $3 !~ /^[0-9]+$/ { print "unreadable row: " $0; bad = 1; next }
    {
        if ($1 != rows) { print "chain " $1 " in row " rows; bad = 1 }
        clock = ($1 == 0) ? "axi_clk" : "core_clk"
        if ($2 != clock) { print "chain " $1 " is on " $2 ", expected " clock; bad = 1 }
        printf "%x\n", $3 > lengths
        total += $3
        rows++
    }
    END {
        if (rows != 16) { print rows " chains, expected 16"; bad = 1 }
        if (!bad) print "chains: 16, " total " flops"
        exit bad
    }' "$chain_file" > "$out/chains.log"
status=$?
cat "$out/chains.log"
[ $status -eq 0 ] || fail "chain file $chain_file does not describe the 16 chains"

# Cell models
# Functions and flops come from the typical Liberty. It has no model of the clock gate, whose
# model stands beside the testbench.
liberty="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
timeout 300 yosys -q -l "$out/models.log" \
    -p "read_liberty -ignore_miss_func -ignore_miss_dir $liberty; write_verilog -noattr $out/cells.v" \
    > /dev/null 2>&1 || fail "yosys could not model the cells, see $out/models.log"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# Build
timeout 1800 verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -DFUNCTIONAL --x-initial unique --top-module scan_shift_tb --Mdir "$out/obj" -o scan_shift \
    tests/scan/scan_shift_tb.v tests/scan/sg13g2_slgcp_1.v "$out/cells.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$netlist" > "$out/build.log" 2>&1 || fail "verilator build failed or timed out, see $out/build.log"

# Shift from a random start
timeout 600 "$out/obj/scan_shift" +lengths="$out/lengths.hex" +verilator+rand+reset+2 +verilator+seed+11 \
    > "$out/sim.log" 2>&1
status=$?
grep -E '^(chain|SCAN)' "$out/sim.log"
[ $status -eq 0 ] || fail "simulation ended with status $status, see $out/sim.log"
if ! grep -q '^SCAN PASS' "$out/sim.log"; then
    verdict="$(grep -m1 '^SCAN' "$out/sim.log" | sed 's/^SCAN FAIL: //')"
    fail "${verdict:-no verdict in $out/sim.log}${verdict:+, first $(grep -m1 'wrong' "$out/sim.log")}"
fi
echo "PASS scan_shift: $(grep -m1 '^SCAN PASS' "$out/sim.log" | sed 's/^SCAN PASS: //') on $source"
