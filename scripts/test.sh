#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

# function checks beside the flow
signoff run signoff/rip_tile.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/tile_function > build/ci/tile_function.log 2>&1 &
tile_job=$!
signoff run signoff/rip_top.toml --only lock,design,bench,coverage,mutants -j 3 --out build/ci/top_function > build/ci/top_function.log 2>&1 &
top_job=$!

make --no-print-directory ci NUM_CORES=8
flow_status=$?

wait $tile_job
tile_status=$?
wait $top_job
top_status=$?

for log in build/ci/tile_function.log build/ci/top_function.log; do
  echo "== $log"
  grep -E "^(PASS|FAIL|OPEN|N/A)|^ +(fail|note)|^figures|^SIGNOFF" $log
done

passed=0
failed=0
for result in "flow:$flow_status" "tile_function:$tile_status" "top_function:$top_status"; do
  if [ "${result##*:}" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: ${result%%:*}"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
