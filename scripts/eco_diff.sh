#!/bin/bash
# ECO patch from an edited copy
#
# Usage: eco_diff.sh COPY PATCH
# Writes PATCH as the difference between the released rtl/, model/ and tb/
# and their edited copies under COPY (as eco_source.sh lays them out), with
# paths for patch -p1 and no dates, so that the same edit gives the same file.
set -euo pipefail

copy=$1
patch_file=$2

echo "eco_diff: comparing rtl, model and tb with $copy"
status=0
{
  for dir in rtl model tb; do
    diff -ruN "$dir" "$copy/$dir" || status=$?
  done
} | sed -E -e "s#^diff -ruN ([^ ]+) $copy/([^ ]+)\$#diff -ruN a/\\1 b/\\2#" \
  -e 's#^--- ([^\t]+)\t.*#--- a/\1#' -e "s#^\\+\\+\\+ $copy/([^\\t]+)\\t.*#+++ b/\\1#" > "$patch_file.new"

# diff exits with 1 when files differ and 2 on trouble
if [ "${PIPESTATUS[0]:-0}" -gt 1 ] || [ "$status" -gt 1 ]; then
  rm -f "$patch_file.new"
  echo "eco_diff: diff failed" >&2
  exit 1
fi
if [ ! -s "$patch_file.new" ]; then
  rm -f "$patch_file.new"
  echo "eco_diff: $copy equals the released sources" >&2
  exit 1
fi
mv "$patch_file.new" "$patch_file"
echo "eco_diff: wrote $patch_file ($(grep -c '^diff ' "$patch_file") files)"
