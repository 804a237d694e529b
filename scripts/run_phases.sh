#!/usr/bin/env bash
set -u

# Arguments are NAME=COMMAND, with a lone '--' between phases. A failed step does not stop its phase. A failed step
# whose name ends in _build stops the run after its phase, since later phases read its databases, and a database
# left by an earlier build would be judged in its place: in make signoff run 11 the chip build failed in its ECO,
# phase 3 began on run 10's chip, and its stricter antenna step started the chip's ECO again. The steps of the
# phases not run count as failed.

log_dir=${LOG_DIR:-build/ci}
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=()
run_start=$(date +%s)
phase=0
stopped=0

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
      case $name in
        *_build) stopped=1 ;;
      esac
    fi
  done
  echo "=== $(stamp) phase $phase ended after $(( $(date +%s) - phase_start )) s"
}

# A phase after a failed build step is not run, and its steps fail.
skip_phase() {
  local step
  phase=$((phase + 1))
  for step in "$@"; do
    echo "=== $(stamp) phase $phase ${step%%=*}: NOT RUN, a build step failed"
    failed=$((failed + 1))
    failed_names+=("${step%%=*}")
  done
}

phase_steps() {
  if [ "$stopped" -eq 0 ]; then
    run_phase "$@"
  else
    skip_phase "$@"
  fi
}

steps=()
for arg in "$@"; do
  if [ "$arg" = "--" ]; then
    [ "${#steps[@]}" -gt 0 ] && phase_steps "${steps[@]}"
    steps=()
  else
    steps+=("$arg")
  fi
done
[ "${#steps[@]}" -gt 0 ] && phase_steps "${steps[@]}"

echo "=== whole run: $(( $(date +%s) - run_start )) s"
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
