#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/tests/slot_alloc}
rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$out"

verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$out/obj" --top-module slot_alloc_tb -o slot_alloc_tb \
  "$rtl/eoc_pkg.sv" "$rtl/eoc_slot_alloc.sv" "$root/tests/slot_alloc/slot_alloc_tb.sv" > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$out/obj/slot_alloc_tb" "$@" > "$out/run.log" 2>&1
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
