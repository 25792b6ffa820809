#!/bin/bash
# Usage: stamp.sh STAMP "VARIABLE..." FILE...
# Writes a digest of the files' contents and the named settings to STAMP, and
# touches STAMP only when the digest changes, so make redoes a stage on content.
set -euo pipefail
stamp=$1
names=$2
shift 2
digest=$( {
  sha256sum "$@"
  for name in $names; do
    printf '%s=%s\n' "$name" "${!name-}"
  done
} | sha256sum | cut -d' ' -f1)
mkdir -p "$(dirname "$stamp")"
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "$digest" > "$stamp"
fi
