#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/tests/group_select}
rtl=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"
rm -f "$out"/seed*.log

# HOLD_GATE names a core clock gate to hold closed from HOLD_FROM ns on (0 by default), HELD_GATES=1
# makes the same build without holding one, and HELD_REUSE=1 runs that build again without a compile.
# SCAN_ENABLE=1 opens every gate.
obj=$out/obj
held=
if [ -n "${HOLD_GATE:-}${HELD_GATES:-}" ]; then
  obj=${HELD_OBJ:-$out/held}
  held="-DHELD_GATES +incdir+$root/tests/held_gates"
fi
scan=${SCAN_ENABLE:++scan_enable}

if [ -z "$held" ] || [ -z "${HELD_REUSE:-}" ]; then
  verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    $held --Mdir "$obj" --top-module group_select_tb -o group_select_tb \
    "$rtl/eoc_clock_gate.sv" "$rtl/eoc_group_select.sv" "$root/tests/group_select/group_select_tb.sv" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -20 "$out/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

passed=0
failed=0
for seed in ${SEEDS:-1 2 3 4 5}; do
  "$obj/group_select_tb" +seed=$seed $scan ${HOLD_GATE:+"+hold_gate=$HOLD_GATE"} ${HOLD_FROM:+"+hold_from=$HOLD_FROM"} "$@" \
    > "$out/seed$seed.log" 2>&1
  status=$?
  grep -E '^FAIL|Assertion|%Error' "$out/seed$seed.log" | head -10
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/seed$seed.log" | tail -1)
  if [ $status -ne 0 ] || [ -z "$line" ] || grep -qE 'Assertion failed|%Error' "$out/seed$seed.log"; then
    echo "seed $seed: run did not finish cleanly (exit $status)"
    failed=$((failed + 1))
  fi
  if [ -n "$line" ]; then
    echo "seed $seed: $(grep -E '^[0-9]+ hits,' "$out/seed$seed.log" | tail -1); $line"
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
