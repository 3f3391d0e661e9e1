#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/tests/reg_port}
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

# Every variable without a reset starts random, so that the resets are tested from any state.
if [ -z "$held" ] || [ -z "${HELD_REUSE:-}" ]; then
  verilator --binary --timing --assert -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --output-split 3000 --output-split-cfuncs 300 \
    $held --Mdir "$obj" --top-module reg_port_tb -o reg_port_tb \
    "$rtl/eoc_sync.sv" "$rtl/eoc_reset_sync.sv" "$rtl/eoc_clock_gate.sv" "$rtl/eoc_reg_port.sv" "$rtl/eoc_regs.sv" \
    "$root/tests/reg_port/reg_port_tb.sv" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" > "$out/build.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -20 "$out/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

passed=0
failed=0
# Two runs at the specified clk_reg, and one with clk_reg faster than the core, which the
# handshake must also survive.
runs=${RUNS:-"1:100 2:100 3:2.3"}
for run in $runs; do
  seed=${run%%:*}
  period=${run#*:}
  log="$out/seed$seed.log"
  "$obj/reg_port_tb" +seed=$seed +reg_period=$period +verilator+seed+$seed +verilator+rand+reset+2 $scan \
    ${HOLD_GATE:+"+hold_gate=$HOLD_GATE"} ${HOLD_FROM:+"+hold_from=$HOLD_FROM"} > "$log" 2>&1
  status=$?
  grep -E '^FAIL|Assertion|%Error' "$log" | head -20
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ $status -ne 0 ] || [ -z "$line" ] || grep -qE 'Assertion failed|%Error' "$log"; then
    echo "seed $seed, clk_reg $period ns: run did not finish cleanly (exit $status)"
    failed=$((failed + 1))
  fi
  if [ -n "$line" ]; then
    echo "seed $seed, clk_reg $period ns: $line"
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
