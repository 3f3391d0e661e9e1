#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/tests/clock_mux}
rtl_dir=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
rm -f "$out"/seed*.log

# The delay cell's own model replaces the kit's zero-delay one.
awk '/^module sg13g2_dlygate4sd3_1 /{skip=1} !skip{print} /^endmodule/{skip=0}' \
  "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"

rtl=$(python3 -c "import json; print(' '.join('$rtl_dir/' + f.split('/')[-1] for f in json.load(open('$root/design.json'))['files']))")

verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-MODDUP -DFUNCTIONAL --Mdir "$out/obj" --top-module clock_mux_tb -o clock_mux_tb \
  "$out/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$root/tb/models/sg13g2_dlygate4sd3_1.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  $rtl "$root/tests/clock_mux/clock_mux_tb.sv" > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for seed in ${SEEDS:-1 2 3}; do
  "$out/obj/clock_mux_tb" +seed=$seed > "$out/seed$seed.log" 2>&1
  status=$?
  grep -E '^FAIL|Assertion|%Error' "$out/seed$seed.log" | head -10
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/seed$seed.log" | tail -1)
  if [ $status -ne 0 ] || [ -z "$line" ] || grep -qE 'Assertion failed|%Error' "$out/seed$seed.log"; then
    echo "seed $seed: run did not finish cleanly (exit $status)"
    failed=$((failed + 1))
  fi
  if [ -n "$line" ]; then
    echo "seed $seed: $line"
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
