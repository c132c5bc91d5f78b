#!/bin/bash
# copy of the frozen rtl/, model/ and tb/ with the ECO's patches applied in the order given
set -u
root=$1
source=$2
shift 2

rm -rf "$source"
mkdir -p "$source"
cp -r "$root/rtl" "$root/model" "$root/tb" "$source/"

for patch in "$@"; do
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d "$source" < "$patch"; then
    echo "eco: $patch does not apply to the frozen sources"
    exit 1
  fi
done
touch "$source/applied"
