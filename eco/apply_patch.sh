#!/usr/bin/env bash
# Copy the frozen sources to DEST, apply PATCH there and point the copy's
# design JSON at the copy, since paths count from the project's root.
set -euo pipefail
patch_file=$1
dest=$2

rm -rf "$dest"
mkdir -p "$dest"
cp -r rtl tb tests design.json "$dest"/
patch -p1 --no-backup-if-mismatch -s -d "$dest" < "$patch_file"
sed -i -E "s#\"(rtl|tb|tests)/#\"$dest/\\1/#g" "$dest/design.json"
if find "$dest" -name '*.rej' | grep -q .; then
  echo "patch left rejects in $dest" >&2
  exit 1
fi
