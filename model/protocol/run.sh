#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_SECONDS:-360}
mkdir -p "$out"

for tool in rumur cc; do
  if ! command -v $tool > /dev/null; then
    echo "$tool not found"
    echo "0 passed, 2 failed"
    exit 1
  fi
done

passed=0
failed=0
for model in bucket_messages bucket_cycle; do
  log=$out/$model.log
  rumur --value-type int32_t --threads "$threads" --set-capacity 2000000000 \
    --output "$out/$model.c" "$root/model/protocol/$model.m" > "$out/$model.rumur.log" 2>&1 \
    && cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread > "$out/$model.cc.log" 2>&1
  if [ $? -ne 0 ]; then
    cat "$out/$model.rumur.log" "$out/$model.cc.log" 2>/dev/null | tail -20
    echo "$model: not built"
    failed=$((failed + 1))
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$model" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -E '^[[:space:]]+[0-9]+ states, ' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  if [ $status -eq 0 ] && grep -q 'No error found' "$log"; then
    echo "$model: no error, $states ($seconds s)"
    passed=$((passed + 1))
  else
    grep -A2 'error trace for\|^	Assertion\|failed' "$log" | head -6
    echo "$model: failed (exit $status after $seconds s), see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
