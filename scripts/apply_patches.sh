#!/usr/bin/env bash
# Apply an ECO's patches to a copy of the released RTL and bench
#
# Usage: scripts/apply_patches.sh RELEASED_ROOT COPY_ROOT PATCH...
# Copies RELEASED_ROOT/rtl and RELEASED_ROOT/tb into a fresh COPY_ROOT and applies each patch there with
# patch -p1. A patch applies exactly or not at all: a hunk that needs fuzz, lands at an offset, was
# already applied or fails stops the copy, which is then removed.

set -euo pipefail

if [ $# -lt 3 ]; then
    echo "usage: $0 RELEASED_ROOT COPY_ROOT PATCH..." >&2
    exit 2
fi
released=$1
copy=$2
shift 2

command -v patch > /dev/null || { echo "FAIL: the patch command is missing"; exit 1; }
rm -rf "$copy"
mkdir -p "$copy"
cp -r "$released/rtl" "$released/tb" "$copy/"

for file in "$@"; do
    [ -s "$file" ] || { echo "FAIL: $file is missing or empty"; rm -rf "$copy"; exit 1; }
    log=$(patch -d "$copy" -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - -i "$(realpath "$file")" 2>&1) || status=$?
    if [ "${status:-0}" -ne 0 ] || grep -Eq "offset|fuzz|FAILED|ignored|Reversed|malformed" <<< "$log"; then
        echo "$log"
        echo "FAIL: $file does not apply exactly to $released"
        rm -rf "$copy"
        exit 1
    fi
    echo "Patched: $file, $(grep -c '^patching file' <<< "$log") files"
done
