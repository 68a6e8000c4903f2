#!/bin/sh
set -eu

stamp=$1
settings=$2
shift 2

for input in "$@"; do
  if [ ! -f "$input" ]; then
    echo "stage_hash.sh: missing input $input" >&2
    exit 1
  fi
done

digest=$( { printf '%s\n' "$settings"; sha256sum "$@"; } | sha256sum | cut -d' ' -f1)

# Keep the stamp and its date while the hash holds, so that make reruns a stage only when the
# content of its inputs or its settings change.
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ]; then
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$digest" > "$stamp.new"
mv "$stamp.new" "$stamp"
