#!/bin/bash
# Patched copy of the sources
#
# Usage: eco_source.sh PATCH OUT
# Copies the released RTL, model and testbench to OUT, applies PATCH there,
# and writes OUT/design.json with the copy's paths, so that the sign-off
# command can take the copy as a design.
set -euo pipefail

patch_file=$1
out=$2

# Copy the released sources
echo "eco_source: copying rtl, model and tb to $out"
rm -rf "$out"
mkdir -p "$out"
cp -r rtl model tb "$out"/

# Apply the patch
echo "eco_source: applying $patch_file"
patch --batch --forward --no-backup-if-mismatch -p1 -d "$out" < "$patch_file"
if find "$out" -name '*.rej' | grep -q .; then
  echo "eco_source: $patch_file left rejected hunks" >&2
  exit 1
fi

# Point the design description at the copy
sed -e "s#\"rtl/#\"$out/rtl/#g" -e "s#\"model/#\"$out/model/#g" -e "s#\"tb/#\"$out/tb/#g" design.json > "$out/design.json"
if grep -qE '"(rtl|model|tb)/' "$out/design.json"; then
  echo "eco_source: $out/design.json still names a released source" >&2
  exit 1
fi
echo "eco_source: $out ready"
