#!/bin/bash
set -u
stamp=$1
log=$2
shift 2
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
if [ $# -lt 2 ]; then
  echo "redo: $stamp has no command after --" >&2
  exit 2
fi
shift

for input in "${inputs[@]}"; do
  if [ ! -f "$input" ]; then
    echo "redo: $stamp needs $input, which does not exist" >&2
    exit 2
  fi
done

# The stamp holds a hash of the inputs' contents and of the command line, so
# a stage is redone when what it reads changes, not when a date does.
sum=$({ sha256sum "${inputs[@]}"; printf '%s\n' "$@"; } | sha256sum | cut -c1-64)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$sum" ]; then
  echo "$stamp is current"
  exit 0
fi

mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
rm -f "$stamp"
echo "$stamp: running, log in $log"
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log" >&2
  echo "redo: $stamp failed, see $log" >&2
  exit 1
fi
echo "$sum" > "$stamp"
