#!/bin/sh
# Copies the parts of the tree that the release 1.1 ECO changes or reads, applies the patches in eco/,
# and writes design files whose paths lead into the copy.
set -e
tree=$1
out=$2

# The copy is built beside the old one and swapped in at the end, so that a run reading the old copy
# never sees a half-patched tree.
rm -rf "$tree.new"
mkdir -p "$tree.new"
git ls-files rtl tb model designs design.json flow constraints | while read -r path; do
    mkdir -p "$tree.new/$(dirname "$path")"
    cp "$path" "$tree.new/$path"
done
for patch in eco/*.patch; do
    patch -d "$tree.new" -p1 --forward --no-backup-if-mismatch < "$patch"
done
rm -rf "$tree"
mv "$tree.new" "$tree"
python3 eco/design_json.py "$tree" "$out"
(cd "$tree" && find . -type f | sort | xargs sha256sum) > "$out/tree.stamp"
