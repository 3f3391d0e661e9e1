#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/tests/drain_rate}
rtl=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

verilator --binary --timing --assert -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --Mdir "$out/obj" --top-module drain_rate_tb -o drain_rate_tb +incdir+"$root/tests/framer" \
  "$rtl/eoc_pkg.sv" "$rtl/eoc_clock_gate.sv" "$rtl/eoc_drain.sv" "$rtl/eoc_framer.sv" \
  "$root/tests/drain_rate/drain_rate_tb.sv" \
  -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

status=0
total_passed=0
total_failed=0
for seed in 1 2 3; do
  "$out/obj/drain_rate_tb" +seed=$seed > "$out/run.$seed.log" 2>&1
  code=$?
  grep -E '^FAIL|^ERROR|^RATE|Assertion|%Error' "$out/run.$seed.log" | head -40
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.$seed.log" | tail -1)
  if [ $code -ne 0 ] || [ -z "$line" ] || grep -qE 'Assertion failed|%Error' "$out/run.$seed.log"; then
    echo "seed $seed did not finish cleanly (exit $code)"
    line="${line:-0 passed, 1 failed}"
    status=1
  fi
  echo "seed $seed: $line"
  passed=${line%% passed*}
  failed=${line#*passed, }
  failed=${failed%% failed*}
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
done

echo "$total_passed passed, $total_failed failed"
[ $status -eq 0 ] && [ $total_failed -eq 0 ]
