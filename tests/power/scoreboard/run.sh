#!/usr/bin/env bash
# Random comparison of release 2.1's scoreboard with the gated one, in Verilator
set -euo pipefail
cd "$(dirname "$0")/../../.."

OUT=${COMPARE_OUT:-build/tests/scoreboard_compare}
REFERENCE=${COMPARE_REFERENCE:-build/padma_rrc64_slots/src/rtl/scoreboard.sv}
GATED=${COMPARE_GATED:-build/padma_rrc64_power/src/rtl/scoreboard.sv}
CYCLES=${COMPARE_CYCLES:-200000}
SEEDS=${COMPARE_SEEDS:-"1 2 3"}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref

for file in "$REFERENCE" "$GATED"; do
  [ -f "$file" ] || { echo "SCOREBOARD-COMPARE FAIL: $file missing (make gating-source)"; exit 1; }
done

mkdir -p "$OUT"
sed 's/^module scoreboard /module scoreboard_release21 /' "$REFERENCE" > "$OUT/scoreboard_release21.sv"
grep -q '^module scoreboard_release21 ' "$OUT/scoreboard_release21.sv" \
  || { echo "SCOREBOARD-COMPARE FAIL: reference module not renamed"; exit 1; }
cp "$GATED" "$OUT/scoreboard.sv"

# A gate with one enable term dropped must fail the comparison
if [ -n "${COMPARE_DROP:-}" ]; then
  grep -qF -- "$COMPARE_DROP" "$OUT/scoreboard.sv" \
    || { echo "SCOREBOARD-COMPARE FAIL: '$COMPARE_DROP' not found"; exit 1; }
  python3 - "$OUT/scoreboard.sv" "$COMPARE_DROP" <<'PY'
import sys
path, term = sys.argv[1], sys.argv[2]
text = open(path).read()
open(path, "w").write(text.replace(term, "1'b0", 1))
PY
fi

verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-MODDUP -Wno-TIMESCALEMOD \
  --top-module scoreboard_compare_tb -Mdir "$OUT/obj" \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  build/padma_rrc64_power/src/rtl/clock_gate.sv "$OUT/scoreboard_release21.sv" "$OUT/scoreboard.sv" \
  tests/power/scoreboard/scoreboard_compare_tb.sv > "$OUT/build.log" 2>&1 \
  || { tail -20 "$OUT/build.log"; echo "SCOREBOARD-COMPARE FAIL: build"; exit 1; }

failed=0
for seed in $SEEDS; do
  "$OUT/obj/Vscoreboard_compare_tb" +cycles="$CYCLES" +verilator+seed+"$seed" > "$OUT/seed$seed.log" 2>&1 || true
  verdict=$(grep -E '^SCOREBOARD-COMPARE (PASS|FAIL)' "$OUT/seed$seed.log" | tail -1 || true)
  printf 'seed %-4s %s\n' "$seed" "$(grep -E '^cycles ' "$OUT/seed$seed.log" || echo 'no summary')"
  grep -E '^cycle [0-9]+:' "$OUT/seed$seed.log" | head -3 || true
  [ "$verdict" = "SCOREBOARD-COMPARE PASS" ] || failed=1
done

if [ $failed = 0 ]; then
  echo "SCOREBOARD-COMPARE PASS"
else
  echo "SCOREBOARD-COMPARE FAIL"
  exit 1
fi
