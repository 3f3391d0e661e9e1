#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/tests/bank_writes}
rtl_dir=${RTL_DIR:-$root/rtl}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
rm -f "$out"/run.*.log

# The delay cell's own model replaces the kit's zero-delay one.
awk '/^module sg13g2_dlygate4sd3_1 /{skip=1} !skip{print} /^endmodule/{skip=0}' \
  "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell.v"

# The testbench's own files, in the order that the sign-off builds them
rtl=$(python3 -c "import json; print(' '.join('$rtl_dir/' + f.split('/')[-1] for f in json.load(open('$root/design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['bench']['files']))")

# HOLD_GATE names a core clock gate of the design to hold closed from HOLD_FROM ns on (0 by default),
# HELD_GATES=1 makes the same build without holding one, and HELD_REUSE=1 runs that build again without
# a compile. SCAN_ENABLE=1 opens every gate. RUNS picks bench runs as test:seed.
obj=$out/obj
held=
if [ -n "${HOLD_GATE:-}${HELD_GATES:-}" ]; then
  obj=${HELD_OBJ:-$out/held}
  held="-DHELD_GATES +incdir+$root/tests/held_gates"
fi
scan=${SCAN_ENABLE:+-DSCAN_ENABLE}

cd "$root"
if [ -z "$held" ] || [ -z "${HELD_REUSE:-}" ]; then
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -Wno-MODDUP -DFUNCTIONAL $held $scan --Mdir "$obj" --top-module solapur_eoc_tb -o bench \
    "$out/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" tb/models/sg13g2_dlygate4sd3_1.v \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    $rtl $bench tests/bank_writes/bank_writes_check.sv tests/bank_writes/bank_queue_check.sv > "$out/build.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -20 "$out/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

# The backlogged drain, random traffic with four hits to one bucket, and bank queues filled while
# the drain reads. Every queue entry is also checked against the writes that its bank takes.
passed=0
failed=0
for run in ${RUNS:-workload:1 mixed:2 mixed:3 findings:10}; do
  set -- "${run%%:*}" "${run#*:}" "${@}"
  log=$out/run.$1.$2.log
  "$obj/bench" +test=$1 +seed=$2 +period_ns=6.451 ${HOLD_GATE:+"+hold_gate=$HOLD_GATE"} \
    ${HOLD_FROM:+"+hold_from=$HOLD_FROM"} "${@:3}" > "$log" 2>&1
  status=$?
  summary=$(grep '^BANK WRITES [0-9]' "$log")
  queues=$(grep '^BANK QUEUE [0-9]' "$log" | awk '{l += $4; h += $6; e += $8} END {print l " loads, " h " holds, " e " errors"}')
  summary="$summary; queue entries: $queues"
  if [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -qE 'BANK WRITES ERROR|BANK QUEUE ERROR|%Error' "$log"; then
    passed=$((passed + 1))
    echo "pass  $1 seed $2: $summary"
  else
    failed=$((failed + 1))
    echo "FAIL  $1 seed $2: $summary"
    grep -E 'BANK WRITES ERROR|BANK QUEUE ERROR|^ERROR|%Error' "$log" | head -10
  fi
  shift 2
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
