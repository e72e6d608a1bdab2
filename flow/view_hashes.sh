#!/bin/sh
# ============================================================================
# view_hashes.sh    Sizes and SHA-256 of the uncommitted views
# ============================================================================

set -e

printf '%-24s %12s  %s\n' File Bytes SHA-256
for file in "$@"; do
  test -f "$file" || { echo "missing: $file" >&2; exit 1; }
  printf '%-24s %12s  %s\n' "$(basename "$file")" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)"
done
