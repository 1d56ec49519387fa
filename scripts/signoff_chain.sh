#!/usr/bin/env bash
# One part of make signoff: wait until the parts it follows have ended, run its steps through
# scripts/ci.sh, and leave its exit code for the parts that follow it.
#   scripts/signoff_chain.sh NAME [--after PART]... -- ENTRY...
# The part's log is build/ci/chains/NAME.log, its exit code build/ci/chains/NAME.status. A part runs
# even when a part it follows failed, as ci.sh runs every step; its own steps then fail or pass alone.
set -uo pipefail
dir=${SIGNOFF_CHAIN_DIR:-build/ci/chains}
name=$1
shift
after=()
while [[ $# -gt 0 && $1 != -- ]]; do
  case $1 in
    --after) after+=("$2"); shift 2 ;;
    *) echo "signoff_chain: unknown argument $1"; exit 2 ;;
  esac
done
[[ $# -gt 0 ]] || { echo "signoff_chain: no -- before the steps"; exit 2; }
shift
mkdir -p "$dir"
waited=$SECONDS
for part in "${after[@]}"; do
  while [[ ! -e $dir/$part.status ]]; do sleep 20; done
done
start=$SECONDS
scripts/ci.sh "$@" > "$dir/$name.log" 2>&1
status=$?
echo "$name: waited $(( (start - waited) / 60 )) minutes, ran $(( (SECONDS - start) / 60 )) minutes" >> "$dir/$name.log"
echo $status > "$dir/$name.status"
exit $status
