#!/usr/bin/env bash
# Runs named steps, keeps going after a failure, and ends with one count line.
set -u

log_dir=${LOG_DIR:-build/ci}
mkdir -p "$log_dir"
passed=0
failed=0
failed_names=()

for step in "$@"; do
  name=${step%%=*}
  command=${step#*=}
  start=$(date +%s)
  echo "=== $name: $command"
  if bash -c "$command" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    failed_names+=("$name")
    verdict=FAIL
  fi
  tail -n 15 "$log_dir/$name.log"
  echo "=== $name: $verdict in $(( $(date +%s) - start )) s"
done

if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
