#!/usr/bin/env bash
# Usage: stamp.sh STAMP FILE...
# Rewrites STAMP only when the content of the listed files has changed, so
# that make redoes a stage on a change of content and never on a date alone.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
for file in "$@"; do
  if [ ! -e "$file" ]; then
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
done
new=$(sha256sum "$@")
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  printf '%s\n' "$new" > "$stamp"
fi
