#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/tests/ports}
rtl=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
rm -f "$out"/run.*.log

# The delay cell's own model replaces the kit's zero-delay one.
awk '/^module sg13g2_dlygate4sd3_1 /{skip=1} !skip{print} /^endmodule/{skip=0}' \
  "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"

# The design's files in the order of design.json, taken from RTL_DIR
design=$(python3 -c "import json; print(' '.join(f.replace('rtl/', '$rtl/', 1) for f in json.load(open('$root/design.json'))['files']))")

cd "$root"
verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -Wno-MODDUP -DFUNCTIONAL --Mdir "$out/obj" --top-module solapur_eoc_port_tb -o bench \
  "$out/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" tb/models/sg13g2_dlygate4sd3_1.v \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  $design model/eoc_model_pkg.sv tb/eoc_tb_pkg.sv tb/eoc_tb_lane.sv tb/eoc_tb_links.sv \
  tests/ports/solapur_eoc_port_tb.sv > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# The runs of the sign-off's extra bench, with the same seeds
passed=0
failed=0
for run in "drain_rate 11" "window_edge 12" "bank_stall 18" "scan_capture 13"; do
  set -- $run
  log=$out/run.$1.$2.log
  "$out/obj/bench" +test=$1 +seed=$2 +period_ns=6.451 > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' "$log"; then
    passed=$((passed + 1))
    echo "pass  $1 seed $2"
  else
    failed=$((failed + 1))
    echo "FAIL  $1 seed $2 (exit $status)"
    grep -E '^ERROR|%Error' "$log" | head -10
  fi
  grep -E '^(FRAME STARTS|WINDOW EDGE|BANK STALL|SCAN CAPTURE|RUN) ' "$log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
