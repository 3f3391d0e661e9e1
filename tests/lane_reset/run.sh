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

record() {
  local log=$1 name=$2 status=$3
  summary=$(grep '^LANE RESET [0-9]' "$log")
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -qE 'LANE RESET ERROR|^FAIL|Assertion failed|%Error' "$log"; then
    passed=$((passed + 1))
    echo "pass  $name: $summary"
  else
    failed=$((failed + 1))
    echo "FAIL  $name: $summary"
    grep -E 'LANE RESET ERROR|^FAIL|^ERROR|%Error' "$log" | head -10
  fi
}

for seed in ${SEEDS:-1 2}; do
  log=$out/seed$seed.log
  "$out/obj/lane_reset_tb" +seed=$seed "$@" > "$log" 2>&1
  record "$log" "lane slices seed $seed" $?
done

# The same check bound into the testbench, on its runs with core resets in traffic
cells_copy=$out/sg13g2_stdcell.v
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
files=$(python3 -c "import json; print(' '.join('$rtl/' + f.split('/')[-1] for f in json.load(open('$root/design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('$root/design.json'))['bench']['files']))")
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -Wno-MODDUP -DFUNCTIONAL --Mdir "$out/bench" --top-module solapur_eoc_tb -o bench \
  "$cells_copy" "$cells/sg13g2_udp.v" "$root/tb/models/sg13g2_dlygate4sd3_1.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  $files $bench "$root/tests/lane_reset/lane_reset_check.sv" > "$out/bench_build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$out/bench_build.log"
  failed=$((failed + 1))
else
  for run in "resets 6" "reset_sweep 7"; do
    set -- $run "${@}"
    log=$out/bench.$1.$2.log
    (cd "$root" && "$out/bench/bench" +test=$1 +seed=$2 +period_ns=6.451 "${@:3}") > "$log" 2>&1
    record "$log" "bench $1 seed $2" $?
    shift 2
  done
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
