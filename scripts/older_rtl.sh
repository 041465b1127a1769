#!/bin/bash
# ============================================================================
# older_rtl.sh : RTL of an older release by a reverse patch
# ============================================================================
# Usage: scripts/older_rtl.sh NEWER_DIR OLDER_DIR PATCH CHECKSUMS

set -euo pipefail

newer=$1
older=$2
patch_file=$3
checksums=$(realpath -m "$4")

for input in "$patch_file" "$checksums"; do
  if [ ! -s "$input" ]; then
    echo "FAIL $input is missing or empty"
    exit 1
  fi
done

rm -rf "$older"
mkdir -p "$older"
cp "$newer"/*.sv "$older"/
patch -s -p1 -d "$older" --no-backup-if-mismatch < "$patch_file"

# Every file of the older release must match the checksum kept with it.
(cd "$older" && sha256sum --quiet -c "$checksums") || {
  echo "FAIL $older does not match $checksums"
  exit 1
}
if [ "$(ls "$older"/*.sv | wc -l)" -ne "$(wc -l < "$checksums")" ]; then
  echo "FAIL $older holds other files than $checksums lists"
  exit 1
fi
echo "older_rtl: $older made from $newer by $patch_file"
