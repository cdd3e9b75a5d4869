#!/usr/bin/env bash
# =============================================================================
# run.sh: scan shift simulation of a netlist in Verilator
# =============================================================================
# Usage: tests/scan/run.sh NETLIST CHAIN_REPORT OUT_DIR

set -euo pipefail

netlist=$(realpath "$1")
chain_report=$(realpath "$2")
out=$3
here=$(cd "$(dirname "$0")" && pwd)

for tool in yosys verilator; do
    command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done
for file in "$netlist" "$chain_report"; do
    [ -s "$file" ] || { echo "FAIL: $file missing or empty"; exit 1; }
done

mkdir -p "$out"
out=$(realpath "$out")

# Chain lengths
lengths=$(awk '$1 ~ /^[0-9]+$/ && NF >= 3 { print $2 }' "$chain_report" | paste -sd, -)
longest=$(tr , '\n' <<< "$lengths" | sort -n | tail -1)
if [ "$(tr , '\n' <<< "$lengths" | wc -l)" -ne 8 ]; then
    echo "FAIL: $chain_report does not list 8 chains"
    exit 1
fi
cat > "$out/chain_lengths.svh" <<SVH
localparam int chain_length [8] = '{$lengths};
localparam int chain_longest = $longest;
SVH

# Cell models from Liberty
# read_liberty skips the clock gate, whose statetable it cannot read, so the
# model in clock_gate.v takes its place. The SRAMs are empty shells, because
# shift mode never reads them.
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
yosys -q -l "$out/cells.log" -p "
    read_liberty -ignore_miss_func -ignore_miss_dir $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    write_verilog -noattr $out/cells.v
"
yosys -q -l "$out/srams.log" -p "
    read_liberty -lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty -lib $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib
    write_verilog -noattr -blackboxes $out/srams.v
"

# Build and run
verilator --binary --timing -j "${SCAN_JOBS:-4}" -O1 -Wno-fatal -Wno-lint -Wno-style \
    --x-assign unique --x-initial unique \
    --top-module scan_tb -Mdir "$out/obj" -I"$out" \
    "$here/scan_tb.sv" "$here/clock_gate.v" "$out/cells.v" "$out/srams.v" "$netlist" \
    > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "FAIL: build"; exit 1; }

timeout 1200 "$out/obj/Vscan_tb" +verilator+seed+7 +verilator+rand+reset+2 | tee "$out/sim.log"
grep -q '^PASS' "$out/sim.log"
