#!/usr/bin/env bash
# =============================================================================
# run.sh: four-state reset check in Icarus
# =============================================================================
set -euo pipefail

out=${1:-build/xcheck}
rtl=${2:-rtl}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

# Kit models of the SRAMs and of the clock mux and clock gate cells
iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" \
    tests/xcheck/xcheck_tb.v "$rtl"/*.v \
    "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" 2>&1 | tee "$out/compile.log"

timeout 600 vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q '^XCHECK PASS$' "$out/xcheck.log"
