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

# A SPEF header carries the date of its extraction, which is left out so
# that a new extraction of the same wires changes no stamp.
digest() {
  case "$1" in
    *.spef) printf '%s  %s\n' "$(sed '/^\*DATE /d' "$1" | sha256sum | cut -d' ' -f1)" "$1" ;;
    *) sha256sum "$1" ;;
  esac
}

new=$(for file in "$@"; do digest "$file"; done)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
  printf '%s\n' "$new" > "$stamp"
fi
