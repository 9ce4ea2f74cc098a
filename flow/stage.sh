#!/bin/sh
# Flow stage runner with content stamps
#
# flow/stage.sh OUTPUT LOG INPUT... -- COMMAND...
# The command runs only when OUTPUT is missing or the content of the inputs,
# or the command line, differs from the stamp left by the last good run.
set -eu

output=$1
log=$2
shift 2
inputs=""
while [ "$1" != "--" ]; do
  inputs="$inputs $1"
  shift
done
shift

# Wait for any other run of this stage in the same checkout, then look again.
mkdir -p "$(dirname "$output")"
exec 9> "$output.lock"
flock 9

stamp="$output.stamp"
digest=$({ sha256sum $inputs; echo "$*"; } | sha256sum | cut -d' ' -f1)
if [ -e "$output" ] && [ -e "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  echo "$output: up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$output")" "$(dirname "$log")"
echo "$output: running, log in $log"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 25 "$log"
  echo "$output: FAILED after $(( $(date +%s) - start )) s"
  exit 1
fi
if [ ! -e "$output" ]; then
  echo "$output: FAILED, the stage wrote no output"
  exit 1
fi
echo "$digest" > "$stamp"
echo "$output: done in $(( $(date +%s) - start )) s"
