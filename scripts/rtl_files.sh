#!/usr/bin/env bash
# ======================================================================
# rtl_files.sh
# Lists the design's RTL files, patched where asked
# ======================================================================

# Usage: rtl_files.sh BUILD_DIR [PATCH]
# Prints the RTL files of design.json (or DESIGN_JSON), one a line. With a patch, the files
# that it names are copied to BUILD_DIR/patched and patched there, and the
# copies are listed in their place.
set -euo pipefail

build=$1
patch_file=${2:-}
here=$(cd "$(dirname "$0")/.." && pwd)

# A patched copy of the design names its own description in DESIGN_JSON
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_JSON:-$here/design.json}")
if [ -n "$patch_file" ]; then
  mapfile -t patched < <(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$patch_file")
  if [ "${#patched[@]}" -eq 0 ]; then
    echo "rtl_files: $patch_file names no file" >&2
    exit 1
  fi
  for file in "${patched[@]}"; do
    mkdir -p "$build/patched/$(dirname "$file")"
    cp "$here/$file" "$build/patched/$file"
  done
  patch -s -p1 -d "$build/patched" < "$patch_file"
fi

for file in "${rtl[@]}"; do
  if [ -f "$build/patched/$file" ]; then
    echo "$build/patched/$file"
  else
    echo "$here/$file"
  fi
done
