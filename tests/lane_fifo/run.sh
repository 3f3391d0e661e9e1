#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lane/tests}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}
passed=0
failed=0
mkdir -p "$build"

# HOLD_GATE names a core clock gate to hold closed from HOLD_FROM ns on (0 by default), and only the
# bench that contains it runs. HELD_GATES=1 makes the same builds without holding one, and HELD_REUSE=1
# runs them again without a compile or lint. SCAN_ENABLE=1 opens every gate.
held=
reuse=
if [ -n "${HOLD_GATE:-}${HELD_GATES:-}" ]; then
  held="-DHELD_GATES +incdir+$root/tests/held_gates"
  reuse=${HELD_REUSE:-}
fi
scan=${SCAN_ENABLE:++scan_enable}

record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $2"
  else
    failed=$((failed + 1))
    echo "FAIL  $2"
  fi
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit $?
}

# The delay cell's own model replaces the kit's zero-delay one.
awk '/^module sg13g2_dlygate4sd3_1 /{skip=1} !skip{print} /^endmodule/{skip=0}' \
  "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell.v"

rtl="$root/rtl/eoc_pkg.sv $root/rtl/eoc_sync.sv $root/rtl/eoc_reset_sync.sv $root/rtl/eoc_clock_gate.sv
  $root/rtl/eoc_lane_delay.sv $root/rtl/eoc_lane_rx.sv $root/rtl/eoc_lane_fifo.sv $root/rtl/eoc_lane.sv"
models="$build/sg13g2_stdcell.v $cells/sg13g2_udp.v $root/tb/models/sg13g2_dlygate4sd3_1.v"

# LINT
if [ -z "$reuse" ]; then
  for top in eoc_lane eoc_lane_fifo eoc_lane_rx eoc_lane_delay; do
    verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module $top \
      "$root/tests/lane_fifo/lint.vlt" $rtl $models > "$build/lint_$top.log" 2>&1
    record $? "lint $top"
  done
  for depth in 4 6 12 16 20 24; do
    verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module eoc_lane_fifo -GDEPTH=$depth \
      "$root/tests/lane_fifo/lint.vlt" $rtl $models > "$build/lint_fifo_$depth.log" 2>&1
    record $? "lint eoc_lane_fifo depth $depth"
  done
fi

# BENCHES
for bench in lane_fifo_tb lane_tb; do
  case $bench in
    lane_fifo_tb) files="$root/tests/lane_fifo/lane_fifo_case.sv $root/tests/lane_fifo/lane_fifo_tb.sv" ;;
    lane_tb) files="$root/tests/lane_fifo/lane_tb.sv" ;;
  esac
  case ${HOLD_GATE:-$bench.} in
    $bench.*) ;;
    *) continue ;;
  esac
  obj=$build/$bench
  [ -n "$held" ] && obj=${HELD_OBJ:-$build/held}/$bench && mkdir -p "$obj"
  if [ -z "$reuse" ]; then
    verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
      -j 4 $held --top-module $bench -Mdir "$obj" $rtl $models $files > "$build/$bench.build.log" 2>&1
    status=$?
    record $status "build $bench"
    [ $status -eq 0 ] || continue
  fi
  for seed in $seeds; do
    log=$build/$bench.seed$seed.log
    timeout 10 "$obj/V$bench" +seed=$seed $scan ${HOLD_GATE:+"+hold_gate=$HOLD_GATE"} \
      ${HOLD_FROM:+"+hold_from=$HOLD_FROM"} > "$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
      status=1
    fi
    if grep -q "BENCH FAIL\|Assertion failed\|%Error" "$log"; then
      status=1
    fi
    record $status "$bench seed $seed"
    [ $status -eq 0 ] || grep -E '^FAIL|Assertion failed|%Error' "$log" | head -3
  done
done

finish
