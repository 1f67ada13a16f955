#!/bin/sh
# Run one view step with its output in a log

name=$1
log=$2
shift 2
echo "views: $name, log in $log"
if ! "$@" > "$log" 2>&1; then
  tail -n 20 "$log"
  echo "views: $name FAILED" >&2
  exit 1
fi

# Show the step's own progress lines
grep -E '^[a-z_]+: ' "$log" || true
