#!/usr/bin/env bash
# runs groups of make targets side by side, each group one target after another as run_steps.sh does;
# groups are separated by "--", and the run fails if any step of any group fails
set -u
logs=${STEP_LOGS:-build/ci}
mkdir -p "$logs"
group=()
pids=()
count=0

start_group() {
  count=$((count + 1))
  STEP_LOGS="$logs" scripts/run_steps.sh "${group[@]}" >"$logs/group$count.txt" 2>&1 &
  pids+=($!)
  group=()
}

for word in "$@"; do
  if [ "$word" = "--" ]; then
    [ ${#group[@]} -gt 0 ] && start_group
  else
    group+=("$word")
  fi
done
[ ${#group[@]} -gt 0 ] && start_group

failed=0
for k in "${!pids[@]}"; do
  wait "${pids[$k]}" || failed=$((failed + 1))
  echo "group $((k + 1)):"
  cat "$logs/group$((k + 1)).txt"
done
echo "$count groups, $failed with a failed step"
[ "$failed" -eq 0 ]
