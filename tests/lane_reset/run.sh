#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/tests/lane_reset}
rtl=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"
rm -f "$out"/seed*.log

# The delay cell's own model replaces the kit's zero-delay one.
awk '/^module sg13g2_dlygate4sd3_1 /{skip=1} !skip{print} /^endmodule/{skip=0}' \
  "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"

verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN --no-sched-zero-delay --Mdir "$out/obj" --top-module lane_reset_tb -o lane_reset_tb \
  "$out/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$root/tb/models/sg13g2_dlygate4sd3_1.v" \
  "$rtl/eoc_pkg.sv" "$rtl/eoc_sync.sv" "$rtl/eoc_reset_sync.sv" "$rtl/eoc_clock_gate.sv" \
  "$rtl/eoc_lane_delay.sv" "$rtl/eoc_lane_rx.sv" "$rtl/eoc_lane_fifo.sv" "$rtl/eoc_lane.sv" \
  "$root/tests/lane_reset/lane_reset_check.sv" "$root/tests/lane_reset/lane_reset_tb.sv" > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for seed in ${SEEDS:-1 2 3}; do
  log=$out/seed$seed.log
  "$out/obj/lane_reset_tb" +seed=$seed "$@" > "$log" 2>&1
  status=$?
  summary=$(grep '^LANE RESET [0-9]' "$log")
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -qE 'LANE RESET ERROR|^FAIL|Assertion failed|%Error' "$log"; then
    passed=$((passed + 1))
    echo "pass  seed $seed: $summary"
  else
    failed=$((failed + 1))
    echo "FAIL  seed $seed: $summary"
    grep -E 'LANE RESET ERROR|^FAIL|%Error' "$log" | head -10
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
