#!/bin/sh
stamp=$1
shift

# the stamp changes only when some input's content does
sums=$(md5sum "$@") || exit 1
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sums" ]; then
  printf '%s\n' "$sums" > "$stamp"
fi
