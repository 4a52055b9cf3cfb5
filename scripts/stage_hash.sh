#!/bin/bash
# Stage input hash
#
# Usage: stage_hash.sh STAMP OUTPUT SETTINGS FILE...
# Rewrites STAMP only when the content of the inputs or the settings change,
# or when OUTPUT is missing, so that make judges stages by content, not dates.
set -euo pipefail

stamp=$1
output=$2
settings=$3
shift 3

for file in "$@"; do
  if [ ! -r "$file" ]; then
    echo "stage_hash: cannot read $file" >&2
    exit 1
  fi
done

# Hash each file's content under its name in the project, so that a checkout
# at another path finds its stages up to date
hash=$(
  {
    printf '%s\n' "$settings"
    for file in "$@"; do
      printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "${file#"$PWD"/}"
    done
  } | sha256sum | cut -d' ' -f1
)
if [ ! -e "$output" ]; then
  hash="$hash no-output"
fi

mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$hash" ]; then
  echo "$hash" > "$stamp"
  echo "stage $(basename "$stamp" .hash): inputs changed"
fi
