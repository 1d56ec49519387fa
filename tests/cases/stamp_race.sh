#!/usr/bin/env bash
# Several make runs at once of the stamp race case's stage chain, round after round
#   tests/cases/stamp_race.sh RULES FOLDER [ROUNDS] [RUNS]
# RULES is the makefile of the stamp and stage rules. The input changes in every odd round and is
# written again unchanged in every even one. Each run must pass, each stage must be built exactly once
# in a changed round and never in an unchanged one, and each database must be a copy of its stamp,
# which must hold the checksums of its inputs as they are.
set -uo pipefail
unset MAKEFLAGS MFLAGS MAKELEVEL
rules=$1
dir=$2
rounds=${3:-8}
runs=${4:-4}
stages=(1_floorplan 2_scan 3_power 4_global)
rm -rf "$dir"
mkdir -p "$dir"
start=$SECONDS
failed=0

for ((round = 1; round <= rounds; round++)); do
  echo "input $(( (round + 1) / 2 ))" > "$dir/input.txt"
  : > "$dir/builds.txt"
  expected=$(( round % 2 ))

  # Make runs of the last stage, started together
  pids=()
  for ((run = 1; run <= runs; run++)); do
    make --no-print-directory -f tests/cases/stamp_race.mk STAMP_RULES="$rules" RACE_DIR="$dir" \
      "$dir/flow/stages/4_global.odb" > "$dir/round${round}_run$run.log" 2>&1 &
    pids+=($!)
  done
  for ((run = 1; run <= runs; run++)); do
    if ! wait "${pids[run - 1]}"; then
      echo "FAIL round $round: make run $run failed: $(grep -v '^make' "$dir/round${round}_run$run.log" | grep -m1 -iE 'cannot|no such|error')"
      failed=1
    fi
  done

  # Builds, databases and stamps
  for stage in "${stages[@]}"; do
    count=$(grep -c "/$stage.odb\$" "$dir/builds.txt")
    if ((count != expected)); then
      echo "FAIL round $round: $stage built $count times, $expected expected"
      failed=1
    fi
    stamp=$dir/flow/stamps/$stage.sha
    if ! cmp -s "$stamp" "$dir/flow/stages/$stage.odb"; then
      echo "FAIL round $round: $stage.odb is not a copy of its stamp"
      failed=1
    elif ! sha256sum --check --quiet "$stamp" > /dev/null 2>&1; then
      echo "FAIL round $round: $stage.sha does not hold the checksums of its inputs"
      failed=1
    fi
  done
  left=$(find "$dir/flow/stamps" -type f ! -name '*.sha' ! -name '*.lock' | wc -l)
  if ((left)); then
    echo "FAIL round $round: $left temporary files left beside the stamps"
    failed=1
  fi
  ((failed)) && break
done

if ((failed)); then
  echo "$rules: failed in round $round of $rounds, $runs make runs a round ($((SECONDS - start)) s)"
  exit 1
fi
echo "$rules: $rounds rounds of $runs make runs at once passed, each stage built once in each of $(( (rounds + 1) / 2 )) changed rounds ($((SECONDS - start)) s)"
