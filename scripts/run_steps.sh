#!/usr/bin/env bash
# runs each named make target, keeps going after a failure, and ends with a count
set -u
passed=0
failed=0
failures=()
logs=${STEP_LOGS:-build/ci}
mkdir -p "$logs"
for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target" >"$logs/$target.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    failures+=("$target")
    verdict=FAIL
  fi
  echo "$verdict $target ($(( $(date +%s) - start )) s)"
  if [ "$verdict" = FAIL ]; then
    tail -n 40 "$logs/$target.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
