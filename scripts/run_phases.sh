#!/usr/bin/env bash
set -u

# Arguments are NAME=COMMAND, with a lone '--' between phases. A failed step does not stop the run, since a later
# step that needs its result fails by itself.

log_dir=${LOG_DIR:-build/ci}
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=()
run_start=$(date +%s)
phase=0

stamp() { date -u +%H:%M:%S; }

run_phase() {
  local names=() pids=() starts=() i name command status
  phase=$((phase + 1))
  local phase_start
  phase_start=$(date +%s)
  for step in "$@"; do
    name=${step%%=*}
    command=${step#*=}
    if [ "$name" = "$step" ] || [ -z "$name" ]; then
      echo "=== malformed step: $step"
      failed=$((failed + 1))
      failed_names+=("malformed")
      continue
    fi
    echo "=== $(stamp) phase $phase start $name: $command"
    rm -f "$log_dir/$name.end"
    ( bash -c "$command" >"$log_dir/$name.log" 2>&1; status=$?; date +%s >"$log_dir/$name.end"; exit $status ) &
    pids+=($!)
    names+=("$name")
    starts+=("$(date +%s)")
  done
  for i in "${!pids[@]}"; do
    wait "${pids[$i]}"
    status=$?
    name=${names[$i]}
    # a step's own end time, since wait returns in start order
    local end
    end=$(cat "$log_dir/$name.end" 2>/dev/null || date +%s)
    tail -n 15 "$log_dir/$name.log"
    if [ "$status" -eq 0 ]; then
      passed=$((passed + 1))
      echo "=== $(stamp) phase $phase $name: PASS in $((end - starts[i])) s"
    else
      failed=$((failed + 1))
      failed_names+=("$name")
      echo "=== $(stamp) phase $phase $name: FAIL (status $status) in $((end - starts[i])) s"
    fi
  done
  echo "=== $(stamp) phase $phase ended after $(( $(date +%s) - phase_start )) s"
}

steps=()
for arg in "$@"; do
  if [ "$arg" = "--" ]; then
    [ "${#steps[@]}" -gt 0 ] && run_phase "${steps[@]}"
    steps=()
  else
    steps+=("$arg")
  fi
done
[ "${#steps[@]}" -gt 0 ] && run_phase "${steps[@]}"

echo "=== whole run: $(( $(date +%s) - run_start )) s"
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
