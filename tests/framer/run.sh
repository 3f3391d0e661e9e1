#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/store_b/framer}
rtl=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# HOLD_GATE names an eoc_clock_gate instance to hold closed, SCAN_ENABLE=1 opens every gate.
hold=${HOLD_GATE:+-DHOLD_GATE=$HOLD_GATE}
scan=${SCAN_ENABLE:++scan_enable}

verilator --binary --timing --assert -O0 --build-jobs 4 -CFLAGS -O0 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN $hold \
  --top-module tb_framer --Mdir "$build/obj" -o tb_framer \
  "$rtl/eoc_pkg.sv" "$rtl/eoc_clock_gate.sv" "$rtl/eoc_framer.sv" +incdir+"$here" "$here/tb_framer.sv" \
  -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" >"$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  cat "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

"$build/obj/tb_framer" +verilator+error+limit+1000 $scan "$@" >"$build/run.log" 2>&1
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
