#!/usr/bin/env bash
# Rewrites a stage's stamp only when the hash of its inputs' content changes.
# Usage: stamp.sh STAMP FILE... (STAMP_SETTINGS holds the stage's settings as text)
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
hash=$(
  {
    printf 'settings %s\n' "${STAMP_SETTINGS:-}"
    for file in "$@"; do
      printf 'file %s\n' "$file"
      cat "$file"
    done
  } | sha256sum | cut -d' ' -f1
)
if [[ ! -f $stamp || $(<"$stamp") != "$hash" ]]; then
  echo "$hash" > "$stamp"
  echo "stamp: $(basename "$stamp") changed"
fi
