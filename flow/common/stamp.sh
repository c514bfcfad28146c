#!/bin/sh
# write KEY as the hash of the named inputs' contents, and touch it only when that changes
set -e
key=$1
shift
new=$(sha256sum "$@" | sha256sum | cut -d ' ' -f 1)
if [ ! -f "$key" ] || [ "$(cat "$key")" != "$new" ]; then
  mkdir -p "$(dirname "$key")"
  echo "$new" > "$key"
fi
