#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/tests/slot_alloc}
rtl=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

# HOLD_GATE names an eoc_clock_gate instance to hold closed, SCAN_ENABLE=1 opens every gate.
hold=${HOLD_GATE:+-DHOLD_GATE=$HOLD_GATE}
scan=${SCAN_ENABLE:++scan_enable}

verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  $hold --Mdir "$out/obj" --top-module slot_alloc_tb -o slot_alloc_tb \
  "$rtl/eoc_pkg.sv" "$rtl/eoc_clock_gate.sv" "$rtl/eoc_slot_alloc.sv" "$root/tests/slot_alloc/slot_alloc_tb.sv" \
  -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$out/obj/slot_alloc_tb" $scan "$@" > "$out/run.log" 2>&1
status=$?
grep -E '^FAIL|Assertion|%Error' "$out/run.log" | head -20
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -1)
if [ $status -ne 0 ] || [ -z "$line" ] || grep -qE 'Assertion failed|%Error' "$out/run.log"; then
  echo "slot allocation run did not finish cleanly (exit $status)"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$line"
[ "${line#* passed, }" = "0 failed" ]
