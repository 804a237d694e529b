#!/usr/bin/env bash
# Runs one of the project's own checks under its key in signoff/pending.
# Exit 2 of the check is a measured miss: it passes here only while the key has a row. A check that passes while
# its row stands fails, like a sign-off row with nothing under it. Any other exit status is a failure.
set -u

key=$1
shift
status_file=
if [ "${1:-}" = "--status-file" ]; then
  status_file=$2
  shift 2
  rm -f "$status_file"
fi
pending=${PENDING_FILE:-signoff/pending}

"$@"
status=$?

# make turns every failing recipe into status 2, so a check run through make leaves its own status in a file
if [ -n "$status_file" ] && [ "$status" -ne 0 ]; then
  status=$(cat "$status_file" 2>/dev/null || echo 1)
fi

listed=0
if grep -q "^$key " "$pending" 2>/dev/null; then
  listed=1
fi

if [ "$status" -eq 2 ] && [ "$listed" -eq 1 ]; then
  echo "$key: listed miss in $pending"
  exit 0
fi
if [ "$status" -eq 0 ] && [ "$listed" -eq 1 ]; then
  echo "$key: passes, so its row in $pending must go"
  exit 1
fi
if [ "$status" -eq 2 ]; then
  echo "$key: miss that is not listed in $pending"
  exit 1
fi
exit "$status"
