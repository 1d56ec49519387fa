#!/usr/bin/env bash
# Run each landing check in turn, keep going after a failure, and end with
# one summary line. A step that cannot run counts as failed.
set -uo pipefail
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines:"
    tail -25 "build/ci/$name.log"
  fi
}

for entry in "$@"; do
  step "${entry%%:*}" make --no-print-directory "${entry#*:}"
done

((failed)) && echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
((failed == 0))
