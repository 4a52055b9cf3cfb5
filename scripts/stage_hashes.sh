#!/bin/bash
# Stage input hashes of a variant, without running a stage
#
# Usage: make stage-hashes [FLOW_VARIANT=...]
# Reads one line a stage from standard input, "NAME STAMP_DIR SETTINGS|INPUT...",
# and prints the hash that scripts/stage_hash.sh gives each stage once the
# stages before it have run, whatever the build folder holds. A stage's
# .done stamp among the inputs stands for the hash computed for that stage.
set -euo pipefail

declare -A done_hash
stages=0
while IFS='|' read -r head inputs; do
  read -r name stamps settings <<< "$head"
  [ -n "$name" ] || continue
  listing=$(
    printf '%s\n' "$settings"
    for file in $inputs; do
      relative=${file#"$PWD"/}
      if [ "${file%.done}" != "$file" ] && [ "$(dirname "$file")" = "$stamps" ]; then
        stage=$(basename "$file" .done)
        if [ -z "${done_hash[$stage]:-}" ]; then
          echo "stage_hashes: $name needs stage $stage, which comes later or not at all" >&2
          exit 1
        fi
        content=$(printf '%s\n' "${done_hash[$stage]}" | sha256sum | cut -d' ' -f1)
      elif [ -r "$file" ]; then
        content=$(sha256sum < "$file" | cut -d' ' -f1)
      else
        echo "stage_hashes: cannot read $file" >&2
        exit 1
      fi
      printf '%s %s\n' "$content" "$relative"
    done
  )
  hash=$(printf '%s\n' "$listing" | sha256sum | cut -d' ' -f1)
  done_hash[$name]=$hash
  printf '%-10s %s\n' "$name" "$hash"
  stages=$((stages + 1))
done
if [ "$stages" = 0 ]; then
  echo "stage_hashes: no stage read" >&2
  exit 1
fi
