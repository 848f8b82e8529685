#!/usr/bin/env bash
# Release database check
#
# Usage: scripts/check_release_hash.sh DEF HASH_FILE
# Passes only when the DEF's SHA-256 is the one that HASH_FILE holds.

set -euo pipefail

def=$1
hash_file=$2
[ -s "$def" ] || { echo "FAIL: $def is missing or empty"; exit 1; }
[ -s "$hash_file" ] || { echo "FAIL: $hash_file is missing or empty"; exit 1; }
expected=$(cut -d' ' -f1 "$hash_file")
actual=$(sha256sum "$def" | cut -d' ' -f1)
if [ "$actual" = "$expected" ]; then
    echo "PASS: $def has the release's SHA-256 ${expected:0:16}"
else
    echo "FAIL: $def has SHA-256 ${actual:0:16}, the release's is ${expected:0:16}"
    exit 1
fi
