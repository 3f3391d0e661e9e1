#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/tests/drain_crc}
rtl=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out"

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
    $held --Mdir "$obj" --top-module drain_crc_tb -o drain_crc_tb \
    "$rtl/eoc_pkg.sv" "$rtl/eoc_clock_gate.sv" "$rtl/eoc_drain.sv" "$root/tests/drain_crc/drain_crc_tb.sv" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -20 "$out/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

status=0
total_passed=0
total_failed=0
for seed in 1 2; do
  "$obj/drain_crc_tb" +seed=$seed $scan ${HOLD_GATE:+"+hold_gate=$HOLD_GATE"} ${HOLD_FROM:+"+hold_from=$HOLD_FROM"} \
    > "$out/run.$seed.log" 2>&1
  code=$?
  grep -E '^FAIL|^ERROR|Assertion|%Error' "$out/run.$seed.log" | head -20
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
