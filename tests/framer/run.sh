#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/store_b/framer}
rtl=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# HOLD_GATE names a core clock gate to hold closed from HOLD_FROM ns on (0 by default), HELD_GATES=1
# makes the same build without holding one, and HELD_REUSE=1 runs that build again without a compile.
# SCAN_ENABLE=1 opens every gate.
obj=$build/obj
held=
if [ -n "${HOLD_GATE:-}${HELD_GATES:-}" ]; then
  obj=${HELD_OBJ:-$build/held}
  held="-DHELD_GATES +incdir+$root/tests/held_gates"
fi
scan=${SCAN_ENABLE:++scan_enable}

if [ -z "$held" ] || [ -z "${HELD_REUSE:-}" ]; then
  verilator --binary --timing --assert -O0 --build-jobs 4 -CFLAGS -O0 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN $held \
    --top-module tb_framer --Mdir "$obj" -o tb_framer \
    "$rtl/eoc_pkg.sv" "$rtl/eoc_clock_gate.sv" "$rtl/eoc_framer.sv" +incdir+"$here" "$here/tb_framer.sv" \
    -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" >"$build/build.log" 2>&1
  if [ $? -ne 0 ]; then
    cat "$build/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

"$obj/tb_framer" +verilator+error+limit+1000 $scan \
  ${HOLD_GATE:+"+hold_gate=$HOLD_GATE"} ${HOLD_FROM:+"+hold_from=$HOLD_FROM"} "$@" >"$build/run.log" 2>&1
status=$?
cat "$build/run.log"

# Design assertions are failures too, and a run that ends without its summary has failed.
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -1)
asserts=$(grep -c 'Assertion failed in tb_framer\.dut' "$build/run.log")
if [ -z "$summary" ]; then
  summary="0 passed, 1 failed"
fi
passed=${summary%% passed*}
failed=${summary#*passed, }
failed=$(( ${failed%% failed*} + asserts ))
echo "$passed passed, $failed failed (framer)"
if [ $status -ne 0 ] || [ $failed -ne 0 ]; then
  exit 1
fi
exit 0
