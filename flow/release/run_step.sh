#!/usr/bin/env bash
set -uo pipefail

name=$1
limit=$2
shift 2
out=build/release

# DRY RUN
# make -n still runs recipes that call $(MAKE), and the inner dry run would exit 0 and leave a pass.
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [[ "$flags" != -* && "$flags" == *n* ]]; then
  echo "release $name: dry run, not started"
  exit 0
fi

mkdir -p "$out"
rm -f "$out/$name.status"

# RUN WITH A TIME LIMIT
# The status file is written last, so a step that was killed or never started has none and the summary counts it as failed.
start=$(date +%s)
timeout --kill-after=60 "$limit" "$@" > "$out/$name.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

case $status in
  0) verdict=pass ;;
  124) verdict="fail, timed out after $limit s" ;;
  *) verdict="fail, exit $status" ;;
esac
echo "$verdict, $elapsed s" > "$out/$name.status"
echo "release $name: $verdict, $elapsed s, log $out/$name.log"
[ $status -eq 0 ]
