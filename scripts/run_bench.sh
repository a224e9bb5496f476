#!/usr/bin/env bash
# Chip testbench: Verilator build and runs; --files writes the file list, --runs lists the runs
set -euo pipefail
cd "$(dirname "$0")/.."

OUT=${BENCH_OUT:-build/bench}
DESIGN_FILE=${BENCH_DESIGN:-fixes/design48.json}
JOBS=${BENCH_JOBS:-2}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref

RUNS=(
  "+test=workload"
  "+test=reset_pin"
  "+test=reset_obj"
  "+test=reset_core"
  "+test=reset_req"
  "+test=spi"
  "+test=credit"
  "+test=bank_pair"
  "+test=overflow"
  "+test=merge_hold"
  "+test=random +seed=1"
  "+test=random +seed=2"
)

if [ "${1:-}" = "--runs" ]; then
  printf '%s\n' "${RUNS[@]}"
  exit 0
fi

mkdir -p "$OUT"

# The kit's pad views declare the pad pin inout, which Verilator cannot drive
# from a top-level input, so the bench uses these plain connections instead.
cat > "$OUT/pads.sv" <<'EOF'
module sg13g2_IOPadIn (input wire pad, output wire p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadOut4mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd ();
endmodule
module sg13g2_IOPadVss ();
endmodule
module sg13g2_IOPadIOVdd ();
endmodule
module sg13g2_IOPadIOVss ();
endmodule
EOF

# File list: pads, kit cells and SRAMs, RTL, bench
{
  echo "$OUT/pads.sv"
  echo "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  for memory in 1P_256x48 2P_256x32 2P_512x32 2P_512x16; do
    echo "$KIT/sg13g2_sram/verilog/RM_IHPSG13_${memory}_c2_bm_bist.v"
  done
  echo "$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$DESIGN_FILE"
} > "$OUT/files.f"

if [ "${1:-}" = "--files" ]; then
  echo "$OUT/files.f"
  exit 0
fi

# Build
verilator --binary --timing --timescale 1ns/1ps -j "$JOBS" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module padma_rrc_tb -Mdir "$OUT/obj" -f "$OUT/files.f" > "$OUT/build.log" 2>&1 \
  || { tail -20 "$OUT/build.log"; exit 1; }

# Runs, each judged by its last line
failed=0
total_start=$(date +%s.%N)
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$OUT/obj/Vpadma_rrc_tb" $run +period_ns=8.3167 > "$OUT/$name.log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$OUT/$name.log" | tail -1 || true)
  printf '%-24s %-8s %6.2f s\n' "$name" "${verdict:-BENCH FAIL (no verdict)}" "$seconds"
  grep -h '^FIGURE' "$OUT/$name.log" || true
  [ "$verdict" = "BENCH PASS" ] || failed=1
done
printf 'all runs %6.2f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
exit $failed
