#!/usr/bin/env bash
# Compares each gated unit with its release 2.1 copy, every output on every edge
# usage: compare_units.sh [LEVEL_RTL_DIR] (default: the level's build folder)
set -euo pipefail
cd "$(dirname "$0")/../.."

RELEASE=build/padma_rrc64_slots/src/rtl
LEVEL=${1:-build/padma_rrc64_power/src/rtl}
OUT=build/power_compare
CYCLES=${COMPARE_CYCLES:-200000}
SEEDS=${COMPARE_SEEDS:-"1 2 3"}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref

failed=0
for unit in bitmap_engine region_lookup cone_expander; do
  mkdir -p "$OUT/$unit"
  sed "s/^module $unit /module ${unit}_ref /" "$RELEASE/$unit.sv" > "$OUT/$unit/ref.sv"
  python3 tests/power/compare_bench.py "$unit" "$RELEASE/$unit.sv" "$LEVEL/$unit.sv" "$CYCLES" > "$OUT/$unit/tb.sv"

  # Assertions are off because random inputs break the units' input rules
  verilator --binary --timing --timescale 1ns/1ps -j 2 --no-assert --x-initial 0 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module compare_tb -Mdir "$OUT/$unit/obj" \
    "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$LEVEL/clock_gate.sv" "$LEVEL/sram_1p_256x48.sv" "$LEVEL/sram_2p_512x32.sv" \
    "$OUT/$unit/ref.sv" "$LEVEL/$unit.sv" "$OUT/$unit/tb.sv" > "$OUT/$unit/build.log" 2>&1 \
    || { tail -20 "$OUT/$unit/build.log"; exit 1; }

  for seed in $SEEDS; do
    line=$("$OUT/$unit/obj/Vcompare_tb" +seed="$seed" | grep -E '^COMPARE' || true)
    echo "${line:-COMPARE $unit seed $seed: no verdict}"
    [[ "$line" == *"errors 0" ]] || failed=1
  done
done
exit $failed
