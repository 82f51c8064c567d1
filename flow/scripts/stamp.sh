#!/usr/bin/env bash
# Content stamp for make

# Rewrite the stamp only when the hash of the named files and of STAMP_TEXT
# changes, so that targets behind it follow content and not dates. A missing
# file stops make.
set -euo pipefail
stamp=$1
shift

new=$(mktemp)
{
  printf '%s\n' "${STAMP_TEXT:-}"
  for file in "$@"; do
    printf '== %s\n' "$file"
    cat -- "$file"
  done
} | sha256sum | cut -d' ' -f1 >"$new"

if cmp -s "$new" "$stamp"; then
  rm -f "$new"
else
  mkdir -p "$(dirname "$stamp")"
  chmod 644 "$new"
  mv "$new" "$stamp"
  echo "stamp: $stamp changed"
fi
