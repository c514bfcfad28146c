#!/bin/sh
# succeeds when every file before -- exists and is newer than every file after it
outputs=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  outputs="$outputs $1"
  shift
done
shift
for output in $outputs; do
  [ -s "$output" ] || exit 1
  for input in "$@"; do
    [ "$output" -nt "$input" ] || exit 1
  done
done
exit 0
