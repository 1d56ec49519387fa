#!/usr/bin/env bash
# Stand-in for a layout stage: note the build, wait a little, and write the stamp as the database
set -euo pipefail
stamp=$1
database=$2
builds=$3
echo "$database" >> "$builds"
sleep 0.2
cat "$stamp" > "$database"
