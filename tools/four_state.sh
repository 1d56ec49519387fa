#!/usr/bin/env bash
# Four-state simulation of the RTL from an unknown start, in poppy, one run a seed.
# Usage: tools/four_state.sh RTL_FILE_LIST WORK_DIR SEED...
set -euo pipefail

if [[ $# -lt 3 ]]; then
  echo "usage: $0 RTL_FILE_LIST WORK_DIR SEED..." >&2
  exit 2
fi
file_list=$1
work=$2
shift 2
cpus=${SIM_CPUS:-8-11}
threads=${SIM_THREADS:-4}

if [[ ! -f $file_list ]]; then
  echo "FAIL: $file_list not found" >&2
  exit 2
fi
while read -r file; do
  if [[ -n $file && ! -f $file ]]; then
    echo "FAIL: $file, named in $file_list, not found" >&2
    exit 2
  fi
done < "$file_list"
mkdir -p "$work"

passed=0
failed=0
for seed in "$@"; do
  log=$work/seed_$seed.log
  set +e
  taskset -c "$cpus" poppy sim --threads "$threads" --build-threads "$threads" \
    -f "$file_list" tb/models/*.v tests/four_state_tb.sv --top four_state_tb --seed "$seed" \
    > "$log" 2>&1
  status=$?
  set -e

  summary=$(grep -E "^outputs: [0-9]+ passed, [0-9]+ failed$" "$log" || true)
  grep -E "^(PASS|FAIL) " "$log" | sed "s/^/seed $seed: /" || true

  # Assertions of the design, by source line, with the time of the first
  errors=$(awk '/^ERROR: / && !/four_state_tb.sv/ { split($2, where, ":"); line = where[1] ":" where[2]; next_time = 1; next }
    next_time && /Time:/ { if (!(line in first)) { first[line] = $2; order[++count] = line } seen[line]++; next_time = 0 }
    END { for (i = 1; i <= count; i++) printf "%s%s first at %s ps (%d in all)", (i > 1 ? ", " : ""), order[i], first[order[i]], seen[order[i]] }' "$log")
  if [[ -n $errors ]]; then
    echo "seed $seed: assertions fired at $errors"
  fi

  if [[ $status -eq 0 && $summary == *" 0 failed" ]]; then
    passed=$((passed + 1))
    echo "seed $seed: PASS ($summary)"
  else
    failed=$((failed + 1))
    echo "seed $seed: FAIL (${summary:-no verdict}, simulator exit $status, log $log)"
  fi
done

echo "seeds: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
