#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/tests/window_entry}
rtl=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"
rm -f "$out"/seed*.log

verilator --binary --timing --assert -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --Mdir "$out/obj" --top-module window_entry_tb -o window_entry_tb \
  "$rtl/eoc_pkg.sv" "$rtl/eoc_clock_gate.sv" "$rtl/eoc_group_select.sv" "$rtl/eoc_slot_alloc.sv" \
  "$root/tests/window_entry/window_entry_tb.sv" \
  -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for seed in ${SEEDS:-1 2 3 4}; do
  "$out/obj/window_entry_tb" +seed=$seed "$@" > "$out/seed$seed.log" 2>&1
  status=$?
  grep -E '^FAIL|Assertion|%Error' "$out/seed$seed.log" | head -10
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/seed$seed.log" | tail -1)
  if [ $status -ne 0 ] || [ -z "$line" ] || grep -qE 'Assertion failed|%Error' "$out/seed$seed.log"; then
    echo "seed $seed: run did not finish cleanly (exit $status)"
    failed=$((failed + 1))
  fi
  if [ -n "$line" ]; then
    echo "seed $seed: $(grep -E '^[0-9]+ hits ahead,' "$out/seed$seed.log" | tail -1); $line"
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
